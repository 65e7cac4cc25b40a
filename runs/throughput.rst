Block throughput
================

``bench-workload-1`` ran the first complete RTL on the bench's workload (2%
erasure, 0.1% errors, distance 31, 32 rounds back to back). Every correction
word up to the flush matched the model, and the remote latency read 7 for all
eight tiles, but decoding took four times its budget::

    FIGURE cycles_per_round 4070.0
    FIGURE remote_latency_min 7
    FIGURE remote_latency_max 7
    ERROR ... 0x00c reads 0x0000000f after 100000 cycles of polling

The cluster engine ran one node operation at a time. Measured per command at
the top, a rebuild took about 1,460 cycles and a peel about 2,600, each
walking its nodes one by one. We gave the engine four slots in the link,
rebuild and peel passes, a slot-tagged node port, a summary bit per 32-node
group for the map scan, a small cache of remote roots in the rebuild, and a
queue of step records.

.. list-table::
   :header-rows: 1

   * - per command (cycles)
     - before
     - after
   * - offer
     - 612
     - 398
   * - pick
     - 458
     - 236
   * - join
     - 773
     - 508
   * - rebuild
     - 1,464
     - 542
   * - peel
     - 2,625
     - 915

``bench-2`` on the reworked engine and the integration fixes passes all ten
runs, every correction word and counter equal to the model's::

    FIGURE cycles_per_round 2112.4
    BENCH PASS

The flush hang did not come back, and its cause was not found. The figure is
still twice the limit of 1,000. The link passes now wait on the crossbar, with
one remote request outstanding per tile at about 13 cycles each, and every
find of a boundary cluster ends in tile 0. The next steps are a table of the
roots found in the pick pass, so that the join links without finding again,
and a cache of remote finds during the offer and pick passes, where roots
cannot change.

Remote requests in flight and a root cache
------------------------------------------

``bench-3`` ran the bench's workload on the RTL of ``bench-2`` with counters
bound into the sequencer and the growth engines of a local build (they are not
part of the repository). It gave the same 2,112.4 cycles per round and split
the 16,899 cycles of a block by command. The link passes cost 11,324 cycles of
it, and in them the busiest tiles waited on the crossbar client in about 80%
of their cycles (tile 1 in the offer passes: 8,145 of 10,369 cycles with a
request outstanding, 551 remote operations). Tile 0 was not the hot spot: in
the offer passes it served 397 remote operations against 538 for tile 1,
because a find that reaches a boundary node ends without reading it.

We let each tile keep up to four remote requests outstanding (``bench-4``,
c04b57c). The client queues the tags of its requests, and the crossbar keeps a
backlog of three requests behind each source's holding register. Responses
still come back in request order, because a source is issued at most once a
cycle and every access takes seven cycles. The latency monitor now stamps every
request at issue. With the crossbar no longer the limit, the slots were, so we
then kept the last four roots read by the finds of the offer, pick and rebuild
passes, in which no root changes, with their parity and candidate
(``bench-5``).

.. list-table:: Cycles per command at the top
   :header-rows: 1

   * - command
     - per block
     - ``bench-3``
     - ``bench-4``
     - ``bench-5``
     - ``bench-5`` per block
   * - init
     - 1
     - 289
     - 289
     - 289
     - 289
   * - sweep
     - 4.25
     - 367
     - 367
     - 367
     - 1,560
   * - offer
     - 13.5
     - 398
     - 206
     - 169
     - 2,287
   * - pick
     - 8
     - 236
     - 164
     - 149
     - 1,193
   * - join
     - 8
     - 508
     - 308
     - 308
     - 2,464
   * - rebuild
     - 4.25
     - 542
     - 410
     - 402
     - 1,710
   * - peel
     - 1
     - 915
     - 838
     - 838
     - 838
   * - output
     - 1
     - 354
     - 354
     - 354
     - 354
   * - block, with stop, resume and lead
     -
     - 16,899
     - 11,498
     - 10,848
     - 10,848

The workload lines of ``bench-4`` (both levels, every run passes)::

    FIGURE cycles_per_round 1437.3
    FIGURE remote_latency_min 7
    FIGURE remote_latency_max 7
    PASS  bench        14 of 14 items passed

and of ``bench-5``::

    FIGURE cycles_per_round 1356.1
    FIGURE remote_latency_min 7
    FIGURE remote_latency_max 7

The tile synthesizes to 47,169 cells with both changes (``tile-synth-2``),
against 46,455 before: the root cache takes 764 cells and the client 69. The
top has not been synthesized again, because its flow needs the tile's
abstract. A generic Yosys mapping of the crossbar alone (simple gates, not
ASAP7 cells) grows from 11,725 to 15,223 cells, of which 1,096 more are
flip-flops of the backlogs and stamps. A first version that subtracted the
stamp after a 32-way select per serving tile mapped to 19,154, so the age is
now taken once per source and then routed. ``bench-6`` repeated the bench at both
levels on that version, with every run passing and the same figures.

