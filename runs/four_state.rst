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
