Baradero-QDEC verification
==========================

The top-level testbench, ``qdec_tb`` in ``tb/qdec_tb.sv``, drives ``qdec`` at
its ports only and checks it against *Baradero-QDEC specification*,
*Baradero-QDEC interface* and the expected files of the reference model
(*Reference model and case files*). It was written from those documents. The
RTL was read later only to find where surviving mutants act, and every check
still follows the documents. It runs under Verilator (``--binary --timing``) from
the project's root, once for each ``+test=`` run below, and ends every run with
``BENCH PASS`` or ``BENCH FAIL`` and the number of errors. Every failure is
printed with the simulation time and what was expected and seen.

Clocks and resets
-----------------

``clk`` toggles with the period given by ``+period_ns`` (1.0 ns by default).
``pclk`` has a period of 10.034 ns and starts 2.3 ns in, so its edges drift by
34 ps a cycle against ``clk`` and pass through every phase of it in about 30
cycles. No crossing is therefore tested at one phase only.

Both resets are driven low from time zero and released after their minimum
lengths, 16 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for
``presetn``. Every later reset is asserted at a random point between two edges
of its own clock and lasts exactly its minimum length, except one long core
reset in the ``resets`` run. Both resets are applied in three ways, each at
its minimum length:

* falling at one instant, so that ``rst_n`` is released first, about 24
  ``clk`` cycles before ``presetn``;
* ``presetn`` first and ``rst_n`` about 24 cycles later, so that ``presetn``
  is released first, one to eight ``clk`` cycles before ``rst_n``;
* ``rst_n`` falling 24 cycles after ``presetn``, so that the two are released
  at one instant.

The first APB access after a reset is driven at the release itself, so that
the first ``pclk`` edge after the release already takes its setup phase.

Drivers
-------

The detection and herald drivers follow the driving discipline of the model
document. An item waits until ``det_wait`` beats and ``her_wait`` heralds of
the run have completed their handshakes, and for 16 cycles after the last of
those. A herald with the together bit rises in the same cycle as the beat that
carries it. Valid stays high until the handshake. Up to four idle cycles are
added before an item in the reset runs, and none in the model-driven runs.

The control driver carries out ``WRITE``, ``READ``, ``POLL``, ``WAIT``,
``HOLD`` and ``WEIGHT`` items in file order and reads on only when an item has
finished. Weight words are written through ``WADDR``, ``WDATA_LO``,
``WDATA_HI`` and ``WCMD``, because the bench does not reach inside the design.
The bench keeps a copy of what it has written and skips registers that already
hold the value.

The APB master runs setup and access phases with any number of wait states. It
starts the next transfer in the cycle after the last one completes, and it ends
a transfer without completion when it sees ``presetn`` low, as a master reset
with the slave would. APB inputs change 1 ns after the ``pclk`` edge. Verilator
treats a non-blocking assignment in an initial block as blocking, so inputs
driven from tasks are delayed to keep them off the sampling edge.

``cor_ready`` is high except during a ``HOLD`` item. The reset runs use random
back-pressure instead, with ``cor_ready`` high in 70% of the cycles.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - check
     - rule
   * - ready outputs in core reset
     - ``det_ready`` and ``her_ready`` are low from the fourth ``clk`` edge after ``rst_n`` falls (two synchronizer stages and the ready flip-flop) until ten edges after it rises
   * - corrections in core reset
     - ``cor_valid`` is low from the seventh ``clk`` edge after ``rst_n`` falls (the synchronizer and the three stages down to the tiles) until two edges after it rises
   * - APB in APB reset
     - ``apb_pready`` is low from the fourth ``pclk`` edge after ``presetn`` falls while it stays low
   * - APB in core reset
     - a transfer whose setup phase comes three ``pclk`` and three ``clk`` cycles after ``rst_n`` fell, and which completes while ``rst_n`` is still low, completes with ``apb_pslverr``
   * - APB after core reset
     - a transfer whose first access edge at the slave comes while ``rst_n`` is low or up to 36 ``clk`` cycles after it rises completes with ``apb_pslverr``; after ``presetn`` the slave takes the bus from the fourth or, with a metastable first stage, the fifth ``pclk`` edge, and the rule is applied when both candidate edges fall in the window
   * - APB errors
     - every read that completes with ``apb_pslverr`` returns 0, and every transfer completes within 400 ``pclk`` cycles
   * - correction stream
     - ``cor_valid`` holds with stable data and ``cor_last`` while ``cor_ready`` is low, ``cor_last`` is high on word 31 of each round and only there, and no bit of a qubit outside the patch is set
   * - latency monitor
     - every ``LAT[t]`` that has seen an access reads 7 as minimum and maximum, and its bits 31:17 are 0

Model-driven runs
-----------------

A model-driven run reads ``tests/cases/NAME.stim.hex`` and
``tests/cases/NAME.expect.hex``. Every received correction word must equal the
next ``COR`` word, data and ``cor_last``, and after the stimulus the bench
waits for the remaining words and checks for 2,000 cycles that no further word
follows. ``WRITE`` and ``READ`` items check ``apb_pslverr`` and the masked read
data, ``POLL`` items wait at most 100,000 cycles, and at the end every ``REG``
word is read and compared.

The bench then checks, without the model's correction words, that the
corrections clear every detection event of every decoded round. In a shot
without a flush (the ``workload``) the rounds that no block has reached yet
are left out. For each shot, round ``r`` and present
plaquette ``p`` it requires ``D(r, p) = S(F(r) xor F(r-1), p) xor T(r, p) xor
T(r-1, p)``, with the events ``D`` as sent, the frames ``F`` as received and
the time-like flips ``T`` from the ``TIMEFLIP`` words (*Clearing check* in the
model document). It also checks the stimulus against the injected errors,
``D(r, p) = S(E(r), p) xor M(r, p) xor M(r-1, p)``. A shot starts with the
first beat of the run or the first after a ``FLUSH`` write, as the model counts
shots, and its rounds are counted on past 0xFFFF.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - content
     - what it covers
   * - ``workload``
     - model case: distance 31, 2% erasure, 32 rounds at one round every 1,000 cycles, no flush
     - decoding at the sustained rate, with blocks 0 and 1 decoded while rounds keep coming, and its figures; the throughput, which fails the run when ``BUSY_CYCLES`` exceeds 1,000 cycles per decoded round (*Sizing* in the specification); seam and boundary traffic on every tile (every ``LAT[t]`` must have seen an access); DR3, DR5
   * - ``idle``
     - model case: register reads around 5,000 quiet cycles
     - reset values of the counters, an unmapped address, the idle power window
   * - ``horizon``
     - model case: heralds at ``diff`` -9, -8, 1, 2, 63 and 64, one with a first beat in one cycle
     - herald outcomes and their effect on the corrections; R4
   * - ``flush``
     - model case: heralds 20 cycles either side of the flush horizon, short blocks, a carry, a second shot, an empty flush
     - DR9, R1
   * - ``backpressure``
     - model case: ``cor_ready`` held low until the rings fill, heralds sent ahead of the held round
     - DR10, R3; each herald sent ahead carries an erasure that changes the corrections
   * - ``pages``
     - model case: page 1, a page switch, a refused weight write, a weight read
     - page sampling at block start, ``STATUS[3]``, weight access
   * - ``distance``
     - model case: distance 7, errors on its right and bottom edges, refused ``CTRL`` writes
     - DR7, slot masks
   * - ``clusters``
     - model case: seam pairs, a cluster over all eight tiles, boundary from two sides, concurrent links on one root, all classes, cheap time-like edges, lone defects that need their active bit, tile 6's edges whose first end is the boundary
     - DR1, DR2, DR7, DR8, DR11; writes of the active map, the root cache's parity, the end of the time-like edges, a frame bit of tile 2, joins that mark only their second end, with three growth slots busy at once
   * - ``resets``
     - each reset alone in mid-traffic, both resets with either released first and released together, a reset with the tiles gated, a long core reset, first accesses after each reset
     - the reset rules of *Resets* and *APB*; DR4, R1, R2
   * - ``reset_sweep``
     - each reset alone and both in the three ways, at every ``clk`` cycle of an APB write and read, with an access in the first ``pclk`` cycle after the resets
     - the APB handshake across either reset
   * - ``stops``
     - model case: 32 rounds at distance 31 without a flush; a class-2 sweep in block 0 that fills tile 3's queue with edges inside one cluster, and a class-0 sweep in block 1 whose streams stop after step 382
     - T2, T1; the stop, resume and end rules of *Block sequence*
   * - ``frame_read``
     - model case: 32 rounds at distance 31 with random errors, no flush; frame words read over APB all through blocks 0 and 1, with ``cor_ready`` high in 10% of the cycles
     - T9; ``FDATA_LO`` and ``FDATA_HI`` during a block and once ``STATUS[2]`` is clear
   * - ``wrap``
     - model case: distance 3, one shot of 65,736 rounds at the full input rate, random events and one erasure herald a round in rounds 65,417 to 65,685, a flush at the end
     - the ring hold and the block start across the wrap of the round count, with the ring hold checked at every first beat; run by ``make wrap-run`` outside sign-off's list and CI (see below)

