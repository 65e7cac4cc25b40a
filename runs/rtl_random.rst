Random runs of the rtl check on the routed tile
===============================================

The ``rtl`` check of ``so-tile-5`` and ``so-tile-rtl`` (routed tile of
``tile-final-4``, RTL of b0701b5) proves 7,097 of 7,106 registers and every
output, and fails its random item::

    7 differences from the RTL in 64 random runs of 20000 cycles: u_engine.u_peel.carry_slot[0] in cycle 0,
    u_engine.u_peel.carry_slot[1] in cycle 0, ... u_engine.u_peel.carry_slot[4] in cycle 0 and 2 more
    not a full proof: 9 of 22098 compare points rest on 20000 random cycles (u_engine.u_remote_client.tag_queue[11], ...)

The nine points in ``points.txt`` are bit 2 of ``issue_tag``,
``execute_tag`` and ``local_response_tag`` in the node port, of
``decode_tag`` in the peel and of the four ``tag_queue`` entries in the remote
client, and bit 3 of the node port's ``issue_op``. The differences that the
report names are bits of ``carry_slot``, which is seven bits wide.

Cause
-----

The netlist uses tag bit 2. In ``layout/final.v`` of ``so-tile-5`` the
``QN`` of ``u_engine/u_peel/decode_tag[2]`` (net ``_0009_``) drives eight gates
of the peel and a placement buffer that feeds eight more, besides the scan input
of ``decode_tag[1]``. The synthesized peel module (``1_2_yosys.v``) was simulated
in Verilator beside the RTL peel, with four slots loaded and
``local_response_tag`` stepped through 0 to 7. Both give the same
``carry_slot`` for every tag, and ``node[0]`` for tags 4 to 7::

    tag 3 carry_slot rtl 43 gate 43      same
    tag 4 carry_slot rtl 10 gate 10      same
    tag 7 carry_slot rtl 10 gate 10      same

So neither ``read_slang``, the Yosys passes of the flow nor ABC drop the bit.
The tile is synthesized with its hierarchy kept (``SYNTH_HIERARCHICAL = 1``,
minimum keep size 0), so the peel, the node port and the remote client see
their tags as free input ports. ``equiv`` proves the routed netlist equal to
that synthesis.

The bit is dropped in the check's own reading of the RTL
(``rtl/read_slang-optimised/read.ys`` in the run folder), which flattens the
tile and runs ``synth -run coarse:fine``, ``opt -fast -full``,
``memory_map`` and ``opt -full``. After flattening, every tag that reaches the
node port or the remote client is a slot number below 4 (``TAG_WIDTH'(i)``
with ``i`` below ``SLOTS`` in the peel and the growth engine, or 0), so bit 2
is the constant 0, and so is bit 3 of every operation code. ``opt_dff`` then
replaces each flip-flop of the chain, which has no reset and no initial value,
by the constant, one stage per iteration. We ran the same passes on the tile
RTL in our own folder and asked Yosys's SAT solver after each step whether
``u_engine.u_peel.decode_tag[2]`` and ``u_engine.u_node_port.issue_tag[2]``
can be 1 in the first cycle (``sat -seq 1 -ignore_unknown_cells -prove ...
0``):

.. list-table::
   :header-rows: 1

   * - after
     - result
   * - ``proc``, ``flatten``, ``opt_expr``, ``opt_clean``
     - model found, the flip-flops are free
   * - ``synth -run coarse:fine``
     - model found
   * - ``opt -fast -full``
     - model found
   * - ``memory_map``, ``opt -full``
     - proved 0

In ``opt -full``, ``opt_reduce`` first narrows the tag multiplexers of the
peel and the growth engine to two bits, and four rounds of ``opt_dff`` later
the last flip-flop of the chain goes::

    New connections: $flatten\u_engine.\u_peel.$local_tag$234 [2] = 1'0
    Setting constant 0-bit at position 2 on $flatten\u_engine.\u_peel.$driver$decode_tag ($dff) from module qdec_tile.

After these passes five of the nine points are constants: bit 2 of
``issue_tag``, ``execute_tag``, ``local_response_tag`` and ``decode_tag``,
and bit 3 of ``issue_op``. The four ``tag_queue`` bits stay registers in our
reading, since each entry is written through the queue's write pointer, and
why the check leaves them unproved is not known. They cause no difference. A
flattened synthesis behaves like the reading: ``synth`` of the cluster engine
without kept hierarchy logs the same ``Setting constant`` line for
``u_peel.decode_tag``.

