Tile ECO on the routed database
===============================

The first routed tile (``tile-final-3``, signed off in ``so-tile-full2``)
missed two bars, both by a few picoseconds, and its leakage was mostly in SLVT
cells.

* Hold at the fast corner was -2.1 ps on three input-port paths
  (``syn_data[10]`` to ``syn_data_q[10]`` the worst). The flow's last hold
  repair ran on global-route parasitics, and the register stands about 10 ps
  of wire from its input buffer.
* Slew at the fast corner was over 0.32 ns on 20 pins of two high-fanout
  node-map nets, worst 0.342 ns at ``u_engine/u_node_maps/_21586_/A2``. The
  flow repairs slew on its own estimate, which reads these nets short.
* SLVT cells were 11.4% of the logic cells and half of the cells' leakage.

``make tile-eco`` (``flow/tile/eco.tcl``) repairs all three on the routed
database, in the ``eco`` variant, without touching the base run. It reads the
base run's extracted parasitics for each corner, swaps SLVT cells for their
LVT twins where setup keeps 20 ps at the slow corner, repairs slew to 90% of
the limit and hold to 5 ps, legalizes only the new cells, and routes their
nets again.

Run
---

``tile-eco-1`` ran the stage on a copy of ``tile-final-3``'s ``6_final``
(odb, sdc and spef) with four threads, from commit d573cbe. The margins were
given on make's command line at the values that ``flow/tile/config.mk`` now
holds, and the swap count below includes about 7,400 SLVT filler cells, which
the committed script leaves out (the ECO removes and replaces every filler
either way). ``so-eco`` then ran sign-off on the ECO's ``6_final`` from a
copy of ``signoff/qdec_tile.toml`` kept outside the repository, in which
``[files]`` names the ``eco`` variant's ``6_final.odb`` and ``6_final.gds``
and ``name`` is ``qdec_tile-eco``::

    make tile-eco FLOW_THREADS=4
    signoff run build/qdec_tile_eco.toml --only lock,design,slack,electrical,power -j 4 --out build/so-eco

The stage's own log reported::

    [INFO FLW-0063] 20 ps margin: 12994 SLVT cells swapped for LVT
    [INFO FLW-0064] 211 cells back to SLVT, 12783 stay LVT
    [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0066] 12 nets to route again
    [INFO DRT-0199]   Number of violations = 0.

Six cells were legalized, none more than 2.1 um from where the repair put
them. The detailed router ended with no markers and the antenna check found
nothing.

Results
-------

"Before" is the stage's reading of the base database, "after" its reading of
its own extraction. Sign-off's figures come from ``so-tile-full2`` and
``so-eco``. Slack at SS rests on the SRAMs' typical-only views, and all
leakage figures include the SRAMs' stated leakage, so both are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - before (stage)
     - after (stage)
     - ``so-tile-full2``
     - ``so-eco``
   * - setup at SS
     - +24.23 ps
     - +24.23 ps
     - +24.0 ps
     - +24.0 ps
   * - hold at FF
     - -1.87 ps
     - +5.57 ps
     - -2.1 ps
     - +5.5 ps
   * - hold at SS
     - +6.37 ps
     - +22.23 ps
     - +6.0 ps
     - +21.8 ps
   * - hold at TT
     - +3.44 ps
     - +13.90 ps
     - +3.0 ps
     - +13.8 ps
   * - slew misses at FF
     - 20
     - 0
     - 20, worst 0.342 ns
     - 0, worst 0.288 ns
   * - cell leakage at TT
     - 97.4 uW (SLVT 48.7)
     - 56.3 uW (SLVT 3.1)
     -
     -
   * - leakage at TT, SRAMs included
     - 613 uW
     - 572 uW
     - 657 uW
     - 592 uW
   * - power on the workload at TT
     -
     -
     - 12.56 mW
     - 12.14 mW
   * - SLVT share of logic cells
     - 11.4% of 48,563
     - 0.6% of 48,569
     -
     -

The stage's figures are within 0.5 ps of sign-off's at every corner.
``make slvt-share-tile`` gives the same shares on both databases. The SRAMs
leak 515.6 uW at TT, so the tile's total leakage falls by 7% in the stage's
reading and by 10% in sign-off's, whose figure comes with the workload's
activity. The lock, design, slack, electrical and power checks of ``so-eco``
all passed.

The whole stage took 58 minutes on four threads: 48 in the ECO script, of which
41 were detailed routing, then 4 for the final report and 7 for the GDS. The
router's first two passes swept the whole die (16 minutes each) although only
12 nets had lost their wires.

Routed tile of the current RTL
------------------------------

``tile-eco-2`` ran the stage with four threads on a copy of the base run's
``6_final`` from the current RTL, which already met hold and slew (hold +5.25
ps at FF, no slew misses). The stage swapped 4,274 SLVT cells, gave 201 back,
added no buffer and touched no net::

    [INFO FLW-0060] before: slow setup 29.97 ps, hold 24.02 ps, 0 slew misses
    [INFO FLW-0061] before: leakage at typ 88.48 uW in cells (LVT 49.53, SLVT 38.95), 515.60 uW in SRAMs
    [INFO FLW-0062] before: 4363 SLVT cells of 48524 (9.0%), 7.8% of cell area
    [INFO FLW-0060] after Vt swap: slow setup 26.54 ps, hold 24.02 ps, 0 slew misses
    [INFO FLW-0061] after Vt swap: leakage at typ 56.20 uW in cells (LVT 53.05, SLVT 3.15), 515.60 uW in SRAMs
    [INFO FLW-0062] after Vt swap: 290 SLVT cells of 48524 (0.6%), 0.5% of cell area

The detailed router still swept the die twice and took 27 minutes, so the
script now skips it when no net has lost its wires. The run was stopped in its
closing extraction, after ``6_1_fill.odb`` was written, and the final report
and GDS were then made by hand with the stage's own make command. Sign-off on
that database (``so-eco-main``, lock, slack and electrical only) passed.

``tile-eco-3`` ran the changed script on another copy of the same base with two
threads. It took 7 minutes to ``6_1_fill.odb`` and read the same slack and
leakage on its own extraction as after the swap, and the antenna and routed
checks passed without the router::

    [INFO FLW-0060] after: slow setup 26.54 ps, hold 24.02 ps, 0 slew misses
    [INFO FLW-0060] after: fast setup 232.90 ps, hold 5.25 ps, 0 slew misses
    [INFO FLW-0068] ECO took 7 minutes

The whole ``make tile-eco`` of that run, final report and GDS included, ended
without an error in 15 minutes.

Sign-off's figures on ``tile-eco-2``'s database:

.. list-table::
   :header-rows: 1

   * - figure
     - ``so-eco-main``
   * - setup at SS, TT, FF
     - +26.3, +189.6, +268.1 ps
   * - hold at SS, TT, FF
     - +23.4, +13.8, +5.0 ps
   * - worst slew at SS, TT, FF
     - 0.283, 0.249, 0.261 ns, against 0.32

The final report of the ``eco`` variant gives 572 uW of leakage at TT, 515.6 uW
of it in the SRAMs. ``make slvt-share-tile`` gives 0.6% of 48,524 logic cells.

Not run: ``drc``, ``lvs`` and the remaining sign-off checks on either ECO'd
database, and ``power`` on the second.