The ``resets`` run
~~~~~~~~~~~~~~~~~~

The run starts with the power-up reset, checks the reset value of every
readable register and loads page 0 with a weight of 100. Its traffic is a
stream of rounds with two random single-qubit errors each, or with none, and
with on-time heralds. The steps are the following.

1. ``rst_n`` alone in mid-traffic, while block 0 decodes and an APB read is in
   flight. The read must complete. The next shot offers its first beat and a
   herald throughout the reset, so both are taken in the first cycle that the
   ready outputs allow.
2. ``rst_n`` alone while that shot's corrections leave, with an APB read of
   ``CTRL`` in the first ``pclk`` cycle after the reset. Its access phase
   begins within 36 cycles of the release, so it must end with
   ``apb_pslverr``. All registers then read their reset values.
3. ``presetn`` alone while a shot at distance 29 decodes, with an APB read in
   flight. The first access after it must read ``CTRL`` as written. The shot
   must go on undisturbed: 256 zero words, ``ROUND`` 19, one block, one sweep,
   and ``HER_ACCEPTED`` equal to the heralds that the bench saw taken.
4. Both resets falling together in mid-traffic, so ``rst_n`` is released
   first. ``CTRL`` is read in the first cycle after ``presetn`` and must be
   served with its reset value, and three rounds later ``ROUND``,
   ``HER_ACCEPTED`` and ``BLOCKS`` must be those of a fresh shot.
5. Both resets again in mid-traffic, at a random round from 8 to 20, once
   with ``presetn`` released first and once with the two released together.
   A write of ``WADDR`` comes in the first ``pclk`` cycle after ``presetn``.
   It is refused or served as *APB after core reset* says, and ``WADDR`` must
   then read either the written value (served) or 0 (refused). The next shot
   offers a herald and its first beat throughout the resets, and three rounds
   later ``CTRL`` reads its reset value and ``ROUND``, ``HER_ACCEPTED`` and
   ``BLOCKS`` are those of a fresh shot in which the herald was taken.
6. A shot with errors, decoded and idle so that the tiles are gated. Its frame
   is read back over ``FADDR`` and ``FDATA`` and compared with the last words
   received. 100 cycles later, when every wake and the top's own clock gate
   have closed, ``rst_n`` at minimum length, and a shot without events, whose
   256 words must all be 0. A tile that missed the reset would send its old
   frame.
7. A long ``rst_n`` (about 1 us) with the first beat and a herald offered
   throughout. Reads of ``ID`` and ``CTRL`` and writes of ``WADDR``,
   ``WDATA_LO``, ``WCMD``, ``FLUSH`` and ``CTRL`` must each end with
   ``apb_pslverr``. Afterwards ``CTRL`` holds its reset value, the weight word
   addressed by those writes is unchanged, and the herald and the beat are
   taken.
8. ``presetn`` alone while idle. The first access after it and the following
   ones must read every counter, ``ROUND`` and ``CTRL`` unchanged, and a
   weight word must read back.

The ``reset_sweep`` run
~~~~~~~~~~~~~~~~~~~~~~~

For each of the five reset kinds (``rst_n`` alone, ``presetn`` alone, and the
three ways of both) and each offset from 0 to 63 ``clk`` cycles after the edge
that raises ``apb_psel``, the run writes ``CTRL`` to distance 29 and
``WADDR`` to a known value, starts either a write of a new ``WADDR`` or a read
of ``CTRL``, and lets the first reset fall at that offset. The transfer takes
about 60 ``clk`` cycles, so the sweep covers its setup, the request crossing,
the core access, the acknowledge crossing and the completion. In the first
``pclk`` cycle after ``presetn`` is released (after ``rst_n`` for the core
reset alone) a second access starts: a read of ``WADDR`` after a write under
test, and a write of a third value after a read under test. After 40 more
cycles ``WADDR`` and ``CTRL`` are read. The outcomes allowed are these.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - resets
     - transfer under test
     - first access after them
     - afterwards
   * - ``rst_n``
     - completes; a completed read returns the ``CTRL`` written before the reset
     - ``apb_pslverr`` when its access phase begins within 36 cycles of the release, as it does unless the transfer under test was still running
     - ``WADDR`` reads 0 or the value of a write that was served; a write that ended with ``apb_pslverr`` has no effect; ``CTRL`` reads its reset value
   * - ``presetn``
     - ends at the reset or completes; a completed read returns the old ``CTRL``
     - completes without ``apb_pslverr``
     - ``WADDR`` reads the old value or the new one, and the new one after a write that completed; ``CTRL`` kept
   * - both, ``rst_n`` first
     - ends or completes as above
     - completes without ``apb_pslverr``
     - as for ``rst_n``
   * - both, ``presetn`` first or together
     - ends or completes as above
     - refused or served as *APB after core reset* says
     - as for ``rst_n``

A write under test that the master dropped at or before its first access edge
must not take effect. The first access must read what the later read of
``WADDR`` shows, so a stale acknowledge cannot complete it with old data. At
the end both resets fall together once more and every register must read its
reset value.

The ``stops`` run
~~~~~~~~~~~~~~~~~

Two faults of the design review, T1 and T2, need the edge queue in a state
that the ports reach only through the data of the case. The bench cannot see
the queue, so the case is built from the specification's counts, and the
generator checks those counts on the edges that the model takes in each sweep
(*Reference model and case files*, Cases). Apart from the directed edges every
weight is 255 (class 8).