Reachable states
----------------

None of the nine registers has a reset. After reset each holds its power-up
value until its first load, and from then on bit 2 is 0, because only slot
numbers below 4 are ever written. The valid bit that goes with each of them
(``issue_valid``, ``execute_want``, ``local_response_valid``,
``decode_valid`` and the remote client's count) is reset and is set only in
the cycle in which its tag is loaded. A tag of 4 to 7 can therefore be seen in
hardware only before the first load and never with its valid. In that state
the RTL and the netlist both pick ``node[0]`` in the peel, which reaches only
``carry_slot``, and the window reads ``carry_slot`` only with
``carry_valid``. For these registers the netlist does what the RTL says on
every state, reachable or not.

The check's random runs start from random register values. ``carry_slot`` has
no reset and loads ``setup_node`` in every cycle, from ``node[]`` and
``decode_tag``, none of which is reset. It can differ in cycle 0 only if the
netlist starts with ``decode_tag[2]`` at 1 while the slots hold different
nodes, a start state that the reading cannot hold because its copy of the bit
is the constant 0. The reading has resolved the RTL's unknown power-up value,
where the check's rules say that an unknown of the RTL matches either value.
The failure is a fault of the check, and ``signoff/pending`` lists it with a
reason that starts with ``tool:``. With that row, ``so-tile-rtl-2``
(``signoff run signoff/qdec_tile.toml --only rtl`` on the same database, 310 s)
reports the same seven differences and the check as open.

No synthesis setting is needed to make the netlist equal to the RTL. A
setting could only make the netlist follow the reading. We tried both
candidates on the cluster engine alone, with the flow's order of ``synth``
steps and a plain ``abc -D 1000`` onto the typical LVT cells (estimates, not
the flow's script):

.. list-table::
   :header-rows: 1

   * - synthesis of ``qdec_cluster_engine``
     - cells
     - area (um2, SRAM aside)
     - tag bit 2 flip-flops
   * - hierarchy kept, as the flow does
     - 27,981
     - 3,603
     - kept
   * - hierarchy kept, ``-hieropt`` (``SYNTH_OPT_HIER = 1``)
     - 27,993
     - 3,604
     - kept
   * - flattened (``SYNTH_HIERARCHICAL = 0``)
     - 25,401
     - 3,483
     - constants

Only flattening removes the flip-flops. Its smaller area comes from
optimization across every boundary, not from the nine flip-flops (about
3 um2). It would give up the per-unit reports, change the frozen tile's
netlist, and need the tile flow and its sign-off again, which take hours. We
therefore keep the netlist and list the check's failure as a tool fault.

Own check
---------

``scripts/rtl_random.py`` (``make rtl-random``) stands in for the random
runs. Verilator simulates the RTL twice and the routed netlist on the same
random inputs, on the cell models that Yosys writes from the typical Liberty
files, the project's ICG model and the SRAM models in ``tb/macros``. Every
design starts from its own random power-up state (``--x-initial unique``,
``+verilator+rand+reset+2``), ``rst_n`` is low for the specification's 16
cycles, ``wake`` is high for 8 more, and from then on every input but the
straps changes at random in every cycle. ``tile_id`` is drawn once per run,
``cfg_distance`` is 31 and ``scan_en`` is 0. Every output but ``scan_out`` is
compared in every cycle from the end of reset.

Reset keeps the SRAM contents, and in the first cycles of reset, before reset
has reached the node port's registers, the port can write to an address that
reset leaves unknown. The three copies of each macro are therefore given
the same random words as reset ends. An output on which the two RTL copies
disagree depends on a register that reset leaves unknown, and it is not
compared in that cycle. These are counted, and in every run so far they were
``xss_data`` alone, for the 5 to 26 cycles before the node table's first read
after reset, since the macro's output holds its power-up value until then.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - netlist
     - result
   * - ``rtl-random-1``
     - ``6_final.v`` of ``tile-final-4``
     - pass: 16 runs of 20,000 cycles with ``tile_id`` 3, no difference, 5 to 9 output cycles unknown in the RTL per run, 3 min 51 s
   * - ``rtl-random-2``
     - the same, ``make rtl-random``
     - pass: 64 runs of 20,000 cycles, every ``tile_id`` drawn (4 to 14 runs each), no difference, 5 to 26 output cycles of ``xss_data`` unknown per run, 4 min 32 s
   * - ``rtl-random-bad-1``
     - the same with the output buffer of ``xrq_valid`` turned into an inverter, ``make rtl-random-bad``
     - fail, as intended: 1,984 differences in 2,000 cycles, from cycle 16
   * - ``rtl-random-peel-1``
     - the same with the inverter ``u_engine/u_peel/_1575_`` on ``decode_tag[2]`` turned into a buffer
     - fail, as intended: 4 of 16 runs of 20,000 cycles differ, all on ``xss_data``, the node records that served requests return
   * - ``rtl-random-reading-1``
     - the Yosys reading of the RTL (``proc``, ``flatten``, memories to registers) in place of the netlist
     - pass: 6 runs of 20,000 cycles

``rtl-random-2`` and ``rtl-random-bad-1`` ran the script of 9db2e99. The
other runs ran earlier states of it, which held ``tile_id`` at 3
(``rtl-random-1``, ``rtl-random-reading-1``) and had no limit on unknown
cycles. Times are for three threads, of which about 3.3 minutes go into
Verilator's translation and build. Before ``rtl-random-1``, trial runs compared from cycle
0 and gave the macros equal contents at time zero. They failed during reset
and on ``xss_data`` after the writes of the first reset cycles, and they
failed in the same way with the Yosys reading in place of the netlist, which
led to the rules above.

Not covered: the inputs are random words, not the sequencer's and the
crossbar's protocols, so deep decoding states are reached less often than by
the bench, which ``gatesim`` runs on the netlist. The check does not judge
timing, and ``scan_en`` stays 0.

Registers of the routed top
===========================

The complete sign-off run of the routed top, ``so-top-6full`` (database of
``top-route-6``, RTL of b0701b5), fails the ``registers`` item of ``rtl``.
``equiv`` proves the final netlist equal to the synthesized netlist, and
``gatesim`` passes 20 of 20 runs::

    fail registers: 153 of 10853 registers' next states differ from the RTL: u_front.shot_issued,
      u_front.start_count[0], u_front.start_count[1], u_front.start_count[2], u_front.syn_data[0] and 148 more
    note: 2 registers of the RTL have no partner: u_front.u_herald_ingest.read_pointer[0], u_front.u_herald_ingest.read_pointer[1]
    note: 4 registers of the final netlist have no partner: u_front.u_herald_ingest._1416_,
      u_front.u_herald_ingest._1417_, u_front.u_herald_ingest.read_pointer[0], u_front.u_herald_ingest.read_pointer[1]

The 153 points in ``points.txt`` are ``read_pointer`` itself, the four
``entry_valid`` bits of the herald queue, the front's tile port registers
(``syn_valid``, ``syn_kind``, ``syn_row`` and 72 bits of ``syn_data``),
``shot_issued`` and ``start_count``. ``u_sequencer.start_ready`` is listed as
undecided and rests on the check's random runs.

Cause
-----

In the RTL, ``read_pointer`` is a 2-bit counter with a synchronous reset on
the queue's gated clock (``queue_clk``). It selects ``head_valid`` from
``entry_valid``, clears the entry that is popped, and is the read address of
the queue arrays ``queue_tile``, ``queue_row`` and ``queue_word``.

Yosys's ``memory`` pass (``memory_dff``) takes the pointer as the address
register of the arrays' read port, and ``memory_map`` later builds a new
address register for that port. The pointer itself stays, because
``head_valid`` and the entry clears still read it. The synthesized netlist
(``1_2_yosys.v``) therefore holds the pointer twice:

.. list-table::
   :header-rows: 1

   * - flip-flop
     - D
     - clock
     - drives
   * - ``read_pointer[0]$_SDFFE_PN0P_``, ``read_pointer[1]$_SDFFE_PN0P_``
     - ``_0157_``, ``_0222_``
     - ``queue_clk``
     - ``head_valid``, the ``entry_valid`` clears, its own next state and that of the copy
   * - ``_1416_``, ``_1417_``
     - ``_0157_``, ``_0222_``
     - ``queue_clk``
     - the read multiplexers of ``head_tile``, ``head_row`` and ``head_word``

Nothing is recoded, inverted or merged. In the routed ``final.v`` the four
are scan flip-flops, each bit and its copy on one leaf clock net, and with
``scan_en`` at 0 they load the same D nets.

The check's own reading of the RTL has the same copy. We replayed the script
of ``rtl/read_slang-optimised/read.ys`` in our own folder (18 s), with the
JSON and a Verilog view written to that folder. Its ``memory_dff`` step logs
``merged address FF to cell`` for the read ports of ``queue_word``,
``queue_row`` and ``queue_tile``, and the result holds
``u_front.u_herald_ingest.read_pointer`` beside an unnamed 2-bit register with
the same next state (``rst_n ? (head_pop ? read_pointer + 1 : read_pointer) :
0``), which drives ``head_tile``, ``head_row`` and ``head_word``.
So both sides hold the pointer and a copy with equal next-state functions,
and still the check pairs neither the RTL's pointer nor any of the netlist's
four registers. Left without a partner, the pointer is free on each side,
and each register that reads it differs.

All 153 points follow from the pointer. In our replay of the reading we
collected, for each point, the registers that its next state reads, counting
the enable of a clock gate as the check does. Starting from the pointer and
adding every point that reads a point already reached, the closure takes in
all 153. ``entry_valid`` and the tile port registers read the pointer, its
copy or ``head_valid`` directly. ``shot_issued`` reads ``entry_valid``, and
``start_count`` reads only itself and the reset, but it sits on the front's
ring clock, whose gate opens on ``head_valid``. ``start_ready`` is not in the
closure.

Reachable states
----------------

The pointer and its copy load one D net on one clock, so after any edge of
``queue_clk`` they are equal. The gate of ``queue_clk`` is open while
``rst_n`` is low, and in reset both D nets are 0, so the first cycle of reset
sets both to 0. In every state reachable from reset the copy equals the
pointer, and the netlist reads the entry that the RTL reads. The two can
differ only at power-up, before the first edge of the queue clock, and a
start state with the copy unequal to the pointer has no counterpart in the RTL,
which has one register. The netlist does what the RTL says, and the failure is
a fault of the check. ``signoff/pending`` lists it under
``qdec:rtl:registers`` with a reason that starts with ``tool:``.

We simulated the synthesized herald ingest beside its RTL, as for the peel
above (``make rtl-random-herald``). The module and its two clock gates are
cut from ``1_2_yosys.v`` into the build folder, and the case in
``tests/cases/herald_ingest_case.sv`` drives both copies as the front does:
the round advances in one cycle of eight, heralds fall within 8 rounds of it,
and a pop comes only with ``head_valid``. ``head_tile``, ``head_row`` and
``head_word`` are compared only with ``head_valid``, as the front reads them.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - netlist
     - result
   * - ``rtl-random-herald-1``
     - ``qdec_herald_ingest`` of the top flow's ``1_2_yosys.v``, from which ``top-route-6`` was built, ``make rtl-random-herald``
     - pass: 16 runs of 20,000 cycles, no difference and no unknown output, 3,553 pops and 28,643 cycles with ``head_valid`` in all, 14 s
   * - ``rtl-random-herald-bad-1``
     - the same with ``_0765_``, the buffer behind the copy's output, turned into an inverter (``--mutate _0765_``)
     - fail, as intended: 4 of 4 runs differ, 4,383 to 5,082 differences from cycle 23 to 205

No synthesis setting or RTL change is needed for the netlist. Either could
only keep the copy out of both sides, by a flow that stops ``memory_dff`` from
taking address registers or by reading the queue without the array, and it
would change the frozen top and need its flow and sign-off again, which take
hours. We keep the netlist.

Own check on the routed top
---------------------------

``make rtl-random-top`` runs the script on the top. The RTL side is the top's
and the tile's RTL, twice. The netlist side is the routed top
(``RTL_RANDOM_TOP_NETLIST``) with the routed tile (``RTL_RANDOM_TILE_NETLIST``)
in its eight tile instances. Both default to the sign-off run's
``layout/final.v``, and our runs used ``final.v`` of ``so-top-6full`` and of
``so-tile-5``. The 32 SRAMs get the same random words in the three copies as
reset ends. ``presetn`` is low for 48 cycles of ``clk`` and ``rst_n`` for 64,
so that the core leaves reset only after the APB side has cleared its request
level. ``pclk`` toggles every 4 to 6 cycles of ``clk``, drawn at random, about
2 ns after the inputs change. ``scan_en`` and ``scan_in`` are 0 and
``scan_out`` is not compared. ``cor_data`` and ``cor_last`` are compared only
with ``cor_valid``, since the merge's data register has no reset.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - netlists
     - result
   * - ``rtl-random-top-1``
     - ``final.v`` of ``so-top-6full`` and of ``so-tile-5``, without the ``cor_valid`` rule
     - fail: 3 runs of 20,000 cycles with no difference, but ``cor_data`` unknown in the RTL in each of the 19,936 cycles after reset, too many to judge a run
   * - ``rtl-random-top-2``
     - the same, ``make rtl-random-top``
     - pass: 3 runs of 20,000 cycles, no difference and no unknown output, 27 min 36 s
   * - ``rtl-random-top-bad-1``
     - the same with the output buffer of ``her_ready`` turned into an inverter, ``make rtl-random-top-bad``
     - fail, as intended: 1,936 differences in 2,000 cycles, from cycle 64, the first compared, 25 min 18 s

A run of ``make rtl-random-top`` takes about 28 minutes on three threads,
against 15 that we aimed for. Verilator's translation of the two netlists
takes about 12 minutes and the C++ build about 11, so three runs of 20,000
cycles in parallel (256 to 268 s each) are all that fit, against 64 runs for
the tile.

Not covered: ``cor_valid`` stayed low in all three runs, so with random inputs no
block is decoded and ``cor_data`` is never compared. The outputs that were
compared in each cycle are ``det_ready``, ``her_ready``, ``cor_valid`` and
the APB outputs. ``her_ready`` waits for room in the herald queue, so the queue
and its pointer reach an output, but the tile ports that the front's
registers drive do not. The decoding path of the netlist is covered by
``gatesim``, which runs the bench on it (20 of 20 in ``so-top-6full``). The
sign-off ``rtl`` check was not run again with the new row, because on the top
it takes over an hour.

With the script of these runs, ``make rtl-random-bad`` on the routed tile of
``so-tile-5`` again fails with 1,984 differences in 2,000 cycles (3 min 2 s),
as ``rtl-random-bad-1`` did. ``make rtl-random`` was not run again on the tile.

Sign-off's ``rtl`` check under signoff 1.6d
-------------------------------------------

Both levels' ``rtl`` check was run again alone under signoff 1.6d, on the same
databases. At the top (``so-top-rtl6``, 234 s) it passes, 6 of 6 items, and
notes that nothing fails under the ``tool:`` row of the herald's read pointer,
so that row is removed from ``signoff/pending``. At the tile
(``so-tile-rtl6``) it reads as before: 7 differences in 64 random runs, all in
``u_engine.u_peel.carry_slot`` from cycle 0, and 9 of 22,098 compare points
resting on random cycles; its ``tool:`` row stays, with ``rtl-random-2``
standing in.

The tile's check was tried once more (``so-tile-rtl7``, ``signoff run
signoff/qdec_tile.toml --only rtl``, 330 s, still signoff 1.6d) and read the
same 7 differences in ``carry_slot`` from cycle 0, so the row stays.

The rebuilt tile
----------------

With every tag and operation code sized to the values it carries, the tile
was rebuilt from synthesis. Its sign-off run (``so-tile-7``, on the routed
tile) proved every output, all 6,764 registers' next states, clocks and resets
and the 552 macro inputs equal to the RTL, and no longer found a difference in
random runs. The pending row went, and the ECO'd tile passes the check
(``so-tile-8``).

``make rtl-random`` on the netlist of the tile of record (``rtl-random-8``,
``tile-eco-4``, 3 jobs) agrees::

    RTL RANDOM PASS: 64 of 64 runs of 20000 cycles without a difference

In each run the RTL's ``xss_data`` is unknown in 5 or 6 cycles, which the
script does not compare.