The figure still misses the limit of 1,000 by a third. With four remote
requests in flight the busiest tiles have all four growth slots busy in about
two thirds of their link-pass cycles, so the slots are now the limit. Eight
slots gave 1,262.6 cycles per round in a trial build (without the root cache),
but they would take the tile past its cell cap. The next steps are a list of
the roots found by the pick pass, so that the join links without finding
again (the join passes are now the largest item), and a look at the rebuild,
which visits every touched node in every sweep. The crossbar protocol model
still sends one request per tile and has not been extended to four.

A pick list, and the root cache in the join
-------------------------------------------

``bench-7`` repeated the counted workload of ``bench-3`` on the RTL of
``bench-6`` (a local build with counters in the sequencer and the growth
engines, not part of the repository) and gave the ``bench-5`` figures again.
In the join passes the busiest tile (tile 1) linked 410 edges in 32 passes,
about 13 a pass, with 2,957 node operations, so a joined edge cost about seven
operations, of which about three were finds. Its pick passes kept 410 of the
490 edges that they checked, so most queued edges are picked.

We first tried a pick list (``bench-8``, not committed). The pick pass wrote
each picked edge, with its record index, lane and both roots, to a list of 16
entries, and the join took its edges from the list and linked them without
finding again. The picked bits of the edge queue went away, and an edge that
found the list full stayed in the queue for the next round, which the
specification's forest argument allows. Every correction still matched, and
a join pass fell from 308 to 147 cycles, but 16 entries were far too few::

    FIGURE cycles_per_round 1539.3
    PPROBE ... u_tile_1 ... maxpicks 16 passes 54 ... dropped 242

Tile 1 filled the list in 16 of its 54 pick passes, the link rounds per
block rose from 8 to 13.5, and the extra offer and pick passes cost more than
the join saved (offer 2,287 to 3,469 cycles a block, pick 1,193 to 1,890). The
tile synthesized to 48,048 cells with 16 entries (the queue fell by 3,011
cells, the engine grew by 3,768) and to 46,158 with 8. At about 240 cells an
entry, a list long enough for the first rounds of a block does not fit under
the cap, so we dropped it.

Instead we tried keeping the root cache of the pick pass into the join. At
the start of the join the kept roots are exactly the roots that its finds
would read. Later in the pass another tile may link one of them, so a find can
end at a node that is no longer a root. The link or add on it then fails and
the slot finds again from the returned parent, as after any concurrent link,
and a picked edge never shows both ends in one cluster. A root is dropped from
the cache when a link of it returns or an add to it fails. Counted in a local
build (``bench-9``), the join passes fell from 308 to 294 cycles. Without the
drops the same build gave 1,351.5 cycles per round, with half as many failed
links and adds again (356 against 241 over all tiles, 67 against 44 in tile 1).

.. list-table:: Cycles per command at the top
   :header-rows: 1

   * - command
     - per block
     - ``bench-7``
     - ``bench-8`` (pick list)
     - ``bench-9``
     - ``bench-9`` per block
   * - init
     - 1
     - 289
     - 289
     - 289
     - 289
   * - sweep
     - 4.25
     - 367
     - 367
     - 367
     - 1,560
   * - offer
     - 13.5 (19 with the list)
     - 169
     - 183
     - 170
     - 2,296
   * - pick
     - 8 (13.5 with the list)
     - 149
     - 140
     - 149
     - 1,193
   * - join
     - 8 (13.5 with the list)
     - 308
     - 147
     - 294
     - 2,354
   * - rebuild
     - 4.25
     - 402
     - 420
     - 404
     - 1,717
   * - peel
     - 1
     - 838
     - 838
     - 838
     - 838
   * - output
     - 1
     - 354
     - 354
     - 354
     - 354

``bench-10`` ran the bench on that change at both levels (``signoff run ... --only
lock,design,bench``), with every run passing::

    PASS  bench        14 of 14 items passed, 550 s
    figures: ... bench_cycles_per_round=1344.4 bench_remote_latency_min=7 bench_remote_latency_max=7
    PASS  bench        13 of 13 items passed, 560 s

The tile synthesizes to 47,670 cells (``tile-synth-3``), 501 more than
``tile-synth-2``, of which the drop compares take most. The gain is small,
1,356.1 to 1,344.4 cycles per round, and the figure still misses the limit of
1,000 by a third. The join's finds are not the main cost, because the four kept
roots cover few of the roots of a pass (tile 1 joins about 13 edges a pass),
and a joined edge still waits for its link and then its add. The larger items
are unchanged: the offer passes (2,296 cycles a block), the join (2,354), the
rebuild (1,717) and the sweeps (1,560). The top has not been synthesized again.

