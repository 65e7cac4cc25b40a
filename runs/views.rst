Hand-off views
==============

``make views`` writes the hand-off views of the tile of ``tile-final-4`` and of
the top of ``top-eco4-2`` (the ``eco4`` variant), with the parasitics of
``so-tile-6`` and ``so-top-13``. The first tile run (``views-trial-1``) wrote
every view, and the check passed, but the shift-mode SDC had no reference
register on any of its 1,080 port delays, where sign-off's own reading of the
same file names ``u_engine/u_node_maps/mirror_map[126]$_SDFFE_PP0P_/CLK`` on
every one::

    set_input_delay 3500.0000 -clock [get_clocks {shift_clk}] -max -add_delay [get_ports {cfg_distance[0]}]

In a shift-mode session on the tile, ``report_clock_latency`` listed only a
falling edge::

    Clock shift_clk
    fall -> fall
     232.64         network latency u_engine/u_edge_queue/picked_store[410]$_SDFF_PN0_/CLK

The root clock gate is an ASAP7 ICG. Its first falling arc from ``CLK`` to
``GCLK`` carries the condition ``(ENA) + (!ENA * SE)``, and with ``scan_en``
held high OpenSTA passed the falling edge alone, so no register had a rising
clock arrival and ``at_mean_arrival`` fell back to the ideal edge. Read from
copies of the sequential views without that one condition (``make
views-cells``), the same session gives ``rise -> rise`` with a latency of
223.67 ps to 300.15 ps, and the shift SDC names the same register as sign-off
(``views-trial-2``). The functional SDC and the timing models did not change,
because they leave ``scan_en`` free or hold it low.

``views-extract-1`` ran the tile with no sign-off folder
(``VIEWS_TILE_PARASITICS=build/signoff/none``), so the level was extracted in
the views' own session. Its SPEF differs from ``so-tile-6``'s in the date line
alone, and its Liberty views and SDC files are the same bytes as those of
``views-trial-2``. ``views-1`` then ran ``make views`` on the committed scripts
(commit e8e49be) in 8 min 40 s of wall time, with six OpenROAD sessions a
level run one after the other on up to four threads. The tile alone took
3 min 24 s (``views-trial-2``) and the top alone 4 min 35 s.

.. list-table::
   :header-rows: 1

   * - view
     - tile (bytes)
     - top (bytes)
   * - GDS
     - 72,846,478
     - 180,059,418
   * - LEF
     - 85,447
     - 9,991,874
   * - netlist
     - 10,126,133
     - 10,182,968
   * - Liberty, SS / TT / FF
     - 439,905 / 438,664 / 438,311
     - 213,498 / 212,930 / 212,624
   * - SPEF, each corner
     - 79,341,666
     - 107,941,677
   * - SDC, ``func`` / ``shift``
     - 252,598 / 254,223
     - 126,670 / 127,066

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tile's Liberty views against ``tile-views`` on ``tile-final-4``, which the top's sign-off read
     - the same bytes at all three corners
   * - tile's netlist against ``6_final.v``
     - the same bytes
   * - reference register of each mode's SDC against sign-off's effective SDC at SS
     - the same register in both modes of both levels (tile 1,080 delays, top 370 on ``clk`` and 166 on ``pclk``)
   * - parasitic annotation
     - no driver annotated in part at either level; 596 (tile) and 736 (top) drivers without loads have no wire
   * - ``scripts/check_views.py``
     - passes on both folders
   * - ``make views-cases``
     - passes the complete case, fails the empty Liberty view and the missing shift SDC

The top's timing models were not compared with an earlier model, because none
was written before. Its Liberty view has hold arcs alone on ``scan_en``, since
the flow's SDC, from which the models are written, drops that input's setup
check.