Block 0 is for T2. Tile 3 is erased in rounds 2 and 3 over rows 12 to 15 and
columns 2 to 28, clear of the X boundary, and measurement errors in rounds 1
and 3 leave one defect in each of the four erased clusters. These clusters are
active after the class-0 sweep, so the class-2 sweep takes their class-0 edges
again, and each of those edges lies inside one cluster: 64 records of up to
eight edges in tile 3, and no edge in another tile. The stream writes a record
a cycle, much faster than the offers drop eight edges, so the queue passes 48
records and every stream stops. The offer then keeps nothing and no join
follows, so only the head moving over the dropped records lets the streams
resume. A design that freed records only in a join would send offers for ever,
and the run would end on its ``POLL`` limit with the words of block 0 missing.
The case reads ``SWEEPS`` after block 0.

Block 1 is for T1. In its class-0 sweep tile 1 takes the edges of the qubits
erased in round 8 (rows 5 and 6, columns 0 to 23), 12 records in layer 0, and
five time-like edges of weight 0, one record in each of steps 32 to 36 of
every layer. The 49th record is that of step 369. The first offer waits for
init, and every edge that it walks joins two different roots, so it keeps them
all and frees no record while the stream runs. The stop comes 13 steps after
the 49th record, so every stream stops with step 383 still to be issued.

Step 383 holds, in tile 5, the time-like edge from the top layer of plaquette
(23, 25) to the boundary. All time-like edges of that plaquette weigh 0, and a
measurement error in round 15 leaves one defect in its top layer, so at class 0
this edge is the cluster's only way to the boundary. Qubit (22, 24) joins the
plaquette to the column of plaquette (22, 24) with an edge of class 2, and that
column reaches the boundary in step 379. If the sweep ended before the record
of step 383 was in the queue, the block would need another sweep, and in the
model a class-0 sweep without that edge leaves the defect to a class-2 sweep,
which joins it to the boundary through qubit (22, 24). Eight correction words
(tile 5, row 2, rounds 8 to 15) and ``SWEEPS`` (5 against 4) then differ.

Whether the queue reaches these states depends on the engine's speed, which
the specification does not give, so it was measured once with a copy of the
bench that reads the sequencer's commands and the tiles' queues and step
counters by hierarchical reference (run ``probe-t1``, not committed, because
the bench stays at the ports).

.. list-table::
   :header-rows: 1
   :widths: 8 38 54

   * - block
     - state aimed at
     - reached in ``probe-t1``
   * - 0
     - a stop while the queue holds only edges inside one cluster; one offer, and ``SEQ_RESUME`` without a join
     - ``SEQ_STOP`` of the class-2 sweep goes out with 54 records and 358 edges in tile 3, and the streams stop after step 176. The next offer walks 58 records and 391 edges and drops them all, and ``SEQ_RESUME`` goes out 1,033 cycles later before the following offer, with no join between
   * - 1
     - every stream stopped after step 382, a join that empties the queue, and an offer right after ``SEQ_RESUME``
     - ``SEQ_STOP`` goes out with the streams at step 380, and they stop with step 383 next and ``seq_ended`` low. Tile 1 holds its 52 records until the first join. The join before ``SEQ_RESUME`` leaves 7 edges in tile 1 and 1 in tile 5, so the queue is not empty, and the offer sent in the cycle after ``SEQ_RESUME`` keeps those 8 edges. The record of step 383 is first seen by the offer after that round

So the stop after step 382 and the offer right after the resume are reached,
but the queue still holds 8 edges at that offer. A design that showed
``seq_ended`` while the streams are stopped at step 383 would end the sweep
after the join of that offer instead of after an offer that saw the record of
step 383. The run was seen to fail on such a design and on one that frees a
dropped edge only in a join (*Checking the new runs* below).

The ``frame_read`` run
~~~~~~~~~~~~~~~~~~~~~~

The run reads frame words over ``FADDR``, ``FDATA_LO`` and ``FDATA_HI`` all
through blocks 0 and 1 of a model case at distance 31, with 0.4% Pauli and
0.1% measurement errors per round, 32 rounds and no flush. ``cor_ready`` is
high in 10% of the cycles, so that each block's output lasts long enough for
many reads. Each read goes to a random word, from the first beat of round 16
until every word has been received and 2,000 quiet cycles have passed.

A read during a block returns the frame register as it stands, so each qubit
holds its frame after some round ``j``, or already after round ``j + 1``.
The bench counts the words of the read row received before the ``FDATA_LO``
transfer starts and after it ends. It allows ``j`` from one round before the
last round of that row received at the start to the last one received at the
end, and it takes the frames from the model's words. The frame bits of column
31 must be 0. Once the last word is in and ``STATUS[2]`` reads 0, each of the
32 words must equal the last word of its row received. The bench prints the
number of reads (``FIGURE frame_reads``), of those that overlapped a block's
output (``frame_reads_in_output``) and of those that already held part of the
next round (``frame_reads_ahead``), and fails when fewer than 8 reads
overlapped an output.

The ``wrap`` run
~~~~~~~~~~~~~~~~

The round count ``cur`` is 16 bits wide and the specification compares rounds
modulo 2^16, so a shot longer than 65,536 rounds must decode and hold its
first beats as a short one does. The ``wrap`` case sends one shot of 65,736
rounds at distance 3, with page 0 at 0x60 for every spatial edge and 0xF0 for
every time-like edge and ``cor_ready`` high throughout. Each round is 16 beats
back to back, one round in 16 cycles, while a block takes about 770 cycles, so
after the first blocks the ring is full and the ring hold decides when each
block's rounds can come in. Rounds 65,417 to 65,685, which span the wrap at
round 65,536, carry random events (30% of the present plaquettes, and random
bits in the absent ones) and one herald each, erasing a random qubit of the
patch and sent one to eight rounds later. Every other round is empty. The case
records the events as the measurement errors that give them, for the clearing
check. A flush ends the shot, and the model gives 8,217 blocks and 269
accepted heralds.

In this run alone the bench also checks the ring hold at every first beat,
from the ports. The first beat of round ``r`` (``r`` at least 63) must not be
accepted before block ``(r - 63) / 8`` has sent its last correction word,
counting the words of the shot and taking a word that leaves at the edge of the
beat as sent before it. The run prints the number of first beats checked
(``FIGURE ring_hold_beats``), those accepted within 16 cycles of the last word
that they waited for (``ring_hold_released``), the shortest such wait
(``ring_hold_wait_min``) and the run's length in cycles (``run_cycles``). Its
watchdog is 10 ms instead of 2 ms.

The case is kept small by the ``EMPTY`` stimulus word for a run of empty
rounds and the ``REPEAT`` expected word for rounds whose words equal the round
before (model document, *File format*): the stimulus has 5,045 words and the
expected file 8,458.

The run takes about 6.4 million cycles, 21 minutes under Verilator, which is
far beyond the 40 s that sign-off allows the bench's runs together, and the
list already holds the twelve runs that it allows. ``make wrap-run``
(``scripts/wrap_run.mk``) therefore builds the bench on the RTL as sign-off
builds it and runs ``+test=wrap``. It runs in ``make signoff`` and not in CI,
and it passes only when the last line before Verilator's report is ``BENCH
PASS`` and no line reports a failure. The run record *Wrap of the round
count* gives its result on the RTL before and after the fix of the round
comparisons.

Checking the new runs
~~~~~~~~~~~~~~~~~~~~~

