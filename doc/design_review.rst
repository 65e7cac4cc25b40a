Design review
=============

The plan was read against the requirements before any design work, with
concrete cases worked through it step by step. Each row below is a fault that
was shown with a failing case, the fix that the specification now carries, and
the test or run that covers it. Where the covering test is not written or has
not passed yet, the row says so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - Sweeps decided in stream order let a data error whose time-like edges
       have a lower class than its own edge grow up the time column to the
       future boundary, block after block, so the error never reaches the frame.
     - high
     - Each sweep decides on the active map at its start. Sweep ``c`` takes
       classes 0 to ``c``, and the class-8 sweep repeats until no odd root
       remains (*Sweeps*).
     - directed case in the ``clusters`` run
   * - DR2
     - A two-node tree across a tile seam has two ends of degree 1. Both tiles
       peel them within the remote window, the edge is flipped twice and both
       detection events stay.
     - high
     - A root and a boundary node are never leaves, so each edge is peeled
       once, from its end away from the root (*Peeling*).
     - seam pair in the ``clusters`` run; crossbar protocol model
   * - DR3
     - With one node-table port and no write mask, a served write in cycle 4
       collides with the next served read, so the latency becomes 8 or a write
       is lost under a burst to tile 0.
     - high
     - No issue to a tile in the cycle after a writing operation to it
       (*Remote access*).
     - node-port pipeline model; ``LAT[t]`` minimum equal to maximum in the workload
   * - DR4
     - Root clock gates close one edge into reset, so gated flip-flops never
       see the synchronous reset, and the ready outputs accept a beat on the
       first reset edge.
     - high
     - Wakes and the top's gate are held open during reset and eight cycles
       after. Ready outputs are forced low by flip-flops from the synchronized
       reset (*Resets*).
     - ``resets`` run; four-state Icarus run after reset
   * - DR5
     - The sweep was limited by node-table reads (about 1,300 cycles a sweep),
       not by ``LANES``.
     - high
     - Touched and active maps in registers, with a mirrored seam row, filter
       the stream without node-table reads; empty classes are skipped.
     - workload ``FIGURE cycles_per_round``
   * - DR6
     - ``LANES = 4`` misses the block budget in a nine-class block.
     - medium
     - ``LANES`` is 8 (*Sizing*).
     - first synthesis count in ``runs/``
   * - DR7
     - Unused qubit slots and absent plaquettes gave edges that the code does
       not have, so corrections could land on qubits that do not exist.
     - medium
     - Edges of qubits outside the patch and time-like edges of absent
       plaquettes are masked (*Edges*).
     - errors on the right and bottom edges at distance 31 and 7 in the ``clusters`` and ``distance`` runs
   * - DR8
     - Parity taken from a separate find lets a concurrent link's add land in
       between, so three defects read as an even cluster.
     - medium
     - The link returns the old root's parity in the same read-modify-write
       (*Operations*).
     - crossbar protocol model; concurrent links on one root in the ``clusters`` run
   * - DR9
     - A flush started the last blocks before their heralds' horizon, and pad
       layers carried a spurious defect into the next shot.
     - medium
     - The flush horizon is 9,000 cycles after the last round's first beat, a
       short block has only its real layers, and a flush clears the carry
       (*Flush*).
     - ``flush`` run
   * - DR10
     - With ``cor_ready`` held low until the rings fill, heralds more than one
       round ahead were dropped as early.
     - medium
     - ``her_ready`` stays low while the head herald is 2 to 63 rounds ahead
       (*Heralds*).
     - ``backpressure`` run
   * - DR11
     - Two links on one root from different tiles race through the crossbar,
       so the spanning tree, the peeled corrections and the carries depend on
       arbitration timing. The correction words are then no function of the
       inputs, and no model can predict them word by word.
     - high
     - Linking is defined as Kruskal in edge-ID order per sweep. The hardware
       reaches that tree by per-cluster minimum-edge rounds (offer, pick,
       join), and a queue that fills stops every stream after the same step,
       which keeps the result (*Linking*).
     - every model-driven run compares each correction word; crossbar protocol model

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The round number after a flush or a core reset was not defined, so the
       heralds of a second shot could mark the wrong rounds or be held for a
       whole shot.
     - high
     - Every shot starts at round 0, after reset and after each flush, and its
       beats wait until the flush has finished (*Rounds and blocks*, *Flush*).
     - ``flush`` run with a second shot; ``resets`` run
   * - R2
     - An asynchronous reset assertion drove ``det_ready`` and ``her_ready``
       low between clock edges, which the front end samples synchronously.
     - high
     - Assertion is synchronized too, and the ready outputs fall from
       flip-flops one cycle before the logic behind them is reset (*Resets*).
     - ``resets`` run
   * - R3
     - With the rings full at round 79, a herald for round 80 cleared and then
       marked row 16, which block 2 was still decoding.
     - high
     - The first beat of round ``r`` waits until every block with a round up
       to ``r - 63`` has finished (*Rounds and blocks*).
     - ``backpressure`` run
   * - R4
     - While the decoder caught up after back-pressure at one round per 16
       cycles, on-time heralds queued behind a waiting one were dropped as late.
     - medium
     - The first beat of a round waits while the head herald would be taken
       or dropped (*Heralds*).
     - ``horizon`` and ``backpressure`` runs

