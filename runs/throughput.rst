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
