Surviving mutants and the directed clusters
===========================================

The CI trial on 47281f4 left seven survivors over all modules in the tile's
draw (23 of 30 caught) and eight in the top's (22 of 30, one more proved
equivalent), against a bar of 26. We read each one in the mutated netlist of
that trial to find the node, bit or qubit that it touches, and then worked out
which port shows it and in which case. Every answer is a directed item of the
``clusters`` case, so the bench itself is unchanged. Each item was first run
against its mutant alone, with the trial's mutant benches and the new case
files (``+cases=``, ``+signoff_mutant=N``), and every one of them failed its
mutant while the same bench with no mutant on passed.

Active map
----------

Four tile survivors change the writes of the node maps' ``active_map``. The
rebuild writes each touched node's bit from its root's parity, and in the
earlier cases every odd cluster had more than one active node by the time a
class sweep read the map, so one wrong bit changed nothing that reached a
port. A lone defect grows only from its own bit. If that bit is not set, the
cluster never grows, the odd count never reaches zero and the block runs
class-8 sweeps until the watchdog. The new lone defects sit where the four
mutants act, each alone in its 32-node group of the map.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - mutant
     - change
     - what it does
     - answered by (block 3)
   * - tile 0
     - ``qdec_node_maps.sv:133``, the write term of node 71 inverted
     - node 71 (layer 0, plaquette row 2, column 7) takes every write but its own
     - lone defect at (2, 7) in layer 0, from X errors on qubits (0, 5) and (1, 6) at class 1
   * - tile 23
     - the same term of node 653 stuck at 1
     - node 653 (layer 5, first row, column 13) is written in every cycle, so it reads 0 once the rebuild ends
     - lone defect at (4, 13) in layer 5, measurement errors from round 29 to the end of the shot
   * - tile 26
     - ``qdec_node_maps.sv:108``, ``active_node[2]`` stuck at 1 for member 13
     - a write to column 9 of a row also writes column 13
     - the same defect, with a pair (3, 8) and (4, 9) joined at class 0 across the seam, so that (4, 9) waits for its remote root and is written after (4, 13)
   * - tile 27
     - ``active_member[23]`` inverted for node 503
     - node 503 (layer 3, fourth row, column 23) takes the writes of its group and never its own
     - lone defect at (11, 23) in layer 3, measurement errors from round 27 to the end

Top
---

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 32

   * - mutant
     - change
     - what it does
     - answered by
   * - top 0
     - ``qdec_frame.sv:142`` in tile 2, the fold of ``applied`` 16 stuck at 0
     - frame bits of qubit (10, 1) never change
     - a Z error on qubit (10, 1) in round 20, corrected over its class-1 edge
   * - top 1
     - ``qdec_growth.sv:529`` in tile 7, ``cache_next[1]`` stuck at 0 for ``cache_odd``
     - the parity of the third and fourth roots in the root cache goes to the first and second entries
     - three pairs joined at class 0 in tile 7, layer 0 of block 2, with roots (29, 22), (29, 24), (29, 26) found before their members in row 30; only the first is odd, and its member (30, 23) reaches the boundary at class 1 only if it reads its parity right
   * - top 3
     - ``qdec_weight.sv:184`` in tile 1, the boundary test of end b stuck false in lane 5
     - the time-like edge of the last layer at a slot of lane 5 is taken when the same slot in layer 0 is active
     - a pair at (5, 13) and (6, 14) in layer 0 of block 2 with class-1 time-like edges, and a defect at (4, 12) in layer 7 that reaches the boundary through (5, 13); with the mutant the block ends one sweep early, which ``SWEEPS`` shows

The block summaries of ``model/gen_cases.py`` show block 2 of ``clusters``
with sweeps 0 to 3 (0 to 2 before) and block 3 still with all nine classes, so
the case grew by one sweep and 25 expected words.

Survivors left
--------------

