Runs
====

Every flow and bench run that decided something, in order within each group:
bench and RTL runs first, then the tile's flow, then the top's. Slack figures
are at the SS corner and rest on the SRAMs' typical-only views, so they are
estimates. Up to placement the clocks are ideal and the wires estimated from
placement, and hold is the worst hold slack before hold repair. From the clock
tree on, clocks are propagated and hold is the worst after repair.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - ``bench-workload-1``
     - 7f3cfb4
     - RTL bench, workload run
     -
     -
     -
     -
     -
     - 4,070 cycles per round; flush did not finish
   * - ``bench-2``
     - 221cac5
     - RTL bench, all ten runs pass
     -
     -
     -
     -
     -
     - 2,112.4 cycles per round
   * - ``so-top-3``, ``so-tile-3``
     - 0a6228b
     - RTL bench at both levels, all ten runs pass
     -
     -
     -
     -
     -
     - 1,919.9 cycles per round at one round every 1,000 cycles; runs 34 s (top) and 41 s (tile) together
   * - ``mut-top``, ``mut-tile``
     - 0a6228b
     - mutants, stopped before the draw
     -
     -
     -
     -
     -
     - with no mutant on, 8 of 10 runs fail on the RTL as Yosys reads it
   * - ``cov-top``, ``cov-tile``
     - 27ea8e2
     - coverage at both levels, pass
     -
     -
     -
     -
     -
     - top 99.3% of lines and 98.5% of branches, tile 99.4% and 98.5%
   * - ``so-top-4``
     - c3ab9f4
     - RTL bench, all ten runs pass with the monitor clear
     -
     -
     -
     -
     -
     - runs 34 s together
   * - ``bench-3``
     - 0d67415
     - RTL bench, workload run with per-command counters
     -
     -
     -
     -
     -
     - 2,112.4 cycles per round
   * - ``bench-4``
     - c04b57c
     - RTL bench, all ten runs pass at both levels
     -
     -
     -
     -
     -
     - 1,437.3 cycles per round
   * - ``bench-5``
     - a66d889
     - RTL bench, all ten runs pass at both levels
     -
     -
     -
     -
     -
     - 1,356.1 cycles per round
   * - ``bench-6``
     - abfe235
     - RTL bench, all ten runs pass at both levels, crossbar stamps taken per source
     -
     -
     -
     -
     -
     - 1,356.1 cycles per round
   * - ``bench-8``
     - not kept
     - RTL bench, workload with a 16-entry pick list, counted
     -
     -
     -
     -
     -
     - 1,539.3 cycles per round; tile 48,048 cells at synthesis
   * - ``bench-10``, ``bench-11``
     - not kept
     - RTL bench at both levels with the root cache kept into the join
     -
     -
     -
     -
     -
     - 1,344.4 cycles per round (back to back), 1,256.8 (paced); tile 47,670 cells
   * - ``so-top-main``
     - aa8bcec
     - RTL bench at the top, all ten runs pass, paced workload
     -
     -
     -
     -
     -
     - 1,259.1 cycles per round; every tile's latency 7 and 7
   * - ``four-state-3``
     - 8351732
     - four-state reset run on the Yosys reading, tile passes, top fails
     -
     -
     -
     -
     -
     - with a 16-cycle core reset the top's ``det_ready`` is unknown from 29 ns and ``cor_valid`` and ``cor_last`` from 35 ns to the end, and with 48 cycles nothing is. 70 s, 128 s on a busy machine (``runs/four_state.rst``)
   * - ``four-state-bad-2``
     - 8351732
     - four-state run of the tile without the reset of ``cfg_rsp_valid``, fails as it must
     -
     -
     -
     -
     -
     - ``cfg_rsp_valid`` unknown at 17 ns
   * - ``four-state-rtl-3``
     - not kept
     - four-state run of the RTL rewritten for Icarus, both levels pass
     -
     -
     -
     -
     -
     - 16-cycle core reset
   * - ``tile-synth-1``
     - 761e28a
     - synthesis, LANES 8 and 16
     -
     -
     -
     -
     -
     - 48,865 cells (LANES 8), 66,961 (LANES 16)
   * - ``tile-place-1``
     - 761e28a
     - global and detailed placement
     - +86.9
     - 0
     - +4.3 ps
     - 0 (scratch global route)
     - not run
     - 145.152 x 136.62 um die, 49.9% utilization
   * - ``tile-place-2``
     - a769860
     - global and detailed placement
     - +53.2
     - 0
     - 134 endpoints before repair
     - not run
     - not run
     - 140.832 x 133.38 um die, 50.9% utilization, 46,455 cells at synthesis
   * - ``tile-synth-2``
     - a66d889
     - synthesis, LANES 8
     -
     -
     -
     -
     -
     - 47,169 cells
   * - ``tile-place-3``
     - e18964f
     - placement with scan flops and two chains
     - +64.5
     - 0
     - -6.4 ps before repair
     - not run
     - not run
     - 9,813 um2, 53.9% utilization, 6,996 scan flops
   * - ``tile-cts-1``
     - e18964f, first clock hooks
     - clock tree, repair
     - +20.6
     - 0
     - +13.7 ps
     -
     -
     - 10,048 um2, 2,869 hold buffers
   * - ``tile-grt-1``
     - e18964f, first clock hooks
     - global route, repair
     - +21.2
     - 0
     - +12.2 ps
     - 0
     -
     - 10,283 um2
   * - ``tile-route-1``
     - e18964f, first clock hooks
     - detailed route, stopped in its second pass
     -
     -
     -
     -
     - 15,589 markers after the first pass
     -
   * - ``tile-cts-2``
     - bf8f61e
     - clock tree, repair
     - +20.2
     - 0
     - +13.0 ps
     -
     -
     - 10,045 um2 before repair, 2,436 hold buffers
   * - ``tile-grt-2``
     - bf8f61e
     - global route, repair
     - +19.5
     - 0
     - +9.8 ps
     - 0
     -
     - 10,238 um2
   * - ``tile-route-2``
     - bf8f61e
     - detailed route, stopped in its third pass for the new RTL
     -
     -
     -
     -
     - 12,859 markers after the first pass, 1,385 after the second
     -
   * - ``tile-place-4``
     - 6a6245b
     - synthesis, floorplan, placement with scan, RTL with four remote requests
     - +40.1
     - 0
     - -6.1 ps before repair
     - not run
     - not run
     - 9,888 um2, 54.3% utilization, 7,078 scan flops
   * - ``tile-cts-3``
     - 6a6245b
     - clock tree, repair
     - +10.4
     - 0
     - +14.9 ps
     -
     -
     - 10,125 um2 before repair, 2,395 hold buffers
   * - ``tile-grt-3``
     - 6a6245b
     - global route, repair
     - +10.7
     - 0
     - +12.0 ps
     - 0
     -
     - 209 more hold buffers
   * - ``tile-route-3``
     - 6a6245b
     - detailed route, fill
     -
     -
     -
     -
     - 0 router markers after five passes
     - 277,695 um of wire, 506,929 vias
   * - ``tile-final-3``
     - 6a6245b
     - final report on extracted parasitics, 6_final.odb and 6_final.gds
     - +25.7
     - 0
     - -2.9 ps at the fast corner (flow's report)
     - 0
     - 0 router markers; deck not run
     - 10,316 um2, 57% of the core, 48,408 cells, 11.5% SLVT
   * - ``tile-eco-1``, ``so-eco``
     - d573cbe
     - ECO on ``tile-final-3``: Vt swap, slew and hold repair, incremental route, fill, final report and GDS (``tile_eco.rst``)
     - +24.2
     - 0
     - +5.6 ps at the fast corner (+5.5 in sign-off)
     - 0
     - 0 router markers; deck not run
     - 10,318 um2, 57% of the core, 48,569 cells, 0.6% SLVT; 0 slew misses
   * - ``tile-eco-2``, ``so-eco-main``
     - 473fd70
     - ECO on the current RTL's routed tile: Vt swap only, final report and GDS (``tile_eco.rst``)
     - +26.3 (sign-off)
     - 0
     - +5.0 ps at the fast corner (sign-off)
     - 0
     - deck not run
     - 48,524 cells, 0.6% SLVT (9.0% before); 0 slew misses
   * - ``top-synth-1``
     - 761e28a
     - synthesis, tiles as macros
     -
     -
     -
     -
     -
     - 38,809 cells of the top's own logic
   * - ``top-place-1``
     - 136a5bd
     - global placement, stopped in the scan stitch
     -
     -
     -
     -
     -
     - 9,743 scan flip-flops swapped in
   * - ``top-place-3``
     - 136a5bd
     - detailed placement, scan stitched
     - +21.7 (``func``)
     - 0
     -
     -
     - not run
     - 663.12 x 331.56 um die, 40,175 cells placed, about 6,600 um2 of the top's own
   * - ``top-cts-1``
     - 136a5bd
     - clock tree, stopped in hold repair (RSZ-0060)
     -
     -
     - -77.4 ps after 11,173 buffers
     -
     -
     -
   * - ``top-cts-2``
     - 9d5f5f8
     - clock tree with balance, timing repair
     - -14.9 (``func``, propagated)
     - -120.6
     - +9.9 ps, 10,674 buffers
     -
     -
     -
   * - ``top-synth-2``
     - f5bc708
     - synthesis, four-request crossbar
     -
     -
     -
     -
     -
     - 44,219 cells of the top's own logic
   * - ``top-place-4``
     - f5bc708
     - detailed placement, scan stitched
     - -19.9 (``func``)
     - -19.9
     -
     -
     - not run
     - 10,839 scan flip-flops, about 7,400 um2 of the top's own
   * - ``top-cts-4``
     - a695f21
     - clock tree with balance, port skew and timing repair
     - -14.5 (``func``, propagated)
     - -157.6
     - +9.7 ps, 8,823 buffers
     -
     -
     -
   * - ``bench-tile-y1``, ``bench-top-y1``
     - ad21527
     - RTL bench at both levels, all ten runs pass
     -
     -
     -
     -
     -
     - 1,259.1 cycles per round, as before the fix
   * - ``mut-tile-y1``
     - ad21527
     - tile mutants, no-mutant baseline passes on the Yosys reading
     -
     -
     -
     -
     -
     - 23 of 30 caught over all modules, 16 of 20 in control logic
   * - ``mut-top-y1``
     - ad21527
     - top mutants, no-mutant baseline passes on the Yosys reading
     -
     -
     -
     -
     -
     - draw not finished at the time of writing
   * - ``so-top-5``
     - 8601a8b
     - RTL bench at the top, all ten runs pass with the directed clusters
     -
     -
     -
     -
     -
     - 1,259.1 cycles per round; runs 33.5 s together
   * - ``mut-tile-2``
     - 8601a8b
     - tile bench, coverage and mutants
     -
     -
     -
     -
     -
     - 27 of 30 caught over all modules, 16 of 20 in control logic; ten runs 31.9 s together; 35 min
   * - ``mut-top-2``
     - 8601a8b
     - top bench, coverage and mutants
     -
     -
     -
     -
     -
     - 25 of 30 caught over all modules, a miss, and 17 of 20 in control logic; ten runs 27.7 s together; 53 min
   * - ``power-1r``
     - 0e5ff28
     - power script with the slew bound on the netlists and activity of ``power-1`` (RTL of 0d67415)
     -
     -
     -
     -
     -
     - load 89.352 mW, idle 3.848 mW, ratio 0.043 (``power-1``: 7.263 mW, 0.530); without the bound the clock check fails (``power-1-nobound``)
   * - ``power-2``
     - 0e5ff28
     - synthesized netlists of both levels (RTL of 516f1d5), workload and idle runs pass at gate level, TT
     -
     -
     -
     -
     -
     - load 100.997 mW, idle 1.581 mW, ratio 0.0157, an estimate; idle leakage 1.02 mW SLVT and 0.47 mW LVT
   * - ``power-2-lvt``
     - 0e5ff28
     - ``power-2`` with every SLVT master swapped to LVT, timing not checked
     -
     -
     -
     -
     -
     - load 100.100 mW, idle 0.659 mW, ratio 0.0066, an estimate
   * - ``tile-final-4``
     - 516f1d5
     - tile from synthesis to 6_final.gds on the frozen RTL, slew repaired to 80% of the limit
     - +30.8 (flow report)
     - 0
     - met (flow report)
     - 0
     - 0 router markers
     - 10,310 um2, 56.7% of the core, 48,524 logic cells, 9.0% SLVT
   * - ``so-tile-5``
     - 0f6dd92
     - complete tile sign-off, both modes, every corner, recorded in ``signoff.csv``
     - +29.6
     - 0
     - +5.5 ps over all corners
     - 0
     - drc passes
     - 26 checks pass, ``rtl`` fails on its random runs; mutants 27 of 30 and 16 of 20; power 12.21 mW
   * - ``scan-tile-5``
     - 0f6dd92
     - scan shift through both chains of the routed tile netlist (``so-tile-5``)
     - 
     - 
     - 
     - 
     - 
     - 2 chains pass
   * - ``rtl-random-2``
     - 9db2e99
     - RTL and routed tile of ``tile-final-4`` side by side from reset, 64 random runs of 20,000 cycles
     -
     -
     -
     -
     -
     - no difference on any output; stands in for the random runs of ``rtl`` (``runs/rtl_random.rst``)
   * - ``so-tile-rtl-2``
     - b088cf6
     - sign-off's ``rtl`` check alone on the routed tile of ``tile-final-4``, with the row as a tool fault
     -
     -
     -
     -
     -
     - open: the same 7 differences in ``carry_slot``, 9 points on random cycles
   * - ``rtl-random-bad-1``
     - 9db2e99
     - the same with the output buffer of ``xrq_valid`` turned into an inverter, fails as it must
     -
     -
     -
     -
     -
     - 1,984 differences in 2,000 cycles
   * - ``rtl-random-herald-1``
     - 9afdc2e
     - herald ingest of the top's synthesized netlist beside its RTL, 16 random runs of 20,000 cycles
     -
     -
     -
     -
     -
     - no difference, 3,553 pops; the read pointer's copy follows the pointer (``runs/rtl_random.rst``)
   * - ``rtl-random-herald-bad-1``
     - 9afdc2e
     - the same with the buffer behind the pointer's copy turned into an inverter, fails as it must
     -
     -
     -
     -
     -
     - 4 of 4 runs differ
   * - ``rtl-random-top-1``
     - 1e40c7d
     - RTL and routed top of ``so-top-6full`` with the routed tile, 3 random runs of 20,000 cycles
     -
     -
     -
     -
     -
     - fail: no difference, but ``cor_data`` unknown in the RTL in every cycle
   * - ``rtl-random-top-2``
     - 026af3b
     - the same with ``cor_data`` compared only with ``cor_valid``
     -
     -
     -
     -
     -
     - no difference; stands in for the top's ``rtl`` registers with the tool row; 27 min 36 s
   * - ``rtl-random-top-bad-1``
     - 026af3b
     - the same with the output buffer of ``her_ready`` turned into an inverter, fails as it must
     -
     -
     -
     -
     -
     - 1,936 differences in 2,000 cycles
   * - ``top-place-5``
     - 516f1d5
     - top placement on the frozen RTL with the placed tile's views
     - 
     - 
     - 
     - 
     - not run
     - 60,271 cells placed; the flow report reads the placed tile view's port setup times and is not a figure
   * - ``top-route-5``
     - 7dfa5d7
     - tree with a 30 ps hold margin, stopped in the repair after global route
     - -63.3 (global route)
     - 
     - -81.1 ps after 410 rounds, 16,068 hold buffers after the tree
     - 0
     - 
     - 2,182 hold misses at global route
   * - ``top-route-6``
     - 7dfa5d7
     - route of the tree of ``top-route-5`` without repair after global route, final report and GDS with the tiles' GDS
     - -47.2 (flow report, extracted)
     - -967
     - -94.0 ps, TNS -29.5 ns
     - 0
     - 0 router markers; deck not run
     - 79,690 instances with the eight tiles
   * - ``so-top-6full``
     - 30271a0
     - complete sign-off run on ``top-route-6`` (drc at low priority, see ``top_route.rst``)
     - -47.2
     - -980
     - -101.8 ps at FF
     -
     - lvs: 3 shorts between top wires and the tiles' own
     - structure, crossings, equiv (fixed in the configuration), macros, clocks and rtl fail too
   * - ``cts-exp x0`` to ``x6``
     - be9af16
     - tree on the placement of ``top-place-5``, balance, no repair
     - -199.5 to -222.9
     -
     - -106.0 to -134.7 ps before repair
     -
     -
     - 840 to 2,355 hold misses before repair; the tile's buffer list kept
   * - ``top-route-7`` (tree, stopped)
     - be9af16
     - tree with the stock hold repair, stopped after 10,730 rounds
     - 0
     -
     - -106.6 ps, TNS -10.2 ns
     -
     -
     - 10,620 hold buffers with no gain; replaced by buffers at the loads
   * - ``hold-fix-test``
     - be9af16
     - buffers at the loads on the tree of ``x1``
     - -208.5 (before setup repair)
     - -4,149
     - -15.9 ps, 3 endpoints
     -
     -
     - 5,401 buffers for 2,559 endpoints under 10 ps
   * - ``top-route-7``
     - be9af16
     - tree, global route with the bounded repair
     - -15.4 (global route)
     -
     - -27.0 ps, TNS -54 ps
     - 0
     -
     - 5,516 hold buffers after the tree, 732 after global route; 40 clock pins buffered
   * - ``top-route-7``, ``so-top-7``
     - be9af16
     - routed (7,457 s on ten threads), final report, GDS with the tiles' GDS; sign-off of every layout and timing check but the deck
     - -25.8 (sign-off)
     - -34.6
     - -50.1 ps at FF, 944 endpoints, TNS -13.7 ns
     - 0
     - 0 router markers; lvs passes; deck not run
     - 24 slew pins over the limit; 8 clock pins over 60 ps at TT
   * - ``flat-7``
     - be9af16
     - flat timing on ``so-top-7`` and ``so-tile-5``
     - -33.4
     - -42.1
     -
     -
     -
     - hold -96.8 ps at FF (TNS -74.8 ns); five tiles' port registers 51.6 to 61.2 ps from the mean, a miss
   * - ``scan-top-7``
     - be9af16
     - scan shift on the routed top with the routed tile
     -
     -
     -
     -
     -
     - 9 chains, 67,463 scan flops, passes
   * - ``top-eco-1``
     - be9af16
     - ECO on ``top-route-7``, stopped before its route
     -
     -
     - -100.9 ps on the flow's extraction before repair
     -
     -
     - repairs re-estimated parasitics; fixed in the stage
   * - ``so-tile-rtl6``, ``so-top-rtl6``
     - 38c97d0
     - sign-off ``rtl`` check alone under signoff 1.6d
     -
     -
     -
     -
     -
     - top passes (the ``tool:`` row removed); tile: 7 differences in ``carry_slot`` as before
   * - ``ann-A``, ``ann-B``, ``ann-M``
     - 38c97d0
     - flat readings of ``so-top-7`` and ``so-tile-5`` parasitics, annotation only
     -
     -
     -
     -
     -
     - two files with ``/``: 2,105 drivers unannotated, 3,120 partly; top's with ``|``: worse; joined file: none on a net with loads
   * - ``flat-8``
     - c57b06a
     - flat timing on the joined SPEF of ``so-top-7`` and ``so-tile-5``
     - -26.5
     - -35.2
     - -51.2 ps at FF, TNS -19.8 ns
     -
     -
     - port skew passes, worst tile 42.6 ps at SS
   * - ``so-tile-6``
     - 38c97d0
     - complete tile sign-off, both modes, every corner, ``--record``
     - +29.6 (sign-off)
     - 0
     - +5.5 ps over all corners
     -
     - deck passes
     - SIGNOFF OPEN: 26 pass, ``rtl`` open on its ``tool:`` row; mutants 27 of 30 and 16 of 20
   * - ``so-top-8``
     - 38c97d0
     - complete top sign-off on ``top-route-7``, both modes, every corner, ``--record`` (8,019 s)
     - -25.8 (sign-off)
     - -34.6
     - -50.1 ps at FF, 944 endpoints
     - 0
     - deck: no marker in 456 of 2,278 windows
     - 22 pass; ir 1.17%, power 112.9 mW (estimate); fails only on the stale ``qdec:drc`` and ``qdec:record`` rows
   * - ``power-3``, ``power-3-esc``
     - d7901e3
     - idle-to-load power on the routed netlists
     -
     -
     -
     -
     -
     - bench passes on both netlists; fails reading the activity file (STA-0169), names with plain slashes, escaped too
   * - ``top-eco-2``, ``top-eco-3``
     - 4b13532
     - ECO on ``top-route-7``, stopped after repair
     - -23.7 (before routing)
     -
     - +3.6 ps before routing
     -
     -
     - first readings of sign-off's SPEF: '/' lost 1,000-odd names; with its divider, equal to ``so-top-7``
   * - ``top-eco-4``
     - 4b13532
     - ECO on ``top-route-7`` with clock-gate skew, killed in detailed route (memory)
     - +6.5 (before routing)
     -
     - +3.6 ps before routing
     -
     -
     - 2,878 hold buffers, 29 clock pins and 2 gate delays; 4,165 nets to route again; out of memory beside two sign-off runs
   * - ``top-eco-5``
     - 4b13532
     - the same ECO again, stopped in detailed route (DRT-1231) at the start of its third pass, after about two hours
     - +6.5 (before routing)
     -
     - +3.6 ps before routing
     -
     - 694 router markers after the second pass
     - SE pin of ``u_front/u_syndrome_dist/word_row[1]`` without access point; the stage now retries with that net's wires taken off
   * - ``top-eco-6``
     - e63f0a4
     - the ECO with the route retry, eight threads; the same stop, then a second route from its first pass, stopped with the session
     - +6.5 (before routing)
     -
     - +3.6 ps before routing
     -
     - 694 router markers after the second pass, as in ``top-eco-5``
     - the retry took the wires off ``net13702`` and restarted the whole route
   * - ``power-4``
     - ab73287
     - idle-to-load power on the routed netlists of ``tile-final-4`` and ``top-route-7``, names renamed for the activity reader
     -
     -
     -
     -
     -
     - ratio 0.0138 (load 160.6 mW, idle 2.22 mW at TT, an estimate without wire parasitics); every pin annotated
   * - ``top-eco-7``
     - 57cd2eb
     - ECO on ``top-route-7`` with the tie cells split, 12 threads; route stopped (DRT-1231) in its third pass
     - +6.5 (before routing)
     -
     - +3.6 ps before routing
     -
     - 679 router markers after the second pass
     - 32 tie cells placed, 4 removed; SE pin of ``g_spine[4].u_config_pipe/out_data[42]``
   * - ``top-eco-8``
     - ab73287
     - route alone from ``6_0_eco_grt``, the 363 nets on SE pins routed anew; stopped in its third pass
     -
     -
     -
     -
     - 8,402 markers after the first pass
     - SI pins of ``g_spine[5].u_station/config_rsp_data[4]`` and ``u_sequencer/tile_odd[16]``
   * - ``top-eco-9``, ``so-top-9t``, ``so-top-9l``
     - 0f52464
     - ECO route from ``6_0_eco_grt`` with every net on an SE or SI pin routed anew (68 min, 12 threads), fill, GDS; sign-off of the timing checks and of the logic and layout checks but the deck
     - -12.2 (sign-off)
     - -29.3
     - -29.5 ps at FF, 28 endpoints
     - 0
     - 0 router markers; routing and lvs pass; deck not run
     - 1 slew pin (321.9 ps); 5 clock pins over 60 ps at TT, worst 86.5 ps; port skew passes; equiv, rtl, gatesim 20/20, ir 1.17% pass
   * - ``flat-9``
     - 60072c4
     - flat timing on the joined SPEF of ``so-top-9t`` and ``so-tile-6``
     - -12.2
     - -29.3
     - -29.5 ps at FF, TNS -835.3 ps
     -
     -
     - port skew passes, worst tile 41.4 ps at SS
   * - ``top-eco2-1``
     - 60072c4
     - second ECO round on ``top-eco-9``; route killed out of memory in its second pass
     - -2.0 (before routing)
     -
     - -8.1 ps before routing, 2 endpoints
     -
     - 516 router markers after the first pass
     - 5 clock pins buffered, 7 cells resized, 194 hold buffers
   * - ``so-tile-rtl7``
     - 78da92d
     - the tile's rtl check alone again, under signoff 1.6d
     -
     -
     -
     -
     -
     - the same 7 differences in ``u_engine.u_peel.carry_slot`` from cycle 0; the tool row stays
   * - ``top-eco2-2``, ``so-top-10``
     - 78da92d
     - second ECO round on ``top-eco-9`` with useful skew at ``block_index`` and hold buffers keeping 10 ps of setup slack; route (49 min, 12 threads), fill, GDS; complete sign-off run
     - +5.6 (sign-off)
     - 0
     - -14.8 ps at FF, 3 endpoints (``u_activity/wake_count[27]``)
     - 0
     - 0 router markers
     - 1 slew pin (321.9 ps); clock slew and port skew pass
   * - ``top-eco3-1``
     - 315b80b
     - third ECO round on ``top-eco2-2`` with slew by driver swap and more hold margin behind new clock buffers; route (50 min, 12 threads), fill, GDS
     - +5.6 (before routing)
     -
     - +1.8 ps before routing
     - 0
     - 0 router markers
     - 1 inverter swapped (INVx2 to INVx3), 11 hold buffers, 20 nets routed again
   * - ``so-top-11``
     - 315b80b
     - complete sign-off run on ``top-eco3-1`` beside other runs; ended when the disk filled
     - +5.6 (sign-off)
     - 0
     - +3.2 ps at FF
     - 0
     - deck stopped (no space left), no verdict
     - every other check run passes; mutants' compile stopped on the full disk
   * - ``flat-11``
     - 315b80b
     - flat timing on ``so-top-11`` and ``so-tile-6``
     - +5.6
     - 0
     - -8.0 ps at FF, TNS -257.1 ps
     -
     -
     - port skew passes, worst tile 41.2 ps at SS; hold misses on input-port and tile-to-station paths
   * - ``power-5``, ``power-6``
     - 78da92d, 315b80b
     - idle-to-load power on the ECO'd netlists
     -
     -
     -
     -
     -
     - no figure: stopped, killed out of memory, stopped (``power_ratio.rst``)
   * - ``so-top-12``
     - 315b80b
     - complete sign-off run on ``top-eco3-1``, alone but for ``power-6``; SIGNOFF OPEN qdec
     - +5.6 (sign-off)
     - 0
     - +3.2 ps at FF
     - 0
     - deck passes; routing and lvs pass
     - 26 checks pass; open: mutants 25 of 30, levels, throughput goal
   * - ``power-7``
     - 7eb14e0
     - idle-to-load power on ``top-eco3-1``'s and ``tile-final-4``'s netlists
     -
     -
     -
     -
     -
     - ratio 0.0142 (load 160.666 mW, idle 2.278 mW at TT), passes; an estimate without wire parasitics
   * - ``flat-12``
     - 7eb14e0
     - flat timing's fast session on ``so-top-12`` and ``so-tile-6``, with its hold list
     - +195.9 (FF)
     - 0
     - -8.0 ps at FF, TNS -257.1 ps
     -
     -
     - 1,496 endpoints under 10 ps listed, 639 under 5 ps, none inside a tile
   * - ``top-eco4-1``
     - d12f871
     - fourth ECO round on ``top-eco3-1`` with flat timing's hold list; route (8 threads), fill, GDS
     - +5.6 (before routing)
     -
     - +3.2 ps before routing
     - 0
     - 161 router markers after 64 passes (M2 shorts and spacing at the new buffers)
     - 693 hold buffers; one DRT-1231 stop and retry; not used
   * - ``top-eco4-2``
     - 5cf8f51
     - the same round with a site of padding beside each new cell; route (39 min, 10 threads), fill, GDS
     - +5.6 (before routing)
     -
     - +3.2 ps before routing
     - 0
     - 0 router markers
     - 693 hold buffers, 1,331 nets routed again
   * - ``flat-13``
     - 5cf8f51
     - flat timing on ``so-top-13`` and ``so-tile-6``
     - +5.5
     - 0
     - -2.3 ps at FF, TNS -2.3 ps, one endpoint
     -
     -
     - port skew passes, worst tile 40.9 ps at SS, 30.4 ps at FF; 7 endpoints under 5 ps (639 on the third round)
   * - ``scan-top-13``
     - 5cf8f51
     - scan shift on ``so-top-13``'s netlist (fourth ECO round) with ``so-tile-6``'s
     -
     -
     -
     -
     -
     - 9 chains, 67,463 scan flops, passes
   * - ``slvt-top-13``
     - 5cf8f51
     - SLVT share on ``top-eco4-2`` with ``tile-final-4``
     -
     -
     -
     -
     -
     - 9.5% of the die (top's own 12.6%), passes; top utilization 73.7%
   * - ``so-top-13``
     - 5cf8f51
     - complete sign-off run on ``top-eco4-2`` (85 min, -j 12); SIGNOFF OPEN qdec
     - +5.5 (sign-off)
     - 0
     - +2.8 ps at FF
     - 0
     - deck passes; routing and lvs pass
     - 26 checks pass; open: mutants 25 of 30, levels, throughput goal
   * - ``views-trial-1``
     - 5580113 (before)
     - tile views on the platform's libraries
     -
     -
     -
     -
     -
     - every view written and the folder check passes, but the shift SDC's 1,080 port delays name no reference register (``runs/views.rst``)
   * - ``views-trial-2``
     - 5580113 (before)
     - tile views with the clock gates' views copied without the scan-enable condition (``views-cells``)
     -
     -
     -
     -
     -
     - shift SDC names sign-off's register; Liberty identical to ``make tile-views``; 3 min 24 s
   * - ``views-extract-1``
     - 5580113
     - tile views without a sign-off folder
     -
     -
     -
     -
     -
     - extracted SPEF equal to ``so-tile-6``'s but its date line
   * - ``views-1``
     - e8e49be
     - ``make views`` on ``tile-final-4`` and ``top-eco4-2`` with ``so-tile-6`` and ``so-top-13`` parasitics
     -
     -
     -
     -
     -
     - 22 views, the folder check passes at both levels, 8 min 40 s on 4 threads
   * - ``pins-1``
     - 5580113
     - ``make pin-order`` on the same databases
     -
     -
     -
     -
     -
     - pins by edge (west 122, north 83, east 67), tile placement, straps on M6 to M9
   * - ``port-budgets-1``
     - 341710a
     - ``make port-budgets FLAT_TILE_OUT=build/so-tile-6 FLAT_TOP_OUT=build/so-top-13``
     -
     -
     -
     -
     -
     - each tile port group's side at SS: tile up to 265 ps on registered inputs, 243 ps on outputs, 414 ps on ``cor_ready``; top up to 400 ps (``seq_odd``); the tile's SDC then gives the outside 65% (``doc/implementation.rst``, Tile ports)
   * - ``ci-gp-1``
     - 230932f (working tree)
     - CI's flow steps alone: the tile through global placement, its floorplan and scan check, the abstract from that stage, the top's synthesis and both early runs (``make floorplan-check early FLOW_THREADS=4``)
     -
     -
     -
     -
     -
     - all pass, 13 min on a machine shared with four other runs
   * - ``boundary-1``
     - 247cfa5
     - ``boundary_ends`` of ``flow/top/hold_fix.tcl`` on ``top-eco4-2`` with ``so-top-13``'s FF extraction (a scratch session)
     -
     -
     -
     -
     -
     - 775 boundary endpoints under 20 ps of 10,038 endpoints under 20 ps at FF; 3 under 5 ps; 13 s
   * - ``four-state-9``
     - 770aed1
     - four-state run with the new reset cases on the RTL before the fix
     -
     -
     -
     -
     -
     - tile passes; top fails: 6,021 unknown samples with both resets together, 6,261 with the core reset first, no transfer completes in the sweep
   * - ``four-state-5``
     - not kept
     - first fix, with the old APB slave
     -
     -
     -
     -
     -
     - the sweep fails from 4,724 ns: a transfer dropped by the master runs with an unknown address
   * - ``four-state-6``
     - 5a8e387
     - first fix (flag held through the quiet time), both levels
     -
     -
     -
     -
     -
     - pass
   * - ``bench-reset-1``
     - 5a8e387
     - RTL bench at the top on the first fix
     -
     -
     -
     -
     -
     - ``resets`` fails: the first access after both resets ends with ``apb_pslverr``
   * - ``bench-reset-2``
     - 1bd8920
     - RTL bench at the top on the final fix
     -
     -
     -
     -
     -
     - all 14 items pass; 1,259.1 cycles per round, latency 7 on every tile
   * - ``bench-tile-reset-1``
     - 1bd8920
     - RTL bench of the tile
     -
     -
     -
     -
     -
     - all 13 items pass
   * - ``four-state-8``
     - 038afbb
     - ``make four-state``, every reset order and the sweep
     -
     -
     -
     -
     -
     - pass at both levels; 195 transfers with a reset; 2 min 45 s
   * - ``four-state-bad-3``
     - 038afbb
     - ``make four-state-bad``
     -
     -
     -
     -
     -
     - fails as it must: ``cfg_rsp_valid`` unknown at 17 ns
   * - ``power-8``
     - ed03f61
     - idle-to-load power on ``power-7``'s activity with ``so-top-12``'s and ``so-tile-6``'s TT parasitics joined
     -
     -
     -
     -
     -
     - ratio 0.0152 (load 170.393 mW, idle 2.592 mW at TT), passes; every driver of a loaded net with parasitics
   * - ``power-9``
     - 38c742d
     - ``power-8`` with propagated clocks
     -
     -
     -
     -
     -
     - ratio 0.0156 (load 170.613 mW, idle 2.655 mW at TT), passes; the tiles' clock trees 72.1 mW under load, none at idle
   * - ``top-trial-1``
     - 247cfa5
     - tree and global route again from ``top-route-7``'s placement with the boundary hold margin (scratch work folder, 6 threads)
     - -1.9
     - -1.9
     - -6.8 ps
     - 0
     -
     - 6,678 hold buffers after the tree (5,529 in ``top-route-7``); before the repair at global route hold TNS -128.6 ps against -2,333.4 ps
   * - ``source-dates-1``
     - 6b6eea1
     - ``make tile-synth`` in a fresh clone, then again in a second fresh clone with the first one's ``build/``
     -
     -
     -
     -
     -
     - the second run: ``Nothing to be done for 'synth'``; the merged RTL's tile synthesizes to 48,190 cells and 9,421 um2 (9,339 um2 frozen)
   * - ``bench-12``
     - 770aed1
     - RTL bench, paced workload, counted per command (a local build with counters)
     -
     -
     -
     -
     -
     - 1,259.1 cycles per round; 10,073 cycles a block
   * - ``bench-13``
     - not kept
     - first rework, four growth slots
     -
     -
     -
     -
     -
     - 1,066.3 cycles per round
   * - ``bench-14``
     - 669e1d3
     - the rework counted per command
     -
     -
     -
     -
     -
     - 950.5 cycles per round; mean block 7,604 cycles, slowest 8,311
   * - ``bench-15``
     - 669e1d3
     - ``signoff run signoff/qdec.toml --only lock,design,bench``
     -
     -
     -
     -
     -
     - all 14 items pass; 950.5 cycles per round, latency 7 on every tile
   * - ``bench-16``
     - 669e1d3
     - ``signoff run signoff/qdec_tile.toml --only lock,design,bench``
     -
     -
     -
     -
     -
     - all 13 items pass
   * - ``tile-synth-4``
     - 669e1d3
     - tile synthesis of the rework
     -
     -
     -
     -
     -
     - 48,190 cells, 9,421 um2
   * - ``tile-synth-5``
     - 770aed1
     - tile synthesis before the rework, same settings
     -
     -
     -
     -
     -
     - 46,962 cells
   * - ``tile-place-5``
     - 669e1d3
     - trial placement of the rework
     - +27.9
     -
     -
     -
     -
     - 9,931 um2, 54.6% utilization; floorplan check passes
   * - ``tile-place-6``
     - 770aed1
     - the same placement before the rework
     -
     -
     -
     -
     -
     - 54.2% utilization
   * - ``model-thru-1``
     - 669e1d3
     - ``make model`` with the union model of the stream and the merged join
     -
     -
     -
     -
     -
     - every model and fault run passes; crossbar 4,924,216 states in 168 s
   * - ``four-state-thru-1``
     - 669e1d3
     - four-state run of the tile on the rework
     -
     -
     -
     -
     -
     - pass
   * - ``mut-top-3``
     - c532a30
     - top bench, coverage and mutants with the survivors' tests, on the RTL before the rework and the reset fix
     -
     -
     -
     -
     -
     - 25 of 30 caught over all modules, a miss, and 17 of 20 in control logic; 99.3% of lines, 98.5% of branches; ten runs 26.5 s together; 68 min
   * - ``bench-b2-main``
     - 1e9fe64
     - RTL bench at the top with the new reset rules, on the register block before the fix
     -
     -
     -
     -
     -
     - 9 of 10; ``reset_sweep`` 50 errors, the behaviours that the fix changes; 26.1 s
   * - ``bench-b2-reset``
     - 1e9fe64 with the ``rtl/top`` of 1bd8920
     - RTL bench at the top
     -
     -
     -
     -
     -
     - all ten pass; 25.9 s
   * - ``bench-tile-b2-main``
     - 1e9fe64
     - tile bench on the register block before the fix
     -
     -
     -
     -
     -
     - 9 of 10, as at the top; 26.4 s
   * - ``bench-tile-b2-reset``
     - 1e9fe64 with the ``rtl/top`` of 1bd8920
     - tile bench
     -
     -
     -
     -
     -
     - all ten pass; 26.2 s
   * - ``fn1``
     - f881da0
     - ``make function four-state`` on the merged RTL (rework and reset fix, bench before the new reset rules)
     -
     -
     -
     -
     -
     - bench and coverage pass at both levels; tile mutants pass both bars; top 25 of 30 over all modules, a miss, 17 of 20 in control; four-state passes in every order
   * - ``fn2``
     - 2650575
     - ``signoff run ... --only lock,design,bench`` at both levels on the merged RTL and bench
     -
     -
     -
     -
     -
     - all 14 and 13 items pass; 950.5 cycles per round, latency 7 on every tile
   * - ``rebuild-tile-1``
     - f5c2a30
     - the tile's rebuild from the merged RTL with the new port budgets, stopped in the repair after the tree
     - -66.7
     -
     -
     -
     -
     - scan_en's tree to the SE pins short of the 35% it then had; the tile keeps 65% for it since (``rebuild-tile-2``)
   * - ``ci10``
     - 2955a2f
     - CI dry run: ``.ci/run`` in a clean clone with an empty HOME, on a machine shared with a tile flow and a mutant run
     -
     -
     -
     -
     -
     - CI_RC=0 in 28 min 22 s; tile mutants pass both bars, top mutants open (25 of 30, pending row), both early runs and the floorplan check pass
   * - ``rebuild-tile-2``
     - fc3a5a6
     - ``make tile-views FLOW_THREADS=6`` from synthesis, the changed RTL and budgets
     - +36.7
     - 0
     - +0.4 ps (flow's report)
     - 0
     - 0
     - 49,446 logic cells routed, 57% utilization; LEF and three Liberty views written; sign-off not run
   * - ``hand-100``
     - c1d2101 with the mutant in the RTL
     - top bench with the growth survivor written into slot 2 of tile 6
     -
     -
     -
     -
     -
     - ``clusters`` hangs in block 1, every other run passes
   * - ``mut-top-4``
     - c1d2101
     - top bench, coverage and mutants with the longer ``clusters`` case
     -
     -
     -
     -
     -
     - 25 of 30 over all modules, a miss, and 19 of 20 in control logic; 99.5% of lines, 98.7% of branches; ten runs 22.6 s; 39 min
   * - ``bench-tile-mut2``
     - c1d2101
     - tile bench with the longer ``clusters`` case
     -
     -
     -
     -
     -
     - all runs pass, 23.4 s
   * - ``hand-92``
     - c1d2101 with the mutant in tile 4's weight unit
     - Verilator build with the bench's flags and a print of the sequencer's ``seq_ended``
     -
     -
     -
     -
     -
     - ``workload``, ``backpressure`` and ``clusters`` pass; tile 4 alone shows the end after reset and at two offers after a resume, never with the other seven
   * - ``rebuild-top-1``
     - 44581e1
     - ``make top-place FLOW_THREADS=8`` on the abstract of ``rebuild-tile-2``
     -
     -
     -
     -
     -
     - the top's own logic 44,110 cells at synthesis (44,219 of record); placed, 73% of the core with the tiles; global placement 16 min
   * - ``rebuild-top-2``
     - a928145
     - ``make top-cts FLOW_THREADS=8`` on ``rebuild-top-1``, with the boundary hold margin
     - -17.5
     - -17.5
     - +9.8 ps
     -
     -
     - 924 boundary endpoints held to 15 ps more; 6,718 hold buffers in three rounds, none left without setup room; 7 min 28 s
   * - ``ci11``
     - 6cca906
     - CI dry run on the last code commit, clean clone, empty HOME, beside the top's rebuild
     -
     -
     -
     -
     -
     - CI_RC=0 in 29 min 15 s; tile mutants pass both bars, top mutants open (25 of 30, pending row)
   * - ``so-tile-7``
     - 19a8cfc
     - tile sign-off on ``rebuild-tile-2``, every check
     - +36.7
     -
     - -1.4 ps at FF (``syn_data[0]``, 3 endpoints)
     -
     - drc, lvs pass
     - SIGNOFF FAIL: rtl (only its stale pending row), structure (an allowance for a port now read), slack (hold), record (figures moved)
   * - ``so-tile-base-1``
     - 70e468c
     - sign-off extraction of ``rebuild-tile-2`` for the tile's ECO (``--only parasitics,slack``)
     - +36.7
     -
     - -1.4 ps at FF
     -
     -
     - parasitics pass; slack fails on the same hold miss
   * - ``tile-eco-4``
     - 94b4417
     - hold and slew ECO on ``so-tile-base-1``'s parasitics, Vt swap off
     - +36.8
     -
     - +3.1 ps at FF (ECO's own extraction)
     -
     - 0
     - 12 hold buffers, 24 nets routed again, 33 min
   * - ``so-tile-8``
     - 94b4417
     - tile sign-off on ``tile-eco-4``, every check, ``--record``
     - +36.7
     -
     - +3.3 ps
     -
     - drc, lvs, routing pass
     - SIGNOFF PASS qdec_tile (27 checks); 48,186 cells at synthesis, 11.18 mW
   * - ``views-tile-2``
     - 94b4417
     - the tile's hand-off views of ``tile-eco-4``
     -
     -
     -
     -
     -
     - VIEWS PASS
   * - ``rebuild-top-3``
     - 19a8cfc
     - top global and detailed route on the routed tile's views
     - -89.2 (global route, after repair)
     -
     - +1.0 ps (global route)
     - 0
     - 0
     - detailed route 1 h 42 min on 8 threads; flow's final report -47.0 ps setup, -17.8 ps hold (SPEF names partly missed)
   * - ``so-top-base-1``
     - fcdcbdf
     - sign-off extraction of ``rebuild-top-3`` (``--only parasitics,slack``)
     - -38.0 (``det_valid`` to the beat gate's enable)
     -
     - -18.0 ps at FF (142 endpoints), -15.5 ps at TT (83), -17.2 ps at SS (16)
     -
     -
     - output setup -7.7 ps (``u_tile_7/scan_out[1]`` to ``scan_out[7]``)
   * - ``ci12``
     - 90595e6
     - CI dry run, clean clone, empty HOME, beside the top's ECO round and a bench build
     -
     -
     -
     -
     -
     - CI_RC=0 in 30 min 36 s
   * - ``scan-tile-6``
     - 90595e6
     - ``make scan-shift-tile`` on ``so-tile-8``'s netlist
     -
     -
     -
     -
     -
     - 2 chains of 3,365 flops, 256 bits each compared, 0 mismatched; SCAN SHIFT PASS
   * - ``slvt-tile-6``
     - 90595e6
     - ``make slvt-share-tile`` on ``tile-eco-4``
     -
     -
     -
     -
     -
     - 49,458 logic cells, SLVT 9.3%, utilization 56.8%; SLVT SHARE PASS
   * - ``rtl-random-8``
     - eba6036
     - ``make rtl-random`` on ``tile-eco-4``'s netlist
     -
     -
     -
     -
     -
     - 64 of 64 runs of 20,000 cycles without a difference; RTL RANDOM PASS
   * - ``bench-t1``
     - 8bd9b7f
     - ``signoff run signoff/qdec.toml --only lock,design,bench``, with the ``stops`` and ``frame_read`` runs
     -
     -
     -
     -
     -
     - all 16 items pass; twelve runs in 31.8 s of CPU time
   * - ``bench-t1-tile``
     - 8bd9b7f
     - the same with ``signoff/qdec_tile.toml``
     -
     -
     -
     -
     -
     - all 15 items pass; 32.8 s
   * - ``fault-t1`` to ``fault-t9b``
     - 8bd9b7f
     - RTL copies with one rule of T1, T2 or T9 broken, not committed
     -
     -
     -
     -
     -
     - ``stops`` fails on T1's and T2's, ``frame_read`` on T9's; the other runs pass on the first three
   * - ``probe-t1``
     - 8bd9b7f
     - a bench copy that reads the design's internals during ``stops``, not committed
     -
     -
     -
     -
     -
     - T2's state reached in block 0; T1's stop after step 382 reached in block 1, with 8 edges left queued by the join before the resume
   * - ``rebuild-eco1-1``
     - fcdcbdf
     - the top's first ECO round on ``so-top-base-1``'s parasitics, stopped in its route
     - +8.0 (before routing)
     -
     - +2.9 ps (before routing)
     -
     - route stopped (DRT-1231, then stopped at the session's end)
     - 1,466 new cells, 2,160 nets and 11,202 scan nets to route again; the first route start was killed out of memory
   * - ``ci13``
     - 95b2630
     - CI dry run with the directed runs, stopped
     -
     -
     -
     -
     -
     - the top's early run found no tile Liberty in the ECO'd tile's folder and judged none of the tile's paths, which 3012281 fixes; stopped for ``ci14``
   * - ``ci14``
     - 3012281
     - CI dry run on the last code commit, clean clone, empty HOME, machine otherwise idle
     -
     -
     -
     -
     -
     - CI_RC=0 in 29 min 45 s; the top's early run judges the tile's paths again (19 of 19, 25,970 endpoints); top mutants 25 of 30 with the twelve bench runs (pending row), 1,775 s, the longest step
   * - ``so-tile-9``
     - 513612c
     - tile sign-off on ``tile-eco-4`` with the twelve bench runs, every check, ``--record``
     - +36.7
     -
     - +3.3 ps
     -
     - drc, lvs, routing pass
     - SIGNOFF PASS qdec_tile (27 checks); mutants 27 of 30 and 16 of 20; 1 h 2 min at -j 6
   * - ``rebuild-eco1-2``
     - 513612c
     - top ECO round 1 on ``so-top-base-1``'s parasitics, repairs and route
     - +8.0 (before route)
     -
     - +2.9 ps (before route)
     -
     - 2 markers after 64 passes (M6 spacing at tile 7's edge)
     - 1,466 new cells; route 1 h 15 min on 8 threads; the stage failed on its markers and saved its database
   * - ``rebuild-eco1-3``
     - f0263d1
     - the round's route resumed from its marker database (``QDEC_ECO_ROUTE_RESUME=1``)
     -
     -
     -
     -
     - 0 markers
     - one net routed anew, second detailed route 58 min; fill, reports, GDS
   * - ``so-top-eco1-1``
     - f0263d1
     - sign-off extraction of round 1, ``--only parasitics,slack``
     - +9.7 (output), +27.3 (reg)
     - -6.6 (hold)
     - -4.8 ps at FF (3 endpoints)
     -
     -
     - hold +6.6 ps TT, +8.0 ps SS; the misses are scan inputs behind the beat clock gate that the round delayed
   * - ``flat-eco1``
     - f0263d1
     - flat timing, slow session, on ``so-top-eco1-1`` and ``so-tile-9``
     - -61.7
     - -117.7
     - -6.6 ps at SS
     -
     -
     - FAIL: setup at ``scan_out[3]`` and ``scan_out[7]``; port skew tiles 0 (103.9 ps), 4 (59.2), 5 (55.0); the fast session did not run
   * - ``eco3-trial-1``
     - eef147c
     - the third round's repairs on round 1's database with ``flat-eco1``'s port skew, no route
     - +0.9 (ECO's reading)
     -
     - +5.0 ps (ECO's reading)
     -
     -
     - 10 delay buffers at the clock pins of tiles 0, 1, 4, 5; 16 scan-output pin buffers; 66 hold buffers; a trial of the code, its database is not used
   * - ``ci15``
     - f0263d1
     - CI dry run beside the top's route, nice 19
     -
     -
     -
     -
     -
     - CI_RC=0 in 42 min 16 s
   * - ``rebuild-eco2-1``
     - f0263d1
     - top ECO round 2 on ``so-top-eco1-1``'s parasitics, repairs and route
     - +9.4 (before route)
     -
     - +5.0 ps (before route)
     -
     - 0 markers
     - 42 new cells, 6 drivers upsized, 94 nets; detailed route 52 min on 8 threads
   * - ``so-top-eco2-1``
     - eef147c
     - sign-off extraction of round 2, ``--only parasitics,slack``
     - +9.7 (output), +18.1 (reg)
     -
     - +4.9 ps at FF
     -
     -
     - slack 30 of 30 pass; hold +7.5 ps TT, +8.5 ps SS
   * - ``ci16``
     - eef147c
     - CI dry run beside the top's route and a flat session, nice 19
     -
     -
     -
     -
     -
     - CI_RC=0 in 37 min 36 s; the new ``tile-pin-cases`` pass
   * - ``flat-eco2``
     - eef147c
     - flat timing, slow session, on ``so-top-eco2-1`` and ``so-tile-9`` (``make flat-skew-report``, the third round's input)
     - -61.1
     - -116.5
     - +3.7 ps at SS
     -
     -
     - port skew tile 0 103.9 ps, tile 4 59.3, tile 5 55.0
   * - ``rebuild-eco3-1``
     - eef147c
     - top ECO round 3 on ``so-top-eco2-1``'s parasitics with ``flat-eco2``'s port skew and the tile's resistive outputs
     - +0.3 (ECO's reading)
     -
     - +5.0 ps (ECO's reading)
     -
     - 0 markers
     - 10 clock-pin delay buffers (tiles 0, 1, 4, 5), 16 scan-output pin buffers, 32 hold buffers, 108 nets; detailed route 45 min
   * - ``so-top-eco3-1``
     - eef147c
     - sign-off extraction of round 3, ``--only parasitics,slack``
     - -18.0 (output ``scan_out[7]``), +18.1 (reg)
     - -18.0
     - -0.6 ps at FF (2 endpoints)
     -
     -
     - hold +7.1 ps TT, +8.0 ps SS
   * - ``flat-eco3``
     - eef147c
     - flat timing, both sessions, on ``so-top-eco3-1`` and ``so-tile-9``
     - -43.5
     - -43.5
     - -6.0 ps at FF (15 endpoints), +7.6 ps at SS
     -
     -
     - FAIL: port skew tile 0 63.3 ps at SS, every other tile within 45.4 ps; FF port skew passes
   * - ``so-top-eco2-full``
     - eef147c
     - complete sign-off run on round 2, not recorded, beside the third round
     - +9.7
     -
     - +4.9 ps
     -
     - routing, lvs, ir pass
     - clocks FAIL (port skew 85.5 ps at the beat-clock registers); mutants open (pending row); slack, electrical, equiv, rtl, gatesim 24 of 24, bench, coverage, power pass; the deck still ran when this was written
   * - ``gate-trial-1``
     - 2c98d60
     - the beat gate's delay buffers removed and its enable's NAND2 and INVx5 copied beside it, on the third round's database, nothing written
     - +84.0 (enable, ECO's reading)
     -
     -
     -
     -
     - the beat registers' clock 70.9 ps earlier (597.8 ps at SS), about 31 ps before the mean; a trial, not a rule of the flow
   * - ``gate-rule-trial-1``
     - 798198b
     - the first round's repairs with the enable copy in the gate step, on the routed top and ``so-top-base-1``'s parasitics, no route
     - +8.0 (before route)
     -
     - +2.9 ps (before route)
     -
     -
     - enable copied beside the beat gate, slack 85.9 ps, 0 delay buffers; 952 new cells (1,466 in the round of record), 1,617 nets

Records: ``tile_sizing.rst`` (``tile-synth-1``, ``tile-place-1``,
``tile-place-2``), ``throughput.rst`` (``bench-workload-1``, ``bench-2`` to
``bench-16``, ``tile-synth-4``, ``tile-synth-5``, ``tile-place-5``, ``tile-place-6``, ``four-state-thru-1``), ``protocol_models.rst`` (``model-thru-1``), ``tile_scan.rst`` (``tile-place-3``), ``tile_clock_route.rst``
(``tile-cts-1`` to ``tile-final-3``), ``top_place.rst`` (``top-place-1`` to
``top-place-4``), ``top_clock.rst`` (``top-cts-1`` to ``top-cts-4``),
``yosys_reading.rst`` (``bench-tile-y1`` to ``mut-top-y1``), ``mutants.rst``
(``so-top-5`` to ``mut-top-3``, ``fn1``, ``hand-100``, ``hand-92``, ``mut-top-4``, ``bench-tile-mut2``), ``power_ratio.rst`` (``power-1`` to
``power-9``), ``tile_eco.rst``, ``top_route.rst`` (``top-route-1`` to
``top-route-7``, ``top-eco-2`` to ``top-eco-9``, ``so-top-9t``, ``so-top-9l``, ``flat-9``, ``top-eco2-1``, ``top-eco2-2``, ``so-top-10``, ``top-eco3-1``, ``so-top-11``, ``so-top-12``, ``flat-11``, ``flat-12``, ``top-eco4-1``, ``top-eco4-2``, ``so-top-13``, ``flat-13``, ``boundary-1``, ``top-trial-1``, ``cts-exp``, ``hold-fix-test``, ``so-top-6full``) and ``rtl_random.rst`` (``rtl-random-1`` to ``rtl-random-peel-1``, ``so-tile-rtl-2``,
``rtl-random-herald-1`` to ``rtl-random-top-bad-1``), ``views.rst`` (``views-trial-1`` to ``pins-1``), ``rebuild.rst`` (``rebuild-tile-1``, ``rebuild-tile-2``, ``rebuild-top-1``, ``rebuild-top-2``, ``so-tile-7``, ``so-tile-base-1``, ``tile-eco-4``, ``so-tile-8``, ``views-tile-2``, ``rebuild-top-3``, ``so-top-base-1``, ``rebuild-eco1-1``, ``so-tile-9``, ``rebuild-eco1-2``, ``rebuild-eco1-3``, ``so-top-eco1-1``, ``flat-eco1``, ``rebuild-eco2-1``, ``so-top-eco2-1``, ``eco3-trial-1``, ``so-top-eco2-full``, ``flat-eco2``, ``rebuild-eco3-1``, ``so-top-eco3-1``, ``flat-eco3``, ``gate-trial-1``, ``gate-rule-trial-1``). The tile budgets of ``port-budgets-1`` are in ``doc/implementation.rst`` (Tile ports).
The pictures are ``tile_placed.png`` (``tile-place-1``), ``tile_routed.png``
(the GDS of ``tile-final-3``, drawn by ``scripts/layout_picture.py``) 
``top_placed.png`` (``top-place-4``) and ``top_routed.png`` (the GDS of
``top-eco4-2``).