``bench-11`` ran the same check at both levels after merging the bench that
paces the workload at one round every 1,000 cycles. Every run passes,
and every tile's remote latency reads 7 and 7::

    PASS  bench        14 of 14 items passed, 670 s
    figures: ... bench_cycles_per_round=1256.8 bench_remote_latency_min=7 bench_remote_latency_max=7 ...
    PASS  bench        13 of 13 items passed, 651 s

The paced bench gave 1,259 cycles per round on the RTL without the change, so
there the gain is about 2 cycles per round. The per-command counts above were
taken on the earlier bench only.

We did not keep the change. Two cycles a round do not pay for 501 cells when
330 are left under the tile's cap, so the RTL stays at ``bench-6`` for the
growth engine, and the next step must save cells before it spends them.

Rounds beside the stream, and the join that picks
-------------------------------------------------

``bench-12`` counted the paced workload on the RTL before this rework (a local
build with a counter bound into the sequencer, not part of the repository). It
gave the figure of the sign-off bench (``so-top-main``), 1,259.1 cycles per
round, from two blocks of 8,839 and 11,307 cycles. Every command still ran
alone between barriers, with init and output in series with the decode, a whole
384-step stream before the first offer of each sweep, and a pick pass in every
round that found every queued edge's roots again only to read two candidates.

We changed the block sequence as *Block sequence* in the specification now
gives it. The weight stream is left out of ``seq_idle``, so link rounds run on
the queue's snapshot while the stream goes on, and ``SEQ_STOP`` and
``SEQ_RESUME`` go out between the pass commands. Init runs beside the class-0
stream. The pick pass is gone: the join reads the candidates with its own finds
and links an edge that a root it found still holds, and an add clears only its
own edge's candidate, so no candidate outlives the round. A join that leaves
nothing ends the sweep without a closing offer. The frame tracker reads a row of
the next round as soon as it has sent that row. The growth slots retire and
take in one cycle, end a find at a kept root in the cycle of the read, compress
in the rebuild as well, and there are six of them instead of four. Without the
picked bits the edge queue shrank by 3,000 cells, which pays for most of the
two slots.

.. list-table:: Cycles per block at the top, paced workload
   :header-rows: 1

   * - command
     - ``bench-12``
     - ``bench-14``
   * - lead
     - 5
     - 5
   * - init
     - 291
     - 1
   * - sweep (to the first offer)
     - 1,563
     - 313
   * - stop and resume
     - 43
     - 0
   * - offer
     - 1,919
     - 2,169
   * - pick
     - 1,117
     -
   * - join
     - 2,188
     - 2,840
   * - rebuild
     - 1,802
     - 1,169
   * - peel
     - 793
     - 793
   * - output
     - 354
     - 316
   * - block, mean
     - 10,073
     - 7,604
   * - block, slowest
     - 11,307
     - 8,311
   * - cycles per round
     - 1,259.1
     - 950.5

``bench-14`` is the same counted build on the committed RTL, with a counter of
the commands sent. It gives the figure of the sign-off bench, 950.5 cycles per
round. In its two blocks the sequencer sent 47 offers, 32 joins, 8 sweeps, 8
rebuilds, and 2 stops and 2 resumes, so the stream was stopped beside the
passes twice, and some tile showed ``seq_full`` in 1,352 cycles. Stops and
resumes take no phase of their own. The sweep row counts only the wait for init in class 0 and the six-cycle
wait before each first offer, because the offers and joins that run beside a
stream are charged to their passes. Those rounds see few edges: in the
class-6 sweep of the second block the offer and join sent after the stream's
end took 516 and 634 cycles, with tiles 1 to 3 busy and the rest idle after 8
cycles::

    PASS 4 c6 n 516 e 1 t 8 514 439 205 8 192 8 8
    PASS 5 c6 n 634 e 1 t 8 625 632 627 195 230 224 8

Intermediate builds on the same workload gave 1,066.3 cycles per round
(``bench-13``, four slots, the sequence and join changes only), 1,019.6 with the
slot timing changes, and 925.6 with eight growth slots, which we did not keep
because the tile would no longer fit its outline at 52%. Six peel slots gave
947.4, so the peel is not short of slots. The peel (793 cycles a block) and the
join and offer passes of the large clusters after a stream ends are now the
largest items.

``bench-15`` ran the top's sign-off bench on the committed RTL and ``bench-16``
the tile's (``signoff run signoff/qdec.toml -j 2 --only lock,design,bench --out
build/bench-15``, the same with ``qdec_tile.toml`` and ``build/bench-16``).
Both levels pass every run, every correction word equal to the model's, and
every tile's remote latency reads 7 and 7::

    PASS  bench        14 of 14 items passed, 429 s
    figures: ... bench_cycles_per_round=950.5 bench_remote_latency_min=7 bench_remote_latency_max=7 ...
    PASS  bench        13 of 13 items passed, 487 s

