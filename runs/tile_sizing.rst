Tile sizing and the first placements
====================================

``tile-synth-1`` synthesized the tile at both widths from one RTL snapshot.

.. list-table::
   :header-rows: 1

   * -
     - LANES = 8
     - LANES = 16
   * - cells, macros included
     - 48,865
     - 66,961
   * - flip-flops
     - 7,618
     - 10,466
   * - standard-cell area
     - 6,028 um2
     - 8,265 um2
   * - SLVT share
     - 19.4%
     - 15.0%

LANES = 8 is the nearer to the specification's 24,000 cells, so it stays. Both
are far from that estimate. The edge queue (17,188 cells) and the node maps
(14,331) were 64% of the tile, because both are flip-flop arrays. At 52% the
content needed a core of about 19,200 um2, and the plan's 125 x 118 um die
gave 68%, so ``tile-place-1`` used a 145.152 x 136.62 um die and placed at
49.9%::

    detailed place report_worst_slack
    worst slack max 86.92
    core_clk period_min = 913.08 fmax = 1095.19

The worst paths ran from the peel state through the node-port grant into the
write-enable decode of the 1,024-bit maps. A scratch global route of the
placed tile showed no overflow (M2 36%, M3 34%, M4 14%).

The cluster engine was then reworked (see ``throughput.rst``), which shrank
the queue to 64 step records. A trial of the CI flow on that RTL failed the
floorplan check::

    FAIL utilization 48.2% is outside 52 +- 3

We shrank the die to 140.832 x 133.38 um, keeping the width on the 0.432 um
grid that sites and M5 tracks share. ``tile-place-2`` then placed at 50.9%,
which the scan flops will raise by about 3 points::

    Design area 9268 um^2 51% utilization.
    worst slack max 53.19
    core_clk period_min = 946.81 fmax = 1056.18

Not run: clock tree, hold repair (134 endpoints fail hold before it), scan,
routing and the power-grid analysis.