Each new check was seen to fail on a copy of the RTL with one rule broken,
built and run outside the repository with the bench as committed, except that
the last copy also runs ``frame_read`` without back-pressure. The T1 copy
was built with the bench before the ``frame_read`` run's ``cor_ready`` went
from 30% to 10% of the cycles, which the ``stops`` run does not use. The
copies are not committed.

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - fault
     - change in the copy
     - run
     - result
   * - T1
     - ``qdec_weight``: ``ended`` also high while the step counter stands at step 383, so a stream stopped after step 382 shows ``seq_ended``
     - ``fault-t1``
     - ``stops`` fails: at the end ``SWEEPS`` reads 5 against the model's 4 (``at the end, 0x024 reads 0x00000005, expected 0x00000004``). The correction words match, so the edge of step 383 was linked in a later sweep. The other eleven runs pass
   * - T2
     - ``qdec_growth``: an offer that finds both roots equal frees its slot without clearing the edge's live bit, so only a join frees the record
     - ``fault-t2``
     - ``stops`` fails: block 0 never ends (``0x020 reads 0x00000000 after 100000 cycles of polling for 0x00000001``), and all 512 correction words are missing. The other eleven runs pass
   * - T9
     - ``qdec_frame``: a frame read while the tracker runs returns the next row
     - ``fault-t9``
     - ``frame_read`` fails with 16 errors, the first ``frame word 4 reads 0x0000000000000000 with 22 to 28 words received, which is the frame after no round from 0 to 1, nor that frame with part of the next round's``. The other eleven runs pass, the ``resets`` run's read-back after a block among them
   * - T9
     - ``qdec_frame``: a frame read while the tracker is idle returns the row with the other lowest address bit, and the bench copy holds ``cor_ready`` high in every cycle of ``frame_read``
     - ``fault-t9b``
     - ``frame_read`` fails with 81 errors: 48 reads during blocks outside the output, all 32 words once ``STATUS[2]`` is clear (``once STATUS[2] is clear: frame word 0 reads 0x0010011000000300, the last word sent was 0x00b0005000000000``), and ``only 3 frame reads overlapped a block's output, expected at least 8``

The generator's own checks of the ``stops`` case were seen to fail too. With
row 7 of tile 1 also erased in round 8 the 49th record moves and it stops with
``block 1: tile 1's 49th record is not that of step 369``, and with the
measurement errors of round 3 replaced by a Pauli error it stops with
``block 0: tile 3 has 48 records, not 64``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - figure
     - run
     - meaning
   * - ``cycles_per_round``
     - ``workload``
     - ``BUSY_CYCLES`` read over APB after the workload, divided by the rounds whose corrections were received; over 1,000 the run fails
   * - ``remote_latency_min``
     - ``workload``
     - lowest minimum over the ``LAT[t]`` registers that saw an access
   * - ``remote_latency_max``
     - ``workload``
     - highest maximum over the same registers
   * - ``remote_latency_min_tileN``, ``remote_latency_max_tileN``
     - ``workload``
     - minimum and maximum of ``LAT[N]`` for each tile ``N`` from 0 to 7
   * - ``load_start_ns``, ``load_end_ns``
     - ``workload``
     - the first beat of round 16, which starts block 0, and 1,000 cycles after the first beat of round 31, the window for the power at load
   * - ``idle_start_ns``, ``idle_end_ns``
     - ``idle``
     - the quiet stretch of the idle case, the window for the idle power

The workload feeds one round every 1,000 cycles, so the load window spans 16
rounds at the rate that the decoder must sustain, with blocks 0 and 1 decoded
inside it. While the decoder is slower than that rate it is busy through the
whole window, and once it is faster the window holds the idle gaps of steady
operation too.

The workload run also holds ``cycles_per_round`` to the 1,000 cycles that the
decoder must sustain at its 2% erasure (*Sizing* in the specification): when
``BUSY_CYCLES`` exceeds 1,000 times the decoded rounds, or no round was
decoded, the run fails. Sign-off's goal on the same figure needs the whole
run, whose die area comes only from a layout, so without this check no run
of the bench outside a complete sign-off judges the throughput. The RTL of
record reads 950.5, so a fault that costs the workload fewer than 49.5 cycles
per round passes this check; one whose only effect is a few more reads of the
node port, such as a root cache that answers fewer finds, can stay under it.

Options
-------

``+seed=N`` changes the random choices of the reset runs, ``+cases=DIR`` reads
the case files from another folder, ``+watchdog_ns=T`` changes the watchdog
(2 ms by default, 10 ms in ``wrap``), ``+error_limit=N`` prints up to N errors (40 by default)
and ``+trace`` prints every detection and herald handshake
with its cycle.

Coverage and mutants
--------------------

The ten runs together reach 99.3% of the RTL's lines (2,228 of 2,244) and
98.5% of its branches (897 of 911) at the top (``signoff run --only
coverage``, run ``cov-top``), and 99.4% of the tile's lines (1,277 of 1,285)
and 98.5% of its branches (514 of 522) in the tile (run ``cov-tile``). What is left is mostly ``default`` arms of
fully decoded state machines, a served request to a boundary node that fails,
and the ``LAT_CLEAR`` write, which the workload now makes after its figures,
checking that every ``LAT[t]`` then reads its reset value (run ``so-top-4``,
which passed all ten runs in 34 s together). That check has not yet been seen
to fail on a design that keeps the monitor.

With no mutant on, every run passes on the tile and on the whole design as
Yosys reads them (runs ``mut-tile-y1`` and ``mut-top-y1``), after two slices
written at a variable offset were rewritten (design review Y1). In the first
draws the mutants that survived were mostly ones that change a single node's
bit in the active map, a single frame bit or a single root cache entry, which
the random errors of the model cases seldom reach. The ``clusters`` case now
has directed items for them, described with each mutant in the run record
*Surviving mutants and the directed clusters*.

* Lone defects at (2, 7) in layer 0, (4, 13) in layer 5 and (11, 23) in layer
  3 of block 3 grow only from their own active bit, so a rebuild that leaves
  that bit clear keeps the block in class-8 sweeps, and the run fails on its
  ``POLL`` limit with the corrections of block 3 missing.
* Beside (4, 13), a pair joined at class 0 across the seam of tiles 0 and 1
  is written after it in the rebuild, because its root is remote. A write to
  its column that also lands on column 13 clears the defect's bit.
* In tile 7, three pairs joined at class 0 put three roots in the root cache
  before their members are found. Only the first pair is odd, and it reaches
  the boundary at class 1 only from its member, so a parity read from the
  wrong cache entry changes the corrections.
* In tile 1, a pair in layer 0 of block 2 and a defect in layer 7 meet at
  plaquette (5, 13), whose last time-like edge must not be taken until the
  defect has reached it. Taken earlier, the block ends one sweep early and
  ``SWEEPS`` differs.
* A Z error on qubit (10, 1) gives a correction in the first column of tile
  2's third frame row.
* In tile 6, the X edges of qubits (24, 0), (26, 0), (25, 30) and (27, 30)
  have the boundary as their first end, so a join of one of them adds and
  then marks only its second end. A Z error on each in rounds 8 to 11 sends
  all sixteen to the boundary in one class-3 sweep, with enough of them in
  flight at once that the third growth slot takes one. A slot that does not
  go on to the mark repeats its add, the join never ends, and the run fails on
  its ``POLL`` limit with the corrections from block 1 on missing. This item
  was seen to fail on the mutant that does so in slot 2 of tile 6 (top 100 of
  run ``fn1``), by hand and in run ``mut-top-4``.