Review of the revised plan
--------------------------

The change of linking to minimum-edge rounds (DR11) was reviewed in the same
way, from the requirements and the specification alone, and the protocol
models added cases of their own (M1 to M3). The rounds themselves were shown
to give Kruskal's tree in every case worked, including clusters across tiles,
the boundary root, failed links and adds, and the queue-full stop.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - Counted in node-port cycles with one remote request outstanding, the
       three passes per round and their barriers, the rebuild and the peel, a
       workload block takes about 11,300 cycles against 8,000.
     - high
     - Open. Four operations in flight per tile in the rebuild, peel and link
       passes, up to four remote requests outstanding per tile (V13) and a
       cache of roots in the offer, pick and rebuild passes. The first RTL
       measured about 4,070 cycles per round, ``bench-5`` measures 1,356.1.
     - workload ``FIGURE cycles_per_round``; listed as a miss
   * - V2
     - A served request that arrives while a local read-modify-write of the
       same word is between its read and its write loses one of the two
       updates.
     - high
     - A local read-modify-write starts only when the port is free and the
       served-request input register is empty (*Union protocol*).
     - node-port pipeline model
   * - V3
     - Every find of a boundary cluster ends at node 0 or 1 in tile 0, which
       serves several times the requests of any other tile in one pass.
     - medium
     - Open, and not the bottleneck. A find that reaches a boundary node ends
       without reading it, so only the add of a join into a boundary cluster
       goes to tile 0. In the offer passes of the workload tile 0 served 397
       remote operations and tile 1 served 538 (``bench-3``, counted per
       serving tile). A boundary flag in the root record would remove the adds.
     - workload figures, counted per serving tile in ``runs/throughput.rst``
   * - V4
     - Counting an odd boundary node as an odd root keeps the class-8 sweep
       repeating forever.
     - medium
     - Boundary nodes are not counted (*Tile ports*, ``seq_odd``).
     - every model-driven run ends its blocks
   * - V5
     - The tile's served response was stated as five cycles after the request
       at its pins, which makes an eight-cycle remote access.
     - medium
     - Four cycles at the pins, cycles 1 to 5 of *Remote access*.
     - workload ``LAT[t]`` reads 7 for every tile
   * - V6
     - A core reset in mid-transfer leaves the APB request high, so the core
       performs a write already reported as failed, and a stale acknowledge
       completes the next transfer.
     - medium
     - The core ignores a request level that is high when it leaves reset
       until it has seen it low (*APB handshake*).
     - ``reset_sweep`` run
   * - V7
     - With a shot in progress from reset onwards, the distance could never
       be changed.
     - medium
     - A shot runs from its first accepted beat until its flush has finished.
     - ``distance`` run
   * - V8
     - The ready outputs were to rise two cycles after reset, before the
       tiles' reset stages had released, so the row-0 clear could not come
       first.
     - low
     - The readies rise ten cycles after ``rst_n`` (*Resets*).
     - ``resets`` run
   * - V9
     - Queue depth and threshold were not given, and a sweep can take up to
       179 edges in one tile.
     - low
     - Depth 192 and threshold 48, sized for a stop that arrives at most 12
       cycles after ``seq_full`` leaves the tile.
     - stops in every model-driven run
   * - V10
     - The order of a herald and a first beat at one edge, and of a register
       write at a block start, was not given.
     - low
     - Herald first; a write that completes in the cycle of a block start
       applies to that block.
     - ``horizon`` run
   * - V11
     - The herald's qubit field was not defined.
     - low
     - ``32 r + c``.
     - every model-driven run
   * - V12
     - After round 65,535 the rule "r at least 63" no longer holds the first
       beat, so rows still in use can be overwritten.
     - low
     - The ring rule compares with the oldest round not decoded, modulo 2^16.
     - not tested; a test needs 65,536 rounds
   * - V13
     - With more than one remote request outstanding per tile, a second
       request reaches the crossbar while the first still waits in the
       source's holding register and overwrites it, and the latency monitor,
       which aged one request per source, measures only the newest.
     - high
     - A source has at most four requests outstanding. Three more wait behind
       the holding register in arrival order, and the monitor stamps each
       request at issue (*Remote access*).
     - workload ``LAT[t]`` reads 7 for every tile; every model-driven run;
       peeling slot model with four requests outstanding per tile. The
       crossbar protocol model still sends one request per tile
   * - V14
     - With the correction merge, the core side of the register block, the
       front and the activity control on the free clock, 1,837 flip-flops of
       the top are clocked in idle, and the idle run draws 0.530 of the load
       (``power-1``) against 0.15.
     - high
     - The units at the ends gate their own clocks from their own
       registers, with no added cycle at any port, and 59 flip-flops stay on
       the free clock (*Activity control*). The synthesized netlists of both
       levels then give 0.016 (``power-2``, an estimate), once the power
       script counts the gated flip-flops at their full clock rate. Leakage
       is nearly all of the idle power.
     - every bench run on RTL; ``make power-ratio`` on synthesized netlists
       (``power-2``) and on the routed netlists before the top's ECO
       (``power-4``, 0.0138); the ECO'd top's netlist not run to a figure
   * - M1
     - A tile's own leaf scan overlaps other tiles' peeling, so a node is
       pushed twice, and its second pop finds no tree edge.
     - medium
     - A popped node is read again and dropped unless it is still a leaf
       (*Peeling*).
     - crossbar protocol model; every model-driven run pushes a node twice and
       holds it in two peel slots at once, most often the ``clusters`` run
       (line coverage of the slot guard in ``cov-top``), and compares every
       correction word
   * - M2
     - Without the write spacing, a served read meets the previous served
       write, and either a write is lost or the latency becomes eight.
     - high
     - As DR3.
     - node-port pipeline model, run with the spacing switched off
   * - M3
     - With four nodes in flight in the peel, a chain from the boundary
       through two nodes of one tile hands the middle node out twice. Both
       slots read it as a leaf before either peels it, and its edge to the
       boundary is peeled twice.
     - high
     - A slot does not read a node that another slot has read and not yet
       peeled (*Union protocol*).
     - peeling slot model, and run with the rule switched off; no directed
       bench case yet