The five top survivors were taken up again with the RTL, looking for a state
that a run can reach in which each one changes a port. For four of them there
is none, and the fifth (top 20) needs a shot of 65,528 rounds. The table gives
for each what the mutant does and why no port shows it. The reset runs of
the bench were extended at the same time (*Baradero-QDEC verification*,
*The resets run* and *The reset_sweep run*), and they also put the reset-side
mutants (top 21 and 23) through every reset combination at minimum length.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mutant
     - change
     - what it does, and why no port shows it
   * - top 16
     - ``qdec_cluster_engine.sv:172`` in tile 6, ``command == SEQ_PICK`` stuck at 1
     - The growth engine is started by every command outside peeling. For a
       command other than offer, pick, join or rebuild an idle engine only
       empties its root cache. The sequencer sends a command only after a
       barrier at which every tile is idle, or a stop while the stream runs
       and the engine is idle, and only finds inside a pass fill the cache,
       which every pass empties at its start anyway.
   * - top 20
     - ``qdec_pipe.sv:26``, bit 11 (round bit 3) inverted in the gate term of
       ``u_west_to_centre``
     - The pipeline misses an input change in bit 11 alone. The round count
       rises by one at each first beat, which changes bit 0, and returns to
       0xFFFF at a reset or a new shot, so only a new shot after round 0xFFF7
       changes bit 3 alone. That takes 65,528 rounds in one shot, at least
       5.2 million cycles with a 384-cycle sweep and 256 correction words per
       block of eight rounds, or about ten minutes of simulation at the 9,000
       cycles a second that Verilator reaches while the tiles decode, against
       a budget of 40 s for all runs. Even then
       the new shot sets the front's clearing flag in the same edge, so the
       front's busy bit changes with the round unless it is already high, and
       the first row-clear wake that follows opens the gate again. The flush
       would end a few cycles late.
   * - top 21
     - ``qdec_reset_sync.sv:33``, ``hold_count[2]`` inverted in the decrement
     - The count runs 8, 11, 14, 9, 12, 7, 2, 5, 0, eight steps as from 8 to
       0. It is loaded with 8 in every cycle in which the synchronized reset is
       low, so every release starts it from 8, and the wake hold is the same
       in every cycle after any reset. Only a count left by power-up differs,
       and the power-up reset loads it.
   * - top 23
     - ``u_core_clock_gate`` enable stuck at 1
     - The crossbar, spine stations, sequencer and spine pipelines see every
       edge. The enable is held while a tile is awake, the front, ring,
       merge, register block or sequencer is busy, or an event pulse waits,
       and for seven cycles after. While it is low every input of that logic
       is at rest and every register would load its own value, except the
       crossbar's stamp counter, which is read only as a difference inside
       one access. The one change left is at a core reset that falls with
       the gate closed: the gated registers and the tiles' reset registers
       take it one cycle earlier, and the reset then clears all of them.
       Step 6 of the ``resets`` run resets the core in that state.
   * - top 29
     - ``qdec_sram_64x256.sv:11`` in tile 0, erasure map write stuck at 1
     - Every access of the map also writes. A herald's read writes zeros, and
       its write in the next cycle restores the row with the new flag, because
       the read returns the old row. A row read of the weight unit clears the
       row. Each sweep reads a layer's row once, at the layer's first step,
       and the class-0 sweep reads every row of the block before any other
       sweep, so the class mask and every class-0 edge are unchanged. Later
       sweeps read zeros, so an erased edge takes its table class there, but
       both its ends are in one cluster by then, and taking it or not changes
       only what is queued and dropped. A row is not read after its block,
       and it is cleared before its next round. Only the length of such a
       block can change, which the specification does not fix. In the
       ``workload`` run, by hand with the same mutant netlist, the mutant
       changed not even that (``cycles_per_round`` 1,259.1 with and without
       it).
   * - tile 4
     - ``qdec_weight.sv:183``, boundary test of end a stuck false in lane 0
     - the only lane-0 edges with a boundary end a are X edges of column 0 and Z edges of row 0, and the map bit they then read is that of an absent plaquette, which is never set
   * - tile 19
     - bit 8 of ``step_classes``
     - the sequencer never reads bit 8 of the class mask, since class 8 comes last in any case
   * - tile 20
     - ``qdec_weight.sv:77``, ``sweep_open`` stuck at 1
     - a ``RESUME`` restarts only a tile whose stream has ended while another is stopped, and every tile stops after the same step