With these the tile's draw catches 27 of 30 over all modules and 16 of 20 in
control logic (run ``mut-tile-2``), and the top's 25 of 30, one short of the bar, and 17 of 20 (run
``mut-top-2``). The same runs measured the tile's coverage at 99.2% of lines
and 98.1% of branches. With the extended reset runs the top's figures are
unchanged (run ``mut-top-3``, 25 of 30 and 17 of 20, 99.3% of lines and 98.5%
of branches). Of the five top survivors, four change no port in any state that
a run can reach, and the fifth changes one only after 65,528 rounds in one
shot. The run record gives the reason for each.

The throughput rework moved the top's draw (run ``fn1``, 25 of 30 and 18 of
20). Of its three new survivors, one is caught by the tile 6 item above (run
``mut-top-4``, 25 of 30 and 19 of 20, 99.5% of lines and 98.7% of branches).
The other two change no port: an early load of the sequencer's class mask that
the end of the class-0 sweep always overwrites before it is read, and a
stream end that tile 4 shows while its stream is stopped, which the sequencer
reads only together with the other seven tiles, whose streams are stopped
after the same step.

The round mend widened the west-to-centre pipe by the round-valid flag, so
the survivor that showed only after 65,528 rounds now falls on another field,
which a proof shows changes no output, and its replacement is caught. On the
mended RTL the top's draw catches 26 of 30 and 19 of 20 (run ``ci21``), and
both bars pass.

Checking the checks
-------------------

Each check was seen to fail once on a bad input. The reset and APB checks were
run against a behavioural model of the ports with one fault at a time: ready
outputs one cycle late, ``cor_valid`` left out of the reset, ``apb_pready``
left out of the APB reset, no ``apb_pslverr`` in core reset, a ``CTRL`` that
keeps its value over ``rst_n``, a nonzero or unstable correction word, a
misplaced ``cor_last``, a wrong frame read, a latency of 8, a request that takes
effect after a failed transfer and read data cleared by the core reset. The
comparison and the clearing check failed on a model that sends zero
corrections, and the check of the stimulus on an expected file with one
injected error changed. The same model, given the expected words, passes the
comparison and the clearing check on every case.

Of the reset checks added last, two were seen to fail on main's register
block, which the reset fix changes: the refusal of a transfer whose access
phase begins within 36 cycles of the release of ``rst_n``, and the rule that a
write dropped at its first access edge never takes effect (*Reset runs on two
register blocks*). The ten-cycle window of the ready outputs after ``rst_n``,
the checks of the first write after both resets, the rule that a read pending
at a core reset returns the value from before it, and the rule that the first
access after both resets falling together is served have not yet been seen to
fail.

The throughput check of the workload run is seen to fail by ``make
throughput-fault``: a copy of the project with the planted fault of
``tests/cases/root_cache_no_write.patch``, where the root cache's node
entries are never written and so no find is answered from the cache, runs the
top's bench through the sign-off command. The workload run must fail on its
cycles per round and every other run must pass. With that fault every
correction word of every run matches the model's (``thru-mut-1``), so no
other check of the bench sees it.

Results
-------

Every run passed on the RTL at both levels (``signoff run --only
lock,design,bench``, runs ``so-top-3`` and ``so-tile-3``), with every
correction word and counter equal to the model's. Since the reset rules of
the reset fix were added, ``reset_sweep`` passes only with that fix's register
block (*Reset runs on two register blocks*). The times are Verilator CPU
seconds on one thread, as the runs took them three at a time on a machine
that was busy with other jobs, so they vary by about 20% from run to run.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - run
     - top, before
     - tile, before
     - top, after
     - tile, after
     - what changed
   * - ``workload``
     - 15.0
     - 16.2
     - 4.8
     - 6.2
     - one page, one round every 1,000 cycles from round 16, no flush
   * - ``idle``
     - 0.1
     - 0.1
     - 0.1
     - 0.1
     -
   * - ``horizon``
     - 3.2
     - 3.7
     - 2.7
     - 3.5
     - repeated weight words
   * - ``flush``
     - 10.0
     - 9.3
     - 5.5
     - 5.6
     - sparser errors, repeated weight words
   * - ``backpressure``
     - 20.6
     - 26.2
     - 4.0
     - 5.1
     - sparse errors at one weight class, three directed erasures
   * - ``pages``
     - 12.3
     - 13.2
     - 3.2
     - 5.6
     - 25 rounds, sparser errors, repeated weight words
   * - ``distance``
     - 4.7
     - 4.9
     - 3.2
     - 2.5
     - 16 rounds, fewer errors
   * - ``clusters``
     - 8.0
     - 8.0
     - 4.7
     - 6.5
     - smaller erased region
   * - ``resets``
     - 3.1
     - 3.6
     - 3.2
     - 3.8
     -
   * - ``reset_sweep``
     - 2.2
     - 2.1
     - 2.9
     - 2.7
     -
   * - total
     - 79
     - 87
     - 34
     - 41
     -

The "before" runs are ``so-top`` and ``so-tile`` on commit 0d67415. Much of
the old time was not decoding but the clearing check, which passed each
associative array by value for every plaquette of every round. It now reads
each table once per beat. The rest is decoding, which Verilator simulates at
5,000 to 9,000 cycles a second while the tiles are awake. A block at the
workload's 2% erasure costs about 2 s, a block with sparse errors about
0.4 s, and a weight page of random words about 0.9 s to load over APB (0.4 s
with repeated words). The tile-level total was taken while mutant runs
shared the machine, and the same bench took 34 s at the top just before.

The twelve runs with ``stops`` and ``frame_read`` pass at both levels, with
every correction word and register equal to the model's: ``bench-t1`` is
``signoff run signoff/qdec.toml -j 3 --only lock,design,bench --out
build/bench-tests`` and ``bench-t1-tile`` the same with
``signoff/qdec_tile.toml`` into ``build/bench-tests-tile``, both on the RTL of
commit c378d31. The times are CPU seconds as above.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - run
     - ``bench-t1``
     - ``bench-t1-tile``
     - figures
   * - ``stops``
     - 4.2
     - 4.4
     -
   * - ``frame_read``
     - 3.8
     - 3.9
     - 122 reads, 23 during an output, 7 that held part of the next round
   * - all twelve
     - 31.8
     - 32.8
     -

Reset runs on two register blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset runs were last extended for both resets released in either order
and together, and for the rule *APB after core reset*. That rule comes with the
reset fix, whose core-reset flag keeps a quiet time of 48 cycles counted from
the end of the core reset. Main's register block still counts 32 quiet cycles
from the fall of the flag, and its APB slave can still raise a request from
the registered bus after the master has dropped the transfer. The bench was
therefore run on main's RTL and on a copy with the register block and APB
slave of the reset fix (``qdec_regs.sv`` and ``qdec_apb_slave.sv`` of
1bd8920). Each run was ``signoff run CONFIG -j 1 --only design,bench`` on a
copy of the repository with the bench of 1e9fe64.

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 40

   * - RTL
     - run
     - result
     - what failed
   * - main, top
     - ``bench-b2-main``
     - 9 of 10 pass
     - ``reset_sweep``, 50 errors
   * - main, tile
     - ``bench-tile-b2-main``
     - 9 of 10 pass
     - ``reset_sweep``, 50 errors
   * - reset fix, top
     - ``bench-b2-reset``
     - 10 of 10 pass
     -
   * - reset fix, tile
     - ``bench-tile-b2-reset``
     - 10 of 10 pass
     -