RTL as Yosys reads it
---------------------

The mutants check simulates the tile as Yosys reads it, written back as
Verilog without delays, so a construct that the two readings take
differently shows there before gate simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Y1
     - A slice written at a variable offset (the record in the node port's
       merged word, the seam layer in the node maps' ``mirror_map``) comes
       back from Yosys as a part-select at a negative offset, which Verilator
       reads as the lowest slice. Every record written outside slot 0 of its
       word became zero, so no block finished, and only layer 0 of the
       mirrored seam row was kept.
     - high
     - Both slices are written in a loop over constant offsets. The peel's
       ``node[decode_tag]``, which reads past the last slot for an undefined
       tag, is a comparison chain that gives slot 0.
     - mutants baseline at the tile level, with no mutant on (run
       ``mut-tile-y1``); per-module comparison with random inputs

Review of the throughput rework
-------------------------------

The block sequence with link rounds beside the stream, the join that checks
the candidates itself, and the overlapped output were read against the
requirements before their RTL was committed. The union-find argument of the
merged join was worked through with several cases and held. The rows below
are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - ``seq_ended`` was described as the stream at its last step. Streams
       stopped after step 382, a join empties the queue, and an offer sent
       right after the resume ends the sweep before the record of step 383
       is in the queue, so its edges are never linked.
     - high
     - ``seq_ended`` rises only after the last step has been issued and its
       record written, and a stopped stream never shows it (*Block
       sequence*). The weight unit already behaved so.
     - ``stops`` run, block 1 (``bench-t1``): every stream stops after step
       382 and the offer right after ``SEQ_RESUME`` must not end the sweep.
       It fails with ``seq_ended`` shown by a stream stopped there
       (``fault-t1``), which the other runs pass. The join before the
       resume leaves 8 edges queued, so a join that empties the queue is
       not reached. Crossbar protocol model
   * - T2
     - When a record whose edges the offer dropped is freed was not said.
       If only a join freed it, a stopped stream whose queue holds only
       internal edges would never resume.
     - medium
     - The head passes records with no live edge one a cycle, and jumps to
       the tail when no edge is live; ``seq_full`` counts head to tail
       (*Block sequence*).
     - ``stops`` run, block 0 (``bench-t1``): a class-2 sweep fills tile
       3's queue with edges inside one cluster, and the streams resume after
       one offer without a join. It fails when only a join frees a dropped
       edge (``fault-t2``)
   * - T3
     - The order argument needs all eight streams in step. A herald written
       into one tile's erasure map could delay that tile's stream by a step,
       and a round would then see a higher edge of step 60 in tile 4 without
       the lower one in tile 3.
     - medium
     - No stream ever waits: its erasure-row reads take the map ahead of
       ring words, APB weight accesses wait for the stream's end, and only
       ``SEQ_STOP`` halts it (*Block sequence*).
     - heralds arrive during sweeps in the ``workload`` and ``horizon`` runs,
       every word compared with the model
   * - T4
     - The budget left the partial-snapshot offers out of both the sweep
       and the offer rows, so stream cycles were credited twice.
     - medium
     - The budget is now the measured count per command of ``bench-14``,
       in which the cycles of rounds run beside a stream are charged to
       their passes (*Sizing*).
     - ``bench-14`` counts
   * - T5
     - The join row did not cover the finds of the unpicked edges taken over
       from the pick pass, nor a closing offer per sweep.
     - medium
     - Measured join and offer rows; a join that leaves no edge now ends the
       sweep without a closing offer (*Block sequence*).
     - ``bench-14`` counts; crossbar protocol model (sweep ended by a join)
   * - T6
     - The rebuild saving was put on compression, which cannot shorten the
       rebuild that does it and adds a write per deep node.
     - medium
     - The rebuild row is measured. Its saving comes from the slots, which
       retire a node and take the next in the same cycle and end a find at a
       kept root in the cycle of the read.
     - ``bench-14`` counts
   * - T7
     - The plan gave one average block, yet a block with one more sweep
       takes about 700 cycles more and would exceed 8,000.
     - medium
     - The requirement is stated as the mean over the blocks of a shot, with
       the backlog that the 64-round rings absorb (*Sizing*); the slowest
       block is reported beside the mean.
     - ``bench-15`` figure and ``bench-14`` per-block counts
   * - T8
     - The frame tracker's read rule had no end, so after the last real
       layer it would read words past the table and fold layer 0 in again.
     - medium
     - Reads of layer 0 start with ``SEQ_OUTPUT`` and none follows the last
       real layer (*Block sequence*).
     - every run with corrections over two blocks; ``flush`` run with a short
       last block
   * - T9
     - An APB frame read during the output returns a frame that may hold
       part of the next round's corrections, and this was not said.
     - medium
     - ``FDATA_LO`` during a block returns the register as it stands, and
       the frame after the last round once ``STATUS[2]`` is clear (*Block
       sequence*).
     - ``frame_read`` run (``bench-t1``): reads all through two blocks
       against the frames of the rounds around the words received, and all
       32 words once ``STATUS[2]`` is clear. It fails when a read during the
       output returns another row (``fault-t9``)
   * - T10
     - The six-cycle wait contradicted the commands sent back to back, the
       stop rule was given two ways, and the interface had no command codes.
     - low
     - The exceptions are listed, the stop always goes first (12 cycles to
       its last record), and the codes are in the interface (*Sequencer
       commands*).
     - ``workload`` run
   * - T11
     - The class-5 example said the first offer sees about the first layer,
       where it sees a few steps.
     - low
     - Example corrected.
     - none needed
   * - T12
     - The tile's freed flip-flops were said to pay for the sequencer, which
       sits in the top.
     - low
     - The top's added cells are counted against the top (*Sizing*).
     - none needed
