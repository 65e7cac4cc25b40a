Rebuild from the changed RTL
============================

Both levels are rebuilt from the RTL of the throughput rework, the tag widths
and the reset fix, with the tile's new port budgets. The rebuild runs into a
``build/`` of its own, kept between sessions and dated by
``scripts/source_dates.sh``, so that ``make signoff`` goes on from the last
stage whose inputs are unchanged.

Tile
----

``rebuild-tile-1`` (f5c2a30, ``make tile-views FLOW_THREADS=6``) was stopped
in the repair after the tree. The tile's SDC then gave ``scan_en`` the same
65% outside budget as the registered ports, and the tree from that pin to some
7,000 SE pins could not fit in the 320 ps left::

     454* | ... |  -61.801 |   -16087.4 |  -119490.1 |   6388 | u_root_gate/u_cell/SE
     460* | ... |  -66.670 |   -16092.3 |  -120022.3 |   6388 | u_engine/u_growth/find_start\[49\]$_DFFE_PP_/SE

Sign-off holds ``scan_en`` constant in both modes, and the flow times it only
so that the shift paths get hold repair, so the tile keeps 65% of the period
for it (``doc/implementation.rst``, Tile ports). ``rebuild-tile-2`` ran the
same target from synthesis with that change, in 1 h 30 min on 6 threads
beside a CI dry run and a mutant run. The figures are the flow's own, with its
extraction, and sign-off has not run on the result.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tile-final-4`` (RTL of record)
     - ``rebuild-tile-2``
   * - cells at synthesis
     - 46,958
     - 48,190
   * - logic cells routed (no fill or taps)
     - 48,524
     - 49,446
   * - hold buffers after the tree
     - about 2,600
     - 2,282
   * - setup after the tree, worst
     -
     - +29.9 ps
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0 (49.5 min)
   * - final report: setup, hold
     -
     - +36.7 ps, +0.4 ps (``syn_data_q[0]`` from its port)
   * - utilization
     - 56.7%
     - 57%

The final report's hold reading is thin at the input ports, whose minimum
delay is 0. Sign-off's own extraction decides it. The tile's sign-off run, its
views for the top and the top's rebuild come next.

Top
---

``rebuild-top-1`` (``make top-place FLOW_THREADS=8``) synthesized the top on
the routed tile's abstract and placed it: the top's own logic is 44,110 cells
at synthesis (44,219 for the RTL of record), and the core is 73% full with the
tiles. Global placement took 16 minutes.

``rebuild-top-2`` (``make top-cts``) built the tree and repaired after it,
with the boundary hold margin::

    [INFO FLW-0102] boundary hold: 924 endpoints under 25 ps held to 15 ps more
    [INFO FLW-0070] hold round 1: 2855 endpoints under 10 ps (up to 25 ...), 2855 given 6575 buffers, ...
    [INFO FLW-0070] hold round 3: 15 endpoints under 10 ps (up to 25 ...), 15 given 15 buffers, ...; worst hold now 10.0 ps

After the tree the worst setup slack is -17.5 ps on placement's estimate, and
the worst hold +9.8 ps, where the flow of record (``top-route-7``) left
-15.9 ps of hold and seven endpoints without setup room. Global route, the
detailed route, the ECO rounds and sign-off come next.