Top 21 and 23 were also run by hand against the final bench (1e9fe64), whose
gated-reset step waits until the core gate has closed, with a Verilator build
of the mutant netlist of ``mut-top-3`` (the same ``mutated.v``, selected with
``+signoff_mutant=N``) and the bench's own build flags. The ``resets`` run
passes with either mutant, as with none, and ``reset_sweep`` gives the same 50
errors as with none on main's register block (*Baradero-QDEC verification*,
*Reset runs on two register blocks*).

Results
-------

The top's bench alone passed all ten runs on the new case first (run
``so-top-5``, ``--only lock,design,bench``, 33.5 s together). Both mutant runs
were ``signoff run CONFIG -j 3 --only
lock,design,bench,coverage,mutants`` on 8601a8b, on a machine shared with two
flow runs. The draw is the one of the CI trial, as the RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - tile, CI trial
     - tile, ``mut-tile-2``
     - top, CI trial
     - top, ``mut-top-2``
   * - caught over all modules (bar 26 of 30)
     - 23
     - 27
     - 22
     - 25
   * - caught in control logic (bar 14 of 20)
     - 16
     - 16
     - 17
     - 17
   * - lines, branches
     - 99.4%, 98.5%
     - 99.2%, 98.1%
     - 99.3%, 98.5%
     - 99.3%, 98.5%
   * - bench, ten runs (Verilator CPU seconds)
     - 41
     - 31.9
     - 34
     - 27.7
   * - whole run (wall clock)
     -
     - 35 min
     -
     - 53 min

The columns of the CI trial take their mutant counts from the trial on
47281f4, their coverage from runs ``cov-tile`` and ``cov-top`` and their bench
times from ``so-tile-3`` and ``so-top-3``. Every run passed with no mutant on
at both levels. At the tile the four
active-map survivors are now caught, each as a hang in ``clusters``, and the
tile passes its bars. The tile's control survivors are the four of the trial.
At the top three more are caught (top 0, 1 and 3), and the five that are left
are those of *Survivors left*, so the top stays one short of its bar over all
modules while it passes in control logic. Its control survivors are the three
of the trial.

Third top run
~~~~~~~~~~~~~

``mut-top-3`` measured the bench with the extended reset runs (commit
c532a30, ``signoff run signoff/qdec.toml -j 2 --only
lock,design,bench,coverage,mutants``). The RTL is main's, as in ``mut-top-2``,
so the draw is the same. The run shared the machine with two bench runs and
other work.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mut-top-2``
     - ``mut-top-3``
   * - caught over all modules (bar 26 of 30)
     - 25
     - 25
   * - caught in control logic (bar 14 of 20)
     - 17
     - 17
   * - lines
     - 99.3%
     - 99.3% (2,274 of 2,290)
   * - branches
     - 98.5%
     - 98.5% (922 of 936)
   * - bench, ten runs (Verilator CPU seconds)
     - 27.7
     - 26.5
   * - whole run (wall clock)
     - 53 min
     - 68 min

Every run passed with no mutant on, and the survivors are the same five over
all modules (top 16, 20, 21, 23 and 29) and the same three in control logic.
The top therefore stays one short of its bar over all modules. The final bench
commit (1e9fe64), which checks the reset fix's APB rules, was not put through
the mutants, because on main's register block its ``reset_sweep`` run fails
with no mutant on (*Baradero-QDEC verification*, *Reset runs on two register
blocks*).