On main, with every error printed (``+error_limit=200``), 40 of the 50 are
first accesses that began their access phase within 36 cycles of the release
of ``rst_n`` and were served, because main's quiet time had ended when their
request arrived. 27 of them follow ``rst_n`` alone, at offsets of about 27 to
40 cycles as the times of the messages place them, and 13 follow both resets with ``presetn`` released first or with the
two released together::

    ERROR at 26156.921 ns in reset_sweep: read of 0x080 completed without apb_pslverr, but its access phase began while rst_n was low or within 36 cycles after

The other 10 are writes under test at offsets 0 to 9 of ``presetn`` alone,
which the master dropped at their first access edge and which still took
effect::

    ERROR at 60101.943 ns in reset_sweep: APB reset 0 cycles into a write: the write was dropped by the master at its first access edge but took effect

Both are what the reset fix changes, and with it every run passes. The
commit before the final bench (c532a30), whose reset checks allow either
outcome of a first access after a core reset and do not check a dropped
write, passes all ten runs on main (the bench step of ``mut-top-3``). The
reset runs took 2.4 to 2.5 s (``resets``) and 3.5 to 3.6 s (``reset_sweep``)
of CPU time in these runs, and the whole bench 25.9 to 26.4 s.

Four-state reset run
--------------------

``scripts/four_state.sh`` (``make four-state``) checks in Icarus Verilog 13
(``iverilog -g2012``) that no control output is unknown after reset. Icarus 13
cannot compile the RTL itself. It rejects a variable index into a packed array
of vectors followed by a further select inside a procedural loop
(``slot_edge[i][11:3]`` in ``qdec_growth``, ``live_store[retire_index][retire_lane]``
in ``qdec_edge_queue``, ``far_node[i][12:1]`` in ``qdec_peel``,
``stamp[s][stamp_read[s]]`` in ``qdec_crossbar``), and an enum assigned from a
conditional expression without a cast. We therefore simulate the design as
Yosys elaborates it for synthesis, and the RTL is not rewritten.

The script reads each level with ``read_slang`` (as the flow does, with
``-D SYNTHESIS``), then runs ``hierarchy``, ``proc``, ``memory_collect``,
``memory_map``, ``pmuxtree`` and ``bwmuxmap`` and writes the result with
``write_verilog``. Apart from the constant folding that ``read_slang`` does
itself, no optimisation pass is run. The SRAM macros and the clock
gate cell are black boxes in Yosys, and Icarus takes them from the models of
``tb/macros`` and from ``tests/four_state/clock_gate_cell.v``, which is written
from the cell's Liberty function, so an unknown enable gives an unknown gated
clock. The top is read with ``qdec_tile`` as a black box, and its netlist
instantiates the tile's netlist eight times.

Each level has its own small bench in ``tests/four_state/``. Every register
starts unknown, the resets are asserted from time zero for their minimum
lengths, the control inputs sit at their idle levels (no valid, no APB select,
``cor_ready`` high, ``scan_en`` low) and every data input stays unknown. From
the first falling edge after a reset is released, the outputs of its domain
are sampled on every falling edge of its clock and each must be 0 or 1. The top
is run in four cases: both resets together, the core reset released first
(``presetn`` held 12 ``pclk`` cycles), the APB reset released first (``rst_n``
held 100 cycles), and each reset alone and both together in mid-transfer, swept
over every ``clk`` cycle 0 to 63 of an APB read or write, each followed by an
access in the first ``pclk`` cycle after the reset ends. ``runs/four_state.rst``
gives the cases in full.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - level
     - outputs checked
     - sampled
   * - ``qdec``
     - ``det_ready``, ``her_ready``, ``cor_valid``, ``cor_last``, ``scan_out``; ``apb_pready``, ``apb_pslverr``
     - 2,000 ``clk`` cycles and 200 ``pclk`` cycles in each order, and 195 transfers with a reset in the sweep
   * - ``qdec_tile``
     - ``xrq_valid``, ``xss_valid``, ``seq_idle``, ``seq_full``, ``seq_ended``, ``seq_queued``, ``seq_odd``, ``seq_classes``, ``seq_seam_valid``, ``cor_valid``, ``cfg_rsp_valid``, ``scan_out``
     - 8 cycles with ``wake`` held after the reset, 500 gated, 500 woken again

``seq_odd`` and ``seq_classes`` have no valid and steer the sequencer, so they
are checked as control outputs. The script fails when Yosys cannot read a
level or Icarus cannot compile it, when a run ends without its pass line, or
when any sample is unknown.

Unknowns in the Yosys reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reading carries unknowns further than RTL simulation does. In RTL
simulation an ``if`` on an unknown condition takes its ``else`` branch and a
``case`` on an unknown selector takes its default, so an unknown can vanish.
In the reading both are multiplexers (``s ? a : b``), and for an unknown select
Icarus gives the bits on which the two inputs agree and X on the others. A
``case`` becomes a chain of such multiplexers.

This also holds for registers. An enable or a synchronous reset becomes a
multiplexer in front of a plain flip-flop, so a register whose enable is
unknown turns unknown wherever its old and new values differ, rather than
keeping its old value. Arrays that Yosys takes as memories become registers
behind multiplexers, so an unknown write enable or address spoils every word it
might write. A slice written at a variable offset becomes an AND-OR of old and
new bits under a mask, which gives X under an unknown mask bit even where old
and new agree. The SRAM models are not read by Yosys and keep their RTL
meaning, so an unknown chip enable leaves the read data and the stored words as
they were.

This is close to how a gate netlist behaves. The reading can show unknowns
that RTL simulation hides, but also some that silicon never has: when two
unknown signals always carry the same value, a four-state simulation does not
know it, and logic that is correct for either value can still come out
unknown.

Result
~~~~~~

Both levels pass in every reset order and in the sweep (``four-state-8``,
``make four-state``, 2 min 45 s). Before the fix the tile passed and the top
failed when both resets were released together at their minimum lengths
(``four-state-3``, 5,952 unknown samples, and ``four-state-9`` with the new
cases). The register block's quiet time started when its core-reset flag fell,
and the flag followed the APB slave's request level, which ``presetn`` had not
yet cleared. In silicon that level is an arbitrary value at that moment, so the
quiet time could end before a request raised by the slave before its reset was
gone. The quiet time now counts 48 cycles from the end of the core reset, and
no request is taken during it whatever the level. The sweep also found that a
transfer dropped by the master when ``presetn`` fell in its setup phase still
raised a request, with an address taken from the released bus. The slave now
raises a request only while the transfer is on the bus. The specification
derives the quiet time and both minimum lengths (Resets).

The run of both levels took 70 s (``four-state-3``), and 128 s when repeated
with every core of the machine busy. The Yosys reading takes about 5 s, and
most of the rest goes to compiling the top's netlist and to the top's two runs
(29 s and 9 s in ``four-state-3``, the first slower because of its unknowns).