The tile synthesizes to 48,190 cells and 9,421 um2 with its macros
(``tile-synth-4``, ``make tile-synth``), against 46,962 cells and 9,339 um2 for
the RTL before the rework synthesized the same day (``tile-synth-5``). The
edge queue fell from 10,631 to 7,603 cells and the growth engine rose from
6,954 to 10,793, of which the two added slots take most: with four slots the
tile gave 44,027 cells. A trial placement in the 140.832 x 133.38 um outline
(``tile-place-5``, ``make tile-place FLOW_THREADS=2``) placed with scan
flip-flops at 54.6%, and the floorplan check passes::

    Design area 9931 um^2 55% utilization.
    worst slack max 27.88
    utilization 54.6% (target 52 +- 3)
    pins checked 541, off their side 0
    scan chains 2, lengths 3365 3365, scan flops 6730
    floorplan tile: PASS

The RTL before the rework, placed the same way from a copy of its commit
(``tile-place-6``), gave 9,868 um2, 54.2%, 543 pins (the two operation-code
bits that are gone), 7,078 scan flip-flops and a worst slack of 32.94 ps, so
the rework costs 63 um2 and 0.4 points of utilization.

Eight growth slots, which gave 925.6 cycles per round, would add about 450
um2 more and take the placed tile past 55%, so the rework stops at six. The
clock tree, routing and sign-off of the reworked tile were not run, and the
repairs after placement raised the earlier tile from 54.3% to 56.7%, so the
routed utilization of this one is expected near 57% as well. The tile's
``rtl`` check, which needs the routed tile, was not run again: with six growth
slots every tag bit now carries a value (tags 4 and 5 use bit 2), the peel's
tag is two bits, and operation codes are three bits at every port and
register. The four-state run of the tile passes on the reworked RTL
(``four-state-thru-1``, ``FOUR_STATE_LEVELS=tile scripts/four_state.sh``)::

    FOUR-STATE PASS qdec_tile, 1008 cycles checked

The top was not synthesized again, mutants and coverage were not run, and the
counts per command come from the counted build only.

The throughput check in the bench
---------------------------------

The workload run fails when ``BUSY_CYCLES`` exceeds 1,000 cycles per
decoded round (``doc/verification.rst``, Figures). All runs below are the
top's bench through ``signoff run signoff/qdec.toml --only design,bench`` on
the RTL of record (the sources of 8b3bb4e), at 12 or 7 cores, on 2026-12-29; ``throughput-fault-1`` ran the make target with 12 cores.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and bench
     - result
   * - ``cache-fault-1``
     - the root cache's node write removed (``tests/cases/root_cache_no_write.patch``), the bench before the check
     - every run passes (16 of 16 items); ``cycles_per_round`` 1,002.3, ``frame_reads`` 129
   * - ``bench-clean-1``
     - RTL of record, the bench before the check
     - every run passes; ``cycles_per_round`` 950.5, ``frame_reads`` 122
   * - ``cache-fault-goals-1``
     - as ``cache-fault-1``, with sign-off's goals (``--only design,bench,goals``)
     - goals fails: ``bench_cycles_per_round: 1002.3 (at most 1000)``, and ``die_area_um2`` cannot be judged without a layout
   * - ``thru-1``
     - RTL of record, the bench with the check
     - every run passes (16 of 16 items); ``cycles_per_round`` 950.5, as in ``so-top-14``
   * - ``thru-mut-1``
     - the root cache's node write removed, the bench with the check
     - the workload run fails, every other run passes (15 of 16 items)
   * - ``throughput-fault-1``
     - ``make throughput-fault``, which plants the same fault in a copy of the project
     - passes: the workload run alone fails, on the line below; 5 min 36 s

The failing line of ``thru-mut-1``::

    ERROR at 134574.291 ns in workload: BUSY_CYCLES reads 16037 for 16 rounds,
    1002.3 cycles per round, over the 1000 the decoder must sustain

With the cache's node entries never written, every entry keeps its initial
value, so a find is never answered from the cache and each root is read from
the node port again. Every correction word of every run still matches the
model's, and the bench had no check on cycles, so that fault passed every run.
Sign-off's goal on ``bench_cycles_per_round`` catches it in a complete
sign-off (``cache-fault-goals-1``), but CI's function checks leave goals out,
because the top's die area needs a layout.

The check catches this fault by 2.3 cycles per round. A fault that costs the
workload fewer than 49.5 cycles per round (950.5 on the RTL of record) passes
it. The tile's bench is the same bench, and its mutants are drawn in tile 0
only, whose share of a slower cache was not measured.
