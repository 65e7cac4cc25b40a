Four-state run on the Yosys reading
===================================

On the RTL of 516f1d5 the script as it stood stopped at compilation, as in
``four-state-1``. Icarus 13 rejects variable selects into packed arrays of
vectors inside procedural loops, on 18 lines in three tile files and 2 in the
crossbar, and one enum assignment::

    rtl/tile/qdec_edge_queue.sv:103: error: A reference to a net or variable (`retire_index') is not allowed in a constant expression.
    rtl/tile/qdec_growth.sv:237: error: This assignment requires an explicit cast.
    rtl/top/qdec_crossbar.sv:319: error: A reference to a net or variable (`s') is not allowed in a constant expression.

The RTL is frozen, so ``scripts/four_state.sh`` now simulates each level as
Yosys elaborates it for synthesis (``read_slang``, ``proc``, memories mapped to
registers, case trees to two-way multiplexers, ``write_verilog``), with the
SRAM and clock gate models as before. Icarus compiles both netlists without a
message.

``four-state-3`` ran ``make four-state`` on commit 8351732 (RTL of 516f1d5)::

    FOUR-STATE PASS qdec_tile, 1008 cycles checked
    29.0 ns: det_ready is x after reset
    35.0 ns: cor_valid is x after reset
    35.0 ns: cor_last is x after reset
    FOUR-STATE FAIL qdec, core reset 16 cycles, 5952 unknown samples
    FOUR-STATE PASS qdec, core reset 48 cycles, 2000 clk and 200 pclk cycles checked

The unknowns were traced back in a waveform of the first 60 ns of the top.
Both resets fall at time zero, and ``rst_n`` rises at 16 ns.

.. list-table::
   :header-rows: 1

   * - time
     - signal (in ``qdec``)
     - value
   * - 18.5 ns
     - ``u_regs.rst_n``
     - 1, the register block leaves reset
   * - 18.5 ns
     - ``u_regs.core_reset_flag``, ``u_regs.regs_work``
     - X, from the unknown ``request_sync``
   * - 19.5 ns
     - ``u_regs.quiet_count``, ``u_regs.regs_clk``
     - X (was 32)
   * - 20.5 ns
     - ``u_regs.state``
     - X (was ``IDLE``)
   * - 21.5 ns
     - ``distance``, ``page``, ``flush``, ``config_valid``
     - X
   * - 25.1 ns
     - ``u_regs.u_apb_slave.apb_rst_n``
     - 0, at the third ``pclk`` edge
   * - 28.5 ns
     - ``u_front.det_ready``
     - X
   * - 34.5 ns
     - ``u_merge.cor_valid``
     - X, after the tiles' ``cor_valid``
   * - 35.1 ns
     - ``u_regs.u_apb_slave.request``
     - 0, at the fourth ``pclk`` edge
   * - 37.5 ns
     - ``u_regs.core_reset_flag``
     - 0, while ``state`` and ``quiet_count`` stay X

The access sequence leaves ``IDLE`` only on ``request_sync && !core_reset_flag
&& !quiet``. In silicon that term stays low for either value of the request,
but the reading's multiplexers take the flag and the request as independent
unknowns, and ``state`` and ``quiet_count`` have nothing that clears them once
``rst_n`` has risen. With the core reset held for 48 cycles the request level
is known before the core leaves reset, and the top passes.

``four-state-rtl-3`` ran the old script on a copy of the same RTL rewritten
for Icarus (the changes of ``four-state-2`` applied to the tile, and the
crossbar's stamp array made unpacked), where an ``if`` on an unknown condition
takes its ``else`` branch. Both levels passed with a 16-cycle core reset. The
copy is not kept.

``four-state-bad-2`` (``make four-state-bad``) ran the tile on a copy of the
RTL without ``cfg_rsp_valid <= 1'b0`` in the reset branch of ``qdec_tile``::

    17.0 ns: cfg_rsp_valid is x after reset
    FOUR-STATE FAIL qdec_tile, 1 unknown samples

.. list-table::
   :header-rows: 1

   * - run
     - tile
     - top, ``rst_n`` 16 cycles
     - top, ``rst_n`` 48 cycles
     - time
   * - previous script (RTL of 516f1d5)
     - does not compile
     - does not compile
     - not run
     - under 1 s
   * - ``four-state-3`` (Yosys reading)
     - pass
     - fail, 5,952 unknown samples
     - pass
     - 70 s (128 s with every core busy)
   * - ``four-state-rtl-3`` (RTL rewritten, not kept)
     - pass
     - pass
     - not run
     - 5 s

Not run: a four-state simulation of the synthesized gate netlists, and the
top with the APB reset released before the core reset.

Reset orders and the register block's handshake
-----------------------------------------------

The top's miss in ``four-state-3`` is a fault of the handshake, not only of the
reading. The core-reset flag followed the synchronized APB request level from
the cycle after the core reset ended (``core_reset_flag <= core_in_reset ||
((core_reset_flag || quiet) && request_sync)``), and the 32-cycle quiet time
was loaded while the flag was high. With both resets at their minimum lengths
the core leaves reset at 18.5 ns, but ``presetn`` clears the slave's request
register only at the fourth ``pclk`` edge (35.1 ns). Until then the level is
arbitrary in silicon. The access sequence stayed in ``IDLE`` for either value,
but the quiet time was then counted from a fall that depended on that level.
A low level let the flag fall at once, and the quiet time ended about 51
cycles after both resets fell. A request that the slave raised from its
unreset state is cleared only by the fifth ``pclk`` edge (50 ns) in the worst
case, and the core sees that three cycles later, so nothing was left as
margin.

The quiet time now counts 48 cycles from the end of the core reset
(``quiet_count`` is loaded while ``core_in_reset`` is high). The flag keeps its
rule, and the access sequence, the register block's clock gate enable and
``busy`` take a request only through ``request_live = request_sync &&
!core_reset_flag && !quiet``. During the quiet time that term is 0 whatever the
request level. The level is known 15 ns before the quiet time ends at power-up
(*Baradero-QDEC specification*, *APB handshake*). The minimum lengths stay at
16 ``clk`` and 4 ``pclk`` cycles.

A first attempt (``5a8e387``) held the flag itself high through the quiet time.
The four-state run passed (``four-state-6``), but the slave then saw the flag
until 70 to 80 cycles after ``rst_n`` rose, and the bench's ``resets`` run
failed at its fourth step (``bench-reset-1``)::

    ERROR at 70256.351 ns in resets: read of 0x004 ended with apb_pslverr
    ERROR at 70256.351 ns in resets: first access after both resets, CTRL reads 0x00000000, expected 0x0000001f

``1bd8920`` restores the flag's rule and keeps only the quiet time's new start.

The new cases of the run found a second fault. With ``presetn`` falling in the
setup phase of a read, the master drops the transfer at the next edge, as a
master reset with the slave does. The slave's port registers still held the
access phase, so one edge later it raised a request with the address and
direction taken from a bus that the master had already released. The core ran
that access. In the run the master drives the bus unknown outside a transfer, so
the request carried an unknown direction and address, as a monitor on
``u_regs`` showed (``presetn`` fell at 4,701.2 ns)::

    4712.0 mon rst_n=1 presetn=0 core_rst=1 flag=0 quiet=000000 st=000 req=0 reqs=0 ack=0 psel=0 pen=0 prdy=0 apbrst=1 det_ready=1
    4721.0 mon rst_n=1 presetn=0 core_rst=1 flag=0 quiet=000000 st=000 req=1 reqs=0 ack=0 psel=0 pen=0 prdy=0 apbrst=1 det_ready=1
    4723.5 mon rst_n=1 presetn=0 core_rst=1 flag=0 quiet=000000 st=001 req=1 reqs=1 ack=0 psel=0 pen=0 prdy=0 apbrst=1 det_ready=1
    4724.5 mon rst_n=1 presetn=0 core_rst=1 flag=0 quiet=000000 st=xx0 req=1 reqs=1 ack=0 psel=0 pen=0 prdy=0 apbrst=1 det_ready=1
    4728.5 mon rst_n=1 presetn=0 core_rst=1 flag=0 quiet=000000 st=xxx req=1 reqs=1 ack=x psel=0 pen=0 prdy=0 apbrst=1 det_ready=x

``qdec_apb_slave`` now raises a request only while ``apb_psel`` and
``apb_penable`` are still high at that edge, so a dropped transfer never
reaches the core.

The acknowledge direction needed no change. The slave raises a request only
once its synchronized acknowledge is low, the core reset clears the
acknowledge, and the core drops it, or raises none, once it sees the request
low. The minimum ``presetn`` keeps the slave in reset until a leftover
acknowledge has fallen and been synchronized. The bench's ``reset_sweep`` run
checks that the first access after each reset reads current data.

``scripts/four_state.sh`` now runs the top in four cases. ``together`` drops
both resets at time zero and releases each after its minimum length, so the
core leaves reset first. ``core-first`` holds ``presetn`` for 12 ``pclk``
cycles, and ``apb-first`` holds ``rst_n`` for 100 ``clk`` cycles. ``alone``
starts as ``together`` and then asserts the core reset alone, the APB reset
alone and both together, each at minimum length during an APB read, and then
each kind at every ``clk`` cycle from 0 to 63 after the setup phase of a read
or a write (192 transfers), each followed by a transfer in the first ``pclk``
cycle after the reset. After each kind a read of ``ID`` must complete without
error and return 0x0DEC0001. The tile is reset a second time after running
awake, gated and awake again.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - tile
     - ``together``
     - ``core-first``
     - ``apb-first``
     - ``alone``
   * - ``four-state-9``
     - 770aed1
     - pass
     - fail, 6,021
     - fail, 6,261
     - pass
     - fail, no transfer completes, ended at 900 s
   * - ``four-state-5``
     - quiet time from the reset, flag held, old slave
     - pass
     - pass
     - pass
     - pass
     - fail from 4,724 ns (two offsets, by hand)
   * - ``four-state-6``
     - 5a8e387
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``four-state-7``, ``four-state-8``
     - 1bd8920
     - pass
     - pass
     - pass
     - pass
     - pass

Figures under a failing case are the unknown samples. ``four-state-8`` ran
``make four-state`` on 038afbb (the RTL of 1bd8920) in 2 min 45 s::

    FOUR-STATE PASS qdec_tile, 2 resets, 2016 cycles checked
    FOUR-STATE PASS qdec together, rst_n 16 and presetn 4 cycles, 0 transfers with a reset, 2025 clk and 200 pclk cycles checked
    FOUR-STATE PASS qdec core-first, rst_n 16 and presetn 12 cycles, 0 transfers with a reset, 2105 clk and 200 pclk cycles checked
    FOUR-STATE PASS qdec apb-first, rst_n 100 and presetn 4 cycles, 0 transfers with a reset, 2001 clk and 206 pclk cycles checked
    FOUR-STATE PASS qdec alone, rst_n 16 and presetn 4 cycles, 195 transfers with a reset, 66339 clk and 6609 pclk cycles checked

``four-state-9`` ran the script on a copy of the RTL of 770aed1
(``FOUR_STATE_RTL=copy scripts/four_state.sh``). There the register block is
already unknown after the power-up reset of ``alone``, so none of its
transfers completes, and the run was ended by the script's 900 s limit::

    14485.1 ns: read of ID after the core reset gave done 0, error 0, data xxxxxxxx
    FOUR-STATE FAIL top-alone, see .../fs-9/top-alone.log

``four-state-5`` is the first design with the slave unchanged. Its ``alone``
run was stopped, and the same build failed by hand with two offsets
(``vvp top.vvp +case=alone +sweep_cycles=2``). ``four-state-bad-3`` (``make
four-state-bad``) still fails on its bad input, ``cfg_rsp_valid is x after
reset`` at 17.0 ns, 1 unknown sample, as in ``four-state-bad-2``.

Both benches pass on 1bd8920 with ``signoff run NAME.toml -j 3 --only
lock,design,bench``. At the top, ``bench-reset-2`` passed all 14 items with
1,259.1 cycles per round and latency 7 on every tile, as before. For the tile,
``bench-tile-reset-1`` passed all 13 items. Neither run repeats the complete
sign-off. The routed and signed-off top was built from the RTL before this
change, so its netlist no longer matches the RTL, and equivalence, gate
simulation and the flow have not been run on the new RTL.