To see the check fail, ``make four-state-bad`` runs the tile on a copy of the
RTL without the reset assignment of ``cfg_rsp_valid`` in ``qdec_tile``, and
passes only when the run ends with unknown samples. It is one of the own
scripts' cases in ``make check`` (``four-state-bad-2``)::

    17.0 ns: cfg_rsp_valid is x after reset
    FOUR-STATE FAIL qdec_tile, 1 unknown samples

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - run
     - design
     - result
   * - ``four-state-1``
     - RTL as committed
     - fail: three tile files do not compile
   * - ``four-state-2``
     - RTL rewritten for Icarus
     - pass at both levels, no unknown sample
   * - ``four-state-bad``
     - the same, without the reset of ``cor_valid`` in ``qdec_correction_merge`` and of ``cfg_rsp_valid`` in ``qdec_tile``
     - fail: ``cor_valid`` is unknown at 17, 18 and 19 ns, ``cfg_rsp_valid`` at 17 ns
   * - ``four-state-3``
     - Yosys reading of the RTL as committed
     - tile pass. Top fail with ``rst_n`` of 16 cycles (5,952 unknown samples), pass with 48 cycles
   * - ``four-state-rtl-3``
     - RTL as committed, rewritten for Icarus
     - pass at both levels with ``rst_n`` of 16 cycles
   * - ``four-state-bad-2``
     - Yosys reading of the tile without the reset of ``cfg_rsp_valid``
     - fail: ``cfg_rsp_valid`` is unknown at 17 ns
   * - ``four-state-9``
     - Yosys reading of the RTL before the fix, with the new cases
     - tile pass. Top fail: 6,021 unknown samples with both resets together, 6,261 with the core reset first, and no transfer completes in the sweep
   * - ``four-state-8``
     - Yosys reading of the fixed RTL, every case
     - pass at both levels
   * - ``four-state-bad-3``
     - Yosys reading of the tile without the reset of ``cfg_rsp_valid``
     - fail: ``cfg_rsp_valid`` is unknown at 17 ns

Scan shift
----------

``scripts/scan_shift.py`` shifts a random stream through every scan chain of a
stitched netlist and compares what leaves each ``scan_out`` bit with what went
in. ``make scan-shift`` runs it on the tile's netlist and on the top's with the
tile's, as sign-off writes them (``layout/final.v``). During the shift
``scan_en`` is high, both resets are released, every other input is low, and
``clk`` and ``pclk`` rise together every 10 ns.

The script first walks each chain back in the netlist, from its ``scan_out``
bit through scan flops (``SI``), buffers, inverters, lockup latches and module
ports, to a ``scan_in`` bit. This gives the chain's length and polarity. The
SDFH flops drive only ``QN``, so every flop inverts. A chain that meets a
constant, a tie cell or any other gate is broken, and every scan flop must lie
on a chain. Verilator then simulates the netlist on cell models that Yosys
writes from the typical Liberty files. Yosys cannot read the clock gates'
state table, so the ICG cells get a written model (a latch that is open while
``CLK`` is low and holds ``ENA | SE``). The stream runs for the longest chain's
length plus 256 cycles, and every bit that has passed the whole chain must
arrive.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - level
     - chains
     - path
   * - ``qdec_tile``
     - 2
     - ``scan_in[c]`` to ``scan_out[c]``
   * - ``qdec``
     - 9
     - ``scan_in[t]`` through chain 0 and then chain 1 of tile ``t`` to ``scan_out[t]`` (``t`` from 0 to 7), and ``scan_in[8]`` to ``scan_out[8]`` on ``pclk``

``make scan-shift-cases`` runs the script on three small netlists in
``tests/cases``, written by ``scripts/scan_shift_case.py``. Each has a block
with two chains behind its own clock gate, placed twice under a top with three
chains, as in the decoder. The intact one passes. In ``scan_shift_cut.v`` a
flop of chain 2 takes its scan input from a tie cell, and the walk reports the
chain as broken. In ``scan_shift_gate.v`` the block's clock gate has its test
enable tied low, so the walk passes and the simulation finds 128 and 125 of
256 bits wrong on chains 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - netlist
     - result
   * - ``scan-trial-1``
     - tile of the current RTL, its flops swapped and stitched by the tile flow's scan scripts in a session of its own
     - pass: 2 chains of 3,498 flops, all 6,996 scan flops on them, 256 bits each compared
   * - ``scan-trial-1``
     - placed top with its chains stitched, with that tile
     - pass: 9 chains, 7,211 to 9,387 flops on ``clk`` and 85 on ``pclk``, all 65,711 scan flops on them
   * - ``scan-trial-2``
     - tile after the tile flow's clock tree and repair, with the same top
     - pass: the same chains, with the clock and repair buffers of the tile in place
   * - ``scan-cases``
     - the three cases
     - pass, broken chain, and 128 and 125 wrong bits, as intended

The tile took about 2 minutes and the top about 14, mostly in Verilator's
translation. Sign-off has not written routed netlists yet, so ``make
scan-shift`` has not run on them.

Scan paths outside shift
------------------------