The reworked RTL
----------------

The throughput rework changed the sequencer, the weight unit and the growth
engine, so the top's draw changed with it. On the merged RTL (run ``fn1``,
f881da0) the top caught 25 of 30 over all modules and 18 of 20 in control
logic. Seven mutants survived. Four are the old survivors of *Survivors left*
under new numbers (top 19 is the round bit 3 of the west-to-centre gate, top
21 the reset-sync hold count, top 23 the core clock-gate enable and top 29 the
erasure-map write of tile 0), and the reasons given there still hold. The
other three are new. We read each in the mutated netlist of ``fn1`` to find
the slot or tile that it touches.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mutant
     - change
     - what it does, and the answer
   * - top 100
     - ``qdec_growth.sv:700`` in tile 6, the boundary test of end b inverted
       for ``step``, in slot 2
     - After a successful add of an edge whose end a is a boundary node, the
       slot keeps ``STEP_ADD`` instead of going to ``STEP_MARK_B``, so it
       sends the add again, forever, and the join never ends. At distance 31
       tile 6 has four such edges a layer, the X edges of column 0 in even
       rows and of column 30 in odd rows. Slots are taken lowest first, so
       slot 2 gets one only while slots 0 and 1 are busy. The ``clusters``
       case now puts a Z error on each of the four qubits, (24, 0), (26, 0),
       (25, 30) and (27, 30), in rounds 8 to 11, with their edges at weight
       70 (class 3). Every one goes to the boundary over its own edge in the
       class-3 sweep of block 1, and the joins of that sweep have several of
       them in flight at once.
   * - top 2
     - ``qdec_sequencer.sv:320``, ``offer_after_end`` stuck at 1 as the
       condition of the class-mask load after an offer
     - An offer of the class-0 sweep that leaves nothing queued before the
       stream has ended also loads ``class_mask``, from the classes seen so
       far. No port shows it. The mask is read only when a rebuild picks the
       next class, and the two ways out of the class-0 sweep into its rebuild
       (after an offer and after a join) both load the mask from
       ``classes_seen`` in the same edge, with or without the mutant. Later
       sweeps never load it, so every read finds the same value.
   * - top 92
     - ``qdec_weight.sv:100`` in tile 4, ``running && step_last`` stuck at 1
       in the logic of ``finished``
     - ``finished`` is set in every cycle but a sweep start, so tile 4 shows
       ``seq_ended`` whenever its stream is idle: while it is stopped, and
       from reset to the first sweep. No port shows it. ``seq_ended`` goes
       only to the sequencer, which reads the AND of all eight tiles when it
       sends an offer. Every stream issues one step a cycle from the same
       sweep command and stops after the same step on the same ``SEQ_STOP``
       (*Baradero-QDEC specification*, *Block sequence*), so whenever tile 4's
       stream is stopped or not yet started the other seven show no end, and
       when the streams have ended tile 4 shows the end with or without the
       mutant.

Top 92 was also run by hand in a copy of c1d2101 with the mutant written into
tile 4's weight unit and a print of the sequencer's view of ``seq_ended``
(run ``hand-92``, a Verilator build with the bench's flags). ``workload``,
``backpressure`` and ``clusters`` pass. In each of them the sequencer saw
tile 4 alone show the end once, between reset and the first sweep, and in
``workload`` also twice at an offer sent just after a resume, which is
exactly the stopped stream of the table. The other seven showed no end at
those times, so the offer did not end the sweep.

The check's proofs gave no verdict for top 2 and top 92 on the full top (their
proof logs in ``fn1`` are empty), so both stay survivors.

Top 100 was first checked with the mutant bench of ``fn1`` and the new case
files (``+cases=``, ``+signoff_mutant=100``): the ``clusters`` run hangs in
block 1, while the same bench with no mutant passes. An earlier version with
errors on only two of the four qubits, (26, 0) and (25, 30), passed with the
mutant, because the two joins took slots 0 and 1. Then a copy of the branch
with the mutant written into the RTL of slot 2 of tile 6 was run by hand
(run ``hand-100``, ``signoff run signoff/qdec.toml -j 1 --only
design,bench``). ``clusters`` failed and every other run passed.