The top's SDC drops the setup check from ``scan_in[0]`` to ``scan_in[7]``
outside ``shift`` (*Exceptions at the top* in the implementation notes). That
exception is true when no register can capture those inputs while ``scan_en``
is 0, as case analysis holds it in ``func``. ``scripts/scan_paths.py`` shows it
on the stitched netlists: from each of the eight inputs it follows every load
through buffers, inverters and module ports, and fails unless each load is the
``SI`` pin of a scan flip-flop, whose ``SE`` pin it then walks back through
buffers, inverters and module ports to the ``scan_en`` port with an even
number of inverters. Any other load (a gate, a ``D`` pin, an output port), an
``SE`` pin driven otherwise, and an input that reaches no scan flip-flop fail.
``make scan-paths`` runs it on sign-off's netlists of both levels, in ``make
signoff``'s own checks. ``make scan-paths-cases``, in ``make check``, runs it on
the intact shift case, which passes, and on three hand-written copies of it,
each of which fails: ``scan_in[1]`` also reaching a ``D`` pin through an AND
gate (``scan_paths_capture.v``), ``scan_in[0]`` entering a block whose first
flip-flop takes ``SE`` from another input (``scan_paths_select.v``), and an
``SE`` pin behind an inverter (``scan_paths_inverted.v``).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - netlist
     - result
   * - ``scan-paths-1``
     - the routed top before its ECO rounds (``qdec-base`` extraction's ``layout/final.v``) with the signed-off tile
     - pass: each input reaches one scan input, of a top flip-flop, selected by ``scan_en``; 32 s
   * - ``scan-paths-cases-1``
     - the four cases
     - pass, then the three failures, as intended

RTL against the routed tile
---------------------------

``scripts/rtl_random.py`` (``make rtl-random``) stands in for the random runs
of sign-off's ``rtl`` check, whose own reading of the RTL differs from the
netlist on tag bits that have no reset (``runs/rtl_random.rst``). Verilator
simulates the tile's RTL twice and its routed netlist (``6_final.v``) on the
same inputs, with the cell models and ICG model of the scan shift and the SRAM
models in ``tb/macros``. Each copy starts from its own random power-up state.
``rst_n`` is low for 16 cycles and ``wake`` high for 8 more, then every input
changes at random in every cycle, except ``scan_en`` at 0, ``cfg_distance`` at
31 and ``tile_id``, which is drawn once per run. The three copies of every SRAM
get the same random contents as reset ends, since reset keeps them.

From the end of reset every output but ``scan_out`` is compared in every
cycle. An output on which the two RTL copies disagree rests on a register that
reset leaves unknown, and it is counted but not compared in that cycle. A run
fails on any other difference, and also when more than 1% of its output cycles
are unknown. ``make rtl-random`` runs 64 runs of 20,000 cycles in about 4.5
minutes on three threads. ``make rtl-random-bad`` runs the netlist with the
output buffer of ``xrq_valid`` turned into an inverter, written into the
build folder, and passes only if that run fails on a difference.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - netlist
     - result
   * - ``rtl-random-2``
     - routed tile of ``tile-final-4``
     - pass: 64 runs, no difference, 5 to 26 cycles of ``xss_data`` unknown per run
   * - ``rtl-random-bad-1``
     - the same with ``xrq_valid`` inverted
     - fail, 1,984 differences in 2,000 cycles, as intended

RTL against the routed top
--------------------------

The top's ``rtl`` check leaves the herald queue's read pointer without a
partner, because synthesis and the check's reading both copy it into the
queue's read address register, and the registers that read it fail
(``runs/rtl_random.rst``). Two own runs stand in. ``make rtl-random-herald``
simulates the herald ingest of the top's synthesized netlist beside its RTL in
the case ``tests/cases/herald_ingest_case.sv``, which drives rounds, heralds
and pops as the front does. ``make rtl-random-top`` runs the script above on
the whole top: its RTL and the tile's RTL twice, against the routed top
(``RTL_RANDOM_TOP_NETLIST``) with the routed tile (``RTL_RANDOM_TILE_NETLIST``)
in its eight tile instances. ``presetn`` is low for 48 cycles of ``clk`` and
``rst_n`` for 64, ``pclk`` toggles every 4 to 6 cycles of ``clk`` at random,
and ``cor_data`` and ``cor_last`` are compared only with ``cor_valid``.
``make rtl-random-top-bad`` runs it with the output buffer of ``her_ready``
turned into an inverter and passes only if that run fails on a difference.

Remote access latency per tile
------------------------------

The latency monitor keeps a minimum and a maximum for each tile (``LAT[t]``).
After the workload the bench prints them as ``FIGURE
remote_latency_min_tileN`` and ``FIGURE remote_latency_max_tileN`` for every
tile ``N``, beside the overall ``remote_latency_min`` and
``remote_latency_max``. ``scripts/latency.py`` (``make latency``) reads the
workload's log. It fails when the run did not pass, when a tile has no
figures, when any tile takes more than 7 cycles, when the figures are not all
equal, or when the overall figures disagree with the tiles'.
``make latency-cases`` shows it passing on ``tests/cases/latency_equal.log``
and failing on ``tests/cases/latency_tile6_slow.log``, where tile 6 reaches 8
cycles.

The bench as committed prints only the overall figures (7 and 7 in
``bench-2``), so ``make latency`` fails until the per-tile lines are in it.
On a workload log from the bench with those lines (``latency-1``), every tile
reads 7 cycles as minimum and maximum, and the script passes.

Idle-to-load power
------------------

``scripts/power_ratio.sh`` (``make power-ratio``) measures the ratio of
standard-cell power with clocks running and no traffic to that at full load,
from the bench's ``workload`` and ``idle`` runs on the netlists. It takes each
level's netlist and its extracted parasitics at the typical corner from that
level's sign-off run (``layout/final.v`` and ``parasitics/TT.spef`` under
``build/signoff/qdec`` and ``build/signoff/qdec_tile``). A netlist and a SPEF
file must come from the same run. ``POWER_TOP_NETLIST``,
``POWER_TILE_NETLIST``, ``POWER_TOP_SPEF`` and ``POWER_TILE_SPEF`` name other
files. The steps are these.

1. Yosys writes simulation models of the kit's cells from their Liberty files
   at the typical corner. The clock gate cell is described there by a state
   table, which Yosys skips, so the script writes its model.
2. Verilator builds the bench with the top's netlist, the tile's netlist for
   all eight tiles and the SRAM models of ``tb/macros``.
   ``scripts/power_window.sv`` holds the bench and writes a SAIF file of
   every net of the design over one window of the run.
3. Each of the two runs is run once, must end with ``BENCH PASS`` and prints
   its window (``load_start_ns`` to ``load_end_ns`` of ``workload``,
   ``idle_start_ns`` to ``idle_end_ns`` of ``idle``). It is then run again
   to write the activity of exactly that window.
4. Each SAIF file is rewritten to its window, and the toggles of every clock
   pin (``CLK``) of the design are summed on the way.
5. The two SPEF files are joined into one flat file by
   ``scripts/flat_spef.py``, as for flat timing, so that a net across a tile's
   boundary is one net with its driver and all its loads. The slashes inside
   its names become dots, as in the netlist copies for OpenSTA.
6. OpenROAD reads the Liberty files at the typical corner, both netlists and
   the joined parasitics, defines ``core_clk`` at 1.0 ns and ``apb_clk`` at
   10 ns as propagated clocks and gives every pin whose slew is above 320 ps a
   slew of 320 ps. It then reads each SAIF file in turn, compares the toggles
   on the clock pins with the sum of step 4 and reports power. Standard-cell
   power is the total without the 32 SRAM macros. The script prints both
   powers, the ratio and the power of each window by group, with the clock
   tree buffers of the tiles apart from those of the top, writes the idle
   power by unit to ``power.rpt``, and fails above 0.15.

``POWER_SAIF_DIR`` names the folder of an earlier run, and steps 1 to 4 are
then skipped. Its activity files are read again with the parasitics given,
and its netlist copies must equal those made from the netlists given.

The script fails when an input or a tool is missing, when a SPEF file is not
that of its level, when a run does not pass or prints no window, when the
netlists and a SAIF file hold different numbers of clock pins or their toggles
differ by more than 1%, and when OpenROAD does not finish. It also fails on
any message of the SPEF reader, which passes over a name that it does not
find with a warning only, and when a driver of a net with loads is left
without parasitics. A driver whose net has no load (an unread input port or a
clock tree's dummy load) has no wire in the extraction and is not counted.

We simulate the netlist rather than map the RTL run's activity onto it by
name. Only registers and ports keep their RTL names through synthesis, and
every other net would take an activity that the power tool propagates from
its defaults, which in the idle window are not those of a gated decoder. On
the netlist every net has its own toggle count, the gated clocks included.

Two details of the tools need handling. Verilator gives the SAIF duration
from time zero but counts high time and toggles from the start of the dump, so
the duration is set to the window and T0 becomes the rest of it. A net that
is high when the dump starts gets one toggle too many, which is taken off
where the net stays high all through the window. OpenSTA holds the toggle
rate of every pin to at most one per slew time. Before clock tree synthesis
a clock gate drives every flip-flop behind it directly, at a slew of about
25 ns, so without the slew bound these flip-flops were counted at about 2% of
their clock rate. The kit's max_transition is 320 ps and the flow buffers
every net above it before sign-off, so the bound leaves routed netlists as
they are. The clocks are propagated, so every pin of the clock trees has its
internal power at the slew that its wires give it, and not at the ideal slew.

The runs and their figures are in ``runs/power_ratio.rst``. On the third ECO
round's top and the routed tile, with both levels' extracted parasitics, the
ratio is 0.0156 (``power-9``: load 170.6 mW, idle 2.66 mW, an estimate at the
typical corner), within the specification's 0.15. The tiles' clock trees
draw 72.1 mW of that load and nothing at idle.