.. code-block:: text

   fail run/test=clusters: BENCH FAIL 6 errors in clusters, after: ERROR at
   177650.253 ns in clusters: 0x00c reads 0x0000000f after 100000 cycles of
   polling for 0x00000000 under mask 0x00000002

The block summary of ``model/gen_cases.py`` shows block 1 of ``clusters``
with the same sweeps (0 to 3) and its boundary cluster grown from 33 to 49
nodes over five tiles, and the case grew by 16 expected words.

Results
~~~~~~~

``mut-top-4`` is ``signoff run signoff/qdec.toml -j 4 --only
lock,design,bench,coverage,mutants`` on c1d2101, the case change alone on
main's RTL, so the draw is that of ``fn1``. It ran beside ``hand-100`` and
the tile's bench, on a machine shared with other work. The tile's
bench on the same commit (``bench-tile-mut2``, ``signoff run
signoff/qdec_tile.toml -j 1 --only lock,design,bench``) passed all ten runs
in 23.4 s.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fn1``
     - ``mut-top-4``
   * - caught over all modules (bar 26 of 30)
     - 25
     - 25
   * - caught in control logic (bar 14 of 20)
     - 18
     - 19
   * - lines
     - 99.5% (2,295 of 2,307)
     - 99.5% (2,295 of 2,307)
   * - branches
     - 98.7% (919 of 931)
     - 98.7% (919 of 931)
   * - bench, ten runs (Verilator CPU seconds)
     -
     - 22.6
   * - whole run (wall clock)
     -
     - 39 min

Every run passed with no mutant on. Top 100 is now caught, as a hang in
``clusters``. The survivors over all modules are top 2 and the four old ones,
and top 92 is the one survivor in control logic, so the top stays one short of
its bar over all modules while it passes in control logic. Of the five, top 2
and the three old ones of *Survivors left* change no port in any state that a
run can reach, and top 19 changes one only after 65,528 rounds in one shot, so
no test within the bench's 40 s can close the gap of one.

Mutants on the round mend (``ci21``)
------------------------------------

The CI dry run ``ci21`` on 6f3e574 drew the top's mutants on the mended RTL
(838873a, every round comparison a signed 16-bit difference and a flag for a
shot's first round) with the bench of 328cb49. It caught 26 of 30 over all
modules and 19 of 20 in control logic, so both bars pass::

    FAIL  mutants      2 of 3 items passed, 2471 s
            fail pending/*: nothing fails under the pending row qdec:mutants: remove the row
            note: survivor 2 (all): rtl/top/qdec_sequencer.sv:326: u_sequencer.offer_after_end stuck at 1 ...
            note: survivor 21 (all): rtl/top/qdec_reset_sync.sv:33: u_core_reset.hold_count[2] inverted ...
            note: survivor 23 (all): rtl/lib/qdec_clock_gate.sv:9: u_activity.core_enable stuck at 1 ...
            note: survivor 29 (all): rtl/lib/qdec_sram_64x256.sv:11: u_tile_0.u_window.u_erasure.write stuck at 1 ...
            note: survivor 92 (control): rtl/tile/qdec_weight.sv:100: 'running && step_last' stuck at 1 ...

Top 19 draws the same operator as before, bit 11 of the west-to-centre gate's
compare, but the mend widened that pipe by the round-valid flag, so bit 11 is
now another field, and a proof showed that inverting it changes no output
(``equivalent`` in ``mutants.csv``); the mutant was replaced by one the bench
catches. The four survivors
over all modules and the one in control logic are those argued above. The
check failed only because the pending row for the top's mutants no longer
had a miss under it, and the row was removed.
