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
-15.9 ps of hold and seven endpoints without setup room.

Tile sign-off and ECO
---------------------

``so-tile-7`` (``signoff run signoff/qdec_tile.toml -j 6`` on
``rebuild-tile-2``, 50d28a8's configuration) read SIGNOFF FAIL on four
checks. The ``rtl`` check proved every output, all 6,764 registers' next
states, clocks and resets and the 552 macro inputs equal to the RTL, and
failed only because the pending row for its old difference was still listed.
So the tags and operation codes sized to their values removed the cause, and
the row went (with the top's ``levels`` row, which only followed it). The
``structure`` check failed on an allowance for ``xsq_arg[15]``, which the
reworked tile now reads. ``record`` failed because the figures had moved
(950.5 cycles per round, 48,186 cells). ``slack`` failed on hold at FF::

    fail hold/func/FF: -0.00136 ns (at least 0), syn_data[0] to syn_data_q[0]$_DFF_P_/D; 3 of 14009 endpoints miss

The flow's own final report had read this path at +0.4 ps. Its last hold
repair ran on global-route parasitics, and the port register stands a few
microns of wire from its input buffer, as on the first routed tile
(``runs/tile_eco.rst``). Setup passed at +36.7 ps.

We fixed it on the routed database rather than by routing the tile again,
which would also have restarted the top from synthesis. ``make signoff-tile``
now runs sign-off's extraction of the routed tile (``so-tile-base-1``,
``--only parasitics,slack``), then the tile's ECO stage on those parasitics
(``tile-eco-4``), then the ECO'd tile's views and sign-off. The Vt swap of
that stage is off, since the routed tile's SLVT share is 9.3% against 35%.
The top keeps the routed tile's views for its own flow. The ECO'd tile has the
same LEF. Its Liberty views differ only at ``syn_data`` pins, 18 of them by
more than 1 ps: the repaired inputs' hold constraints are up to 44 ps lower at
FF (75 ps at SS, ``syn_data[3]``) and their setup constraints as much higher,
while every other figure moves by under 0.9 ps. The top's side of these
ports has 65% of the period. The top's ECO rounds, its GDS and its sign-off
take the ECO'd tile::

    [INFO FLW-0060] before: fast setup 188.80 ps, hold -1.21 ps, 0 slew misses
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    [INFO FLW-0066] 24 nets to route again
    [INFO FLW-0060] after: fast setup 188.78 ps, hold 3.14 ps, 0 slew misses
    [INFO FLW-0068] ECO took 33 minutes

``so-tile-8`` (``make signoff-tile FLOW_THREADS=6 SIGNOFF_RUN_JOBS=6
SIGNOFF_RECORD=--record``, 70e468c) ran every check on the ECO'd tile and
read **SIGNOFF PASS qdec_tile** (27 checks pass; ``record`` was renewed by
the run, and frozen, antenna, rebuilt, levels, goals and faults have nothing
to judge). The hand-off views of the tile followed (``views-tile-2``: VIEWS
PASS).

.. list-table::
   :header-rows: 1

   * - item
     - ``so-tile-7`` (routed)
     - ``so-tile-8`` (ECO'd)
   * - setup, worst over corners and modes
     - +36.7 ps
     - +36.7 ps
   * - hold, worst (FF)
     - -1.4 ps, 3 endpoints
     - +3.3 ps (``syn_data[45]``)
   * - ``rtl``
     - proved equal, row still listed
     - passes
   * - drc, lvs, routing, ir
     - pass
     - pass (the deck on 42 of 210 windows)
   * - mutants
     - pass
     - pass
   * - power (sign-off's figure)
     - 11.18 mW
     - 11.18 mW
   * - verdict
     - FAIL (rtl, structure, slack, record)
     - PASS

Top route
---------

``rebuild-top-3`` (``make top-final FLOW_THREADS=8``) routed the top on the
routed tile's views. Global route had no overflow (1,014,785 um, 31 min).
Before its repair the global-route estimate read setup -82.2 ps and hold
-15.7 ps. The setup miss is the enable of the front's beat clock gate
(``det_valid`` to ``u_front/u_syndrome_dist/u_beat_gate/u_cell/ENA``), which
the flow of record also left there (-95.4 ps at the same stage, +39.0 ps after
its detailed route). The repair left -89.2 ps on that path and +1.0 ps of
hold, after holding 541 boundary endpoints to 15 ps more. Detailed route took
1 h 42 min on 8 threads and ended with 0 violations. The flow's own final
report reads -47.0 ps of setup on the same enable and -17.8 ps of hold, but
its SPEF divider misses names (see ``top_route.rst``), so the sign-off
extraction below is what the ECO rounds go by.

``so-top-base-1`` (``--only parasitics,slack`` on the routed top, the first
step of ``make signoff-top``) read::

    fail setup/func/SS: -0.038023 ns (at least 0), det_valid to u_front/u_syndrome_dist/u_beat_gate/u_cell/ENA; 1 of 23603 endpoints miss
    fail output_setup/func/SS: -0.007721 ns (at least 0), u_tile_7/scan_out[1] to scan_out[7]; 1 of 111 endpoints miss
    fail hold/func/SS: -0.017238 ns (at least 0), ...; 16 of 23598 endpoints miss
    fail hold/func/TT: -0.015499 ns (at least 0), ...; 83 of 23598 endpoints miss
    fail hold/func/FF: -0.018018 ns (at least 0), u_front/data_shared[19]$_DFFE_PP_/QN to g_spine[4].u_station/syn_data[19]$_DFF_P_/D; 142 of 23598 endpoints miss

The enable's miss is for the round's gate rule (delay buffers at the gate's
clock pin), and the hold misses for the round's hold repair.

First ECO round (``rebuild-eco1-1``, not finished)
--------------------------------------------------

The round (``make signoff-top``'s first ECO step, fcdcbdf, 8 threads) read
``so-top-base-1``'s parasitics and made its repairs in 3 minutes. The gate
rule gave the beat gate's clock pin three delay buffers for its 38.0 ps, and
the setup repair took the scan output path::

    [INFO FLW-0080] before: setup -38.0 ps, hold -18.0 ps, 143 hold and 2 setup endpoints missing
    [INFO FLW-0060] round 1: core clock mean 626 ps, 106 port registers on 20 leaves more than 15 ps ahead
    [INFO FLW-0085] u_front/u_syndrome_dist/u_beat_gate/u_cell: enable 38.0 ps short, 3 delay buffers at its clock pin
    [INFO FLW-0102] boundary hold: 198 endpoints under 20 ps held to 15 ps more
    [INFO FLW-0070] hold round 4: 8 endpoints under 5 ps (...), 0 given 0 buffers, 8 without setup room or on a port; worst hold now 2.9 ps
    [INFO FLW-0080] after repair, before routing: setup 8.0 ps, hold 2.9 ps, 0 hold and 0 setup endpoints missing
    [INFO FLW-0081] 2160 nets to route again
    [INFO FLW-0092] 11202 nets on scan enable and scan input pins routed anew

The route did not finish in this session. Its first start was killed by the
kernel's out-of-memory handler ten minutes in (16.9 GB), beside a CI dry run
and a bench build. It was started again from the round's global-route
database (``make top-eco-route``), and after about 50 minutes it stopped in its
third pass on a pin without access point::

    [ERROR DRT-1231] Pin u_crossbar/backlog\[263\]$_DFFE_PP_/D does not have access point

The script's retry began the route again from the first pass, and that run
was stopped at the end of the session. The pin is now in the list of pins
whose nets are routed anew from the first pass
(``flow/top/eco_reroute_pins.txt``), and the round runs again from its
repairs in the next ``make signoff``.

Tile sign-off with the directed runs (``so-tile-9``)
----------------------------------------------------

The bench gained the ``stops`` and ``frame_read`` runs after ``so-tile-8``, so
``make signoff`` ran the tile's sign-off again on the same ECO'd tile
(``make build/signoff/qdec_tile/signoff.done SIGNOFF_RUN_JOBS=6
SIGNOFF_RECORD=--record``, on 513612c, beside the top's first ECO round):
**SIGNOFF PASS qdec_tile**, 27 checks pass, among them bench 15 of 15 with
the twelve runs, mutants (27 of 30, 16 of 20 in control logic), coverage
(99.5% of lines, 98.7% of branches), slack (setup +36.7 ps, hold +3.3 ps),
drc, lvs, ir and gatesim 24 of 24, in 1 h 2 min at ``-j 6``. The figures in
``runs/signoff.csv`` are this run's.

First ECO round (``rebuild-eco1-2``, ``rebuild-eco1-3``)
--------------------------------------------------------

``rebuild-eco1-2`` (``make .../eco/eco.done FLOW_THREADS=8``, 513612c) made
the same repairs as ``rebuild-eco1-1``, in 4 minutes, and its route, with the
pin of DRT-1231 in the list, ran all 64 passes without stopping, in 1 h 15 min
on 8 threads (17.3 GB at its peak). Its markers fell 18,238, 1,358, 752, 11,
2, and the last two stayed for 60 passes::

    violation type: Metal Spacing
        srcs: inst:u_tile_7 net:cts_hold_net_635218589
        bbox = (490.3470, 108.8000) - (490.3510, 108.8320) on Layer M6
    violation type: Lef58SpacingEndOfLine  (the same place)

The net runs from a hold buffer that the round had upsized for slew
(``cts_hold_635218591``, BUFx2 to BUFx3, in the channel west of tile 7) to
tile 7's pin ``seq_mirror_data[19]`` on the tile's far edge. The tile's
abstract blocks M1 to M6 from 0.463 um inside its west edge, so a strip
0.463 um wide inside the outline is free to the router, and its wire ended
there 4 nm short of the obstruction. The stage failed on its markers, as it
should, and saved its database.

The route now repairs such markers itself: it takes the wires off the nets
that they name and runs the detailed route again on the routed database, up to
twice (f0263d1, ``doc/implementation.rst``, Top ECO). ``rebuild-eco1-3``
(``QDEC_ECO_ROUTE_RESUME=1 make top-eco-route``, f0263d1) ran that repair from
the saved database: one net routed anew; the second route's passes read 184,
82, 82, 18, 18 and 0 markers, in 58 minutes, and the round then wrote its
fill, reports and GDS. A clean ``make signoff`` does the same in one run of the
stage.

``so-top-eco1-1`` (the round's sign-off extraction, ``--only
parasitics,slack``) read:

.. list-table::
   :header-rows: 1

   * - check
     - ``so-top-base-1`` (the route)
     - ``so-top-eco1-1`` (first round)
   * - setup, func SS
     - -38.0 ps (1 endpoint)
     - +27.3 ps
   * - output setup, func SS
     - -7.7 ps (``scan_out[7]``)
     - +9.7 ps (``scan_out[7]``)
   * - hold, FF
     - -18.0 ps (142 endpoints)
     - -4.8 ps (3 endpoints, TNS -6.6 ps), both modes
   * - hold, TT
     - -15.5 ps (83 endpoints)
     - +6.6 ps
   * - hold, SS
     - -17.2 ps (16 endpoints)
     - +8.0 ps

The three hold misses are scan inputs of the front's beat-clock registers
(``u_front/u_syndrome_dist/beat_index[3]/SI`` the worst). The round gave the
beat gate's clock pin its three delay buffers, and then read those registers'
clock without the wires of the nets that it had split, so the ECO saw at
least 35 ps more hold than sign-off. Its rule for such registers (held to
25 ps more) catches a clock path through the round's own cells; the three
buffers are the round's, and the three hold buffers that it added were not
enough. The second round reads the extracted nets.

Flat timing on the first round (``flat-eco1``)
----------------------------------------------

``make flat-timing FLAT_WORK=build/flat-eco1
FLAT_TOP_OUT=build/signoff/qdec-eco`` joined ``so-top-eco1-1``'s and
``so-tile-9``'s SPEF. The slow session fails on two things that the
views-based sign-off passes:

- Setup -61.7 ps at ``scan_out[3]`` and -56.1 ps at ``scan_out[7]`` (TNS
  -117.7 ps), where sign-off reads +9.7 ps. The path leaves the tile's last
  scan flip-flop of its second chain through the tile's own buffer
  ``place4909`` (BUFx5), whose net runs 2.5 kOhm of wire inside the tile to the
  port (``so-tile-9``'s SPEF, net ``scan_out[1]``: 1,760 Ohm in one segment).
  Flat, that resistance drives the top's wire to its first buffer as well, and
  the stage reads 248.4 ps against 110.8 ps at the top plus 32 ps inside the
  tile's view. Tiles 3 and 7 have the longest top wire to their scan output
  ports, so they miss; the other tiles pass.
- Port skew: tile 0 103.9 ps (the station's ``syn_kind[1]``), tile 4 59.2 ps,
  tile 5 55.0 ps, against 50 ps. Tiles 0 and 1 have their port registers
  clocked 63.5 and 61.8 ps ahead of their stations' on average (tiles 2, 3, 6
  and 7 13.5 to 18.6 ps, tiles 4 and 5 36.9 ps), and ``syn_kind[1]`` is one of
  the station registers that the round delayed for the top's own port skew,
  which counts from the mean of all top registers (626 ps), not from the
  tile's.

Hold at SS reads -6.6 ps on one endpoint, the input ``det_last`` to the
beat-clock register ``port_beat[3]``, whose clock the round delayed with its
three buffers (674.5 ps), against an input delay that flat timing counts from
the mean clock arrival of all registers, the tiles' included (559.5 ps, where
the top's registers alone give 626 ps). The fast session did not run, since
the slow one failed first. Neither class is repaired by the later rounds as they stand: the
fourth round reads flat timing's hold list only. The causes are the tile's
scan output driver far from its port and the tiles' clock arrivals, and the
fixes are in the README's Open list.

Second ECO round (``rebuild-eco2-1``)
-------------------------------------

The round (``make .../eco2/eco.done``, f0263d1, 8 threads) read
``so-top-eco1-1``'s parasitics, in which the first round's nets are now
extracted::

    [INFO FLW-0080] before: setup 9.4 ps, hold -4.8 ps, 3 hold and 0 setup endpoints missing
    [INFO FLW-0097] slew: 6 drivers swapped for stronger twins, 0 still over 288 ps
    [INFO FLW-0102] boundary hold: 17 endpoints under 20 ps held to 15 ps more
    [INFO FLW-0070] hold round 2: 2 endpoints under 5 ps (...), 2 given 2 buffers, 0 without setup room or on a port; worst hold now 5.0 ps
    [INFO FLW-0080] after repair, before routing: setup 9.4 ps, hold 5.0 ps, 0 hold and 0 setup endpoints missing
    [INFO FLW-0099] 42 new cells legalized with a site of padding on either side
    [INFO FLW-0081] 94 nets to route again

Its route ended its passes with 0 markers (723, 96, 81, 4, 4, 0) in 52 minutes
of detailed route, 60 minutes in all with its own extraction, 18.0 GB at its
peak. ``so-top-eco2-1`` (its sign-off extraction) passes every slack item of
both modes at every corner:

.. list-table::
   :header-rows: 1

   * - check
     - ``so-top-eco1-1``
     - ``so-top-eco2-1``
   * - setup, func SS (registers)
     - +27.3 ps
     - +18.1 ps (``det_valid`` to ``u_front/syn_wake[7]``)
   * - output setup, func SS
     - +9.7 ps
     - +9.7 ps (``scan_out[7]``)
   * - hold, FF
     - -4.8 ps (3 endpoints)
     - +4.9 ps
   * - hold, TT
     - +6.6 ps
     - +7.5 ps
   * - hold, SS
     - +8.0 ps
     - +8.5 ps

The third round (eef147c) adds the tile clock-pin and scan-output buffers for
flat timing's misses on the first round (above). A trial of its repairs on the
first round's database, with ``flat-eco1``'s port-skew report and no route
(``eco3-trial-1``), placed three delay buffers at the clock pins of tiles 0 and
1, two at tiles 4 and 5, a BUFx6f beside each of the sixteen scan output pins
and 66 hold buffers, and read setup +0.9 ps and hold +5.0 ps. Its setup worst
is ``scan_out[7]``: the ECO keeps the extracted wire of the pin's old net on
the net that now ends at the new buffer, so it reads the tile still driving
the whole wire, which is pessimistic there; sign-off's extraction of the
routed round decides.

Sign-off of the second round (``so-top-eco2-full``)
---------------------------------------------------

``signoff run signoff/qdec.toml -D top=eco2 -j 6 --out
build/signoff/qdec-full-eco2`` (eef147c, not recorded, beside the third
round) ran every check on the second round, to find what the rounds leave
before the third round's result is in. The ``clocks`` check fails on the
top's port skew::

    fail port_skew/func/SS/core_clk: 0.085535 ns (at most 0.05), u_front/u_syndrome_dist/beat_data[61]$_DFF_P_/CLK at 0.7143, mean 0.6287; 65 of 206 port registers over
    fail port_skew/func/TT/core_clk: 0.062179 ns (at most 0.05), u_front/u_syndrome_dist/beat_last$_DFF_P_/CLK at 0.5349, mean 0.4727; 59 of 206 port registers over
    fail port_skew/func/FF/core_clk: 0.052203 ns (at most 0.05), u_front/u_syndrome_dist/beat_last$_DFF_P_/CLK at 0.4371, mean 0.3849; 1 of 206 port registers over

The registers over are the beat-clock registers of the front's syndrome
distributor, which take ``det_data`` from the input ports. The first round gave
their clock gate three delay buffers at its clock pin for the setup of its
enable (``det_valid`` to ``u_beat_gate/u_cell/ENA``, -38.0 ps on the route),
and every register under the gate moved with it, about 60 ps at SS. Without
the buffers those registers sat about 21 ps after the mean; with one buffer
the enable would still miss by about 18 ps, so no number of delay buffers
meets both. The enable's path is long for its placement: ``det_valid`` enters
at x = 0, its buffer ``place11881`` sits at x = 104.8 um, the NAND2 and INVx5
that make the enable sit at x = 208.8 um beside their other loads, and the
enable returns to the gate at x = 120.2 um, about 300 um of wire in all. The
stages that carry those wires take 167.8 ps of the path's 217.3 ps at SS
(``place11881`` 60.9 ps, the NAND2 83.2 ps, the enable's wire 23.6 ps;
``so-top-base-1``). A copy of the NAND2
and inverter beside the gate for its enable alone would remove the detour and
let the gate keep its place in the tree; that is a change to the first
round's gate rule, so the rounds run again from the first.

``gate-trial-1`` tried that change on the third round's database with
``so-top-eco3-1``'s parasitics, in an OpenROAD session of the flow's setup
that wrote nothing: it took the three delay buffers off the gate's clock pin
and put a copy of the NAND2 and the INVx5 at the gate for its enable alone,
with the same inputs. The enable's setup at SS read +57.0 ps before and
+84.0 ps after (the new nets without wires, so a little high), and the clock
of ``beat_data[61]`` came 70.9 ps earlier, to 597.8 ps, about 31 ps before the
mean that failed it at 85.5 ps after.

The copy is now the gate step's first choice (``flow/top/gate_enable.tcl``).
``gate-rule-trial-1`` ran the first round's repairs with it on the routed top
and ``so-top-base-1``'s parasitics, in a variant of its own and without a
route::

    [INFO FLW-0080] before: setup -38.0 ps, hold -18.0 ps, 143 hold and 2 setup endpoints missing
    [INFO FLW-0122] u_front/u_syndrome_dist/u_beat_gate/u_cell: enable copied from u_front/u_syndrome_dist/_593_ and u_front/u_syndrome_dist/_594_ beside the gate
    [INFO FLW-0085] u_front/u_syndrome_dist/u_beat_gate/u_cell: enable slack 85.9 ps, 0 delay buffers at its clock pin
    [INFO FLW-0080] after repair, before routing: setup 8.0 ps, hold 2.9 ps, 0 hold and 0 setup endpoints missing
    [INFO FLW-0099] 952 new cells legalized with a site of padding on either side
    [INFO FLW-0081] 1617 nets to route again

It placed 952 new cells where the round of record placed 1,466, since the
beat-clock registers no longer moved. The change is to the scripts that every
round reads, so the next ``make signoff`` runs the top's rounds again from the
first.

The run ended in 2 h 12 min: **SIGNOFF FAIL qdec**, 27 checks pass, failed
``clocks`` (above) and ``record``, open ``mutants`` (25 of 30, its pending
row). The deck passes on 456 of the die's 2,278 windows, and so do slack,
electrical, corners, equiv, lvs, routing, ir, rtl, gatesim (24 of 24), bench
(16 of 16), coverage, power, sdc, constrained, exceptions, macros, grid,
placement, structure, design, crossings, ``levels`` on the tile's run and the
goals, among them 950.5 cycles per round and the outline. ``record`` fails
because ``runs/signoff.csv`` still holds the earlier build's top figures
(1,259.1 cycles per round, 113.01 mW, 833,190 um of wire, against 950.5,
103.78 mW and 918,380 um here) and not the bench's three new ``frame_reads``
figures; the run was not recorded, since it is not the top of record.

Third ECO round (``rebuild-eco3-1``)
------------------------------------

The round (``make .../eco3/eco.done``, eef147c, 8 threads) first ran flat
timing's slow session on ``so-top-eco2-1`` and ``so-tile-9``
(``make flat-skew-report``, ``flat-eco2``): setup still -61.1 ps at the scan outputs, hold at
SS now +3.7 ps, and the same port skew (tile 0 103.9 ps, tile 4 59.3 ps, tile 5
55.0 ps). On that report and on the two scan outputs of the tile's list
(``make tile-pin-list``: ``scan_out[1]`` 2,539 ohm, ``scan_out[0]`` 936 ohm)
its repairs read::

    [INFO FLW-0080] before: setup 8.7 ps, hold 4.9 ps, 0 hold and 0 setup endpoints missing
    [INFO FLW-0118] u_tile_0: station leads the tile's port registers by 63.6 ps, 3 delay buffers at its clock pin
    [INFO FLW-0118] u_tile_1: station leads the tile's port registers by 62.0 ps, 3 delay buffers at its clock pin
    [INFO FLW-0118] u_tile_4: station leads the tile's port registers by 36.9 ps, 2 delay buffers at its clock pin
    [INFO FLW-0118] u_tile_5: station leads the tile's port registers by 36.9 ps, 2 delay buffers at its clock pin
    [INFO FLW-0121] tile output pins: 16 buffers
    [INFO FLW-0070] hold round 2: 3 endpoints under 5 ps (...), 3 given 4 buffers, 0 without setup room or on a port; worst hold now 5.0 ps
    [INFO FLW-0080] after repair, before routing: setup 0.3 ps, hold 5.0 ps, 0 hold and 0 setup endpoints missing
    [INFO FLW-0081] 108 nets to route again

Tiles 2, 3, 6 and 7 (13.2 to 18.3 ps) got none. The route ended its passes
with 0 markers (1,070, 61, 47, 4, 3, 3, 0) in 45 minutes of detailed route,
19.3 GB at its peak; every pin buffer stands within 2.6 um of its pin.
``so-top-eco3-1``, its sign-off extraction:

.. list-table::
   :header-rows: 1

   * - check
     - ``so-top-eco2-1``
     - ``so-top-eco3-1``
   * - setup, func SS (registers)
     - +18.1 ps
     - +18.1 ps
   * - output setup, func SS
     - +9.7 ps
     - -18.0 ps (``scan_out[7]``, 1 endpoint)
   * - hold, FF
     - +4.9 ps
     - -0.6 ps (2 endpoints, tile 5's ``syn_data[12]`` input)
   * - hold, TT
     - +7.5 ps
     - +7.1 ps
   * - hold, SS
     - +8.5 ps
     - +8.0 ps

Both misses come from the round's own reading. On the tile's views the scan
output's arc is 12.5 ps faster into the new buffer's pin than into the whole
wire (387.7 against 400.2 ps at SS), and the buffer adds 33.2 ps; the path
to ``scan_out[7]``, which crosses the die through five more buffers, reads
27.7 ps less than in the second round. The ECO read +0.3 ps there, because it keeps the extracted wire of
the pin's old net on the net that now ends at the new buffer. Tile 5's clock
pin buffers are new nets without wires in the ECO's reading, so it read the
tile's clock too early. The fourth round reads both nets extracted.

Flat timing on the third round (``flat-eco3``)
----------------------------------------------

``make flat-timing-slow`` and ``make flat-timing-fast`` with
``FLAT_WORK=build/flat-eco3 FLAT_TOP_OUT=build/signoff/qdec-eco3``, side by
side, on ``so-top-eco3-1`` and ``so-tile-9``:

.. list-table::
   :header-rows: 1

   * - check
     - ``flat-eco1`` (first round)
     - ``flat-eco3`` (third round)
   * - setup, SS
     - -61.7 ps (``scan_out[3]``), -56.1 ps (``scan_out[7]``), TNS -117.7 ps
     - -43.5 ps (``scan_out[7]``), TNS -43.5 ps
   * - hold, SS
     - -6.6 ps (one input-port path)
     - +7.6 ps
   * - hold, FF
     - not run
     - -6.0 ps on 15 endpoints, TNS -34.1 ps (573 under 10 ps)
   * - port skew, SS, worst tile
     - tile 0 103.9 ps; tile 4 59.2, tile 5 55.0, tile 1 48.9
     - tile 0 63.3 ps; every other tile within 45.4 ps
   * - port skew, FF, worst tile
     - not run
     - tile 0 49.1 ps; every other tile within 40.4 ps

The delay buffers moved the four tiles' port registers later by 27 to 29 ps
each at SS, not the 20 ps that the rule assumes, so tiles 0, 1, 4 and 5 now
sit 9.5 to 25.7 ps after their stations instead of 37 to 64 ps before them.
Tile 0's worst is still ``syn_kind[1]`` in its station, whose clock passes a
clock-slew buffer from the flow's route repair that takes 52.5 ps at SS
behind a long leaf wire, about 60 ps after its leaf's other registers. The
fifteen hold misses at FF are all inputs of tile 5 from its station, whose
margin the round's clock pin buffers took while the ECO read those buffers'
new nets without wires; the fourth round's flat hold list names them. At
``scan_out[7]`` the pin buffer now takes the tile's 2.5 kOhm into its own pin
alone (79.6 ps with that wire), and the path then crosses the die through five
buffers that take 456.6 ps, and 19.0 ps more of wire to the port, which the
next round's setup repair reads on sign-off's extraction (-18.0 ps there).

Rounds again from the first, with the gate step's enable copy
--------------------------------------------------------------

The gate step's change (798198b) reaches every round, so ``make
.../eco4/eco.done`` ran the rounds again from the first on the kept
``build/``, at 8 threads. Before it, the third and fourth rounds got their
changes, in files that the first two rounds do not source (the Makefile's
``TOP_ECO_SCRIPTS_EARLY``, a242bd5):

- ``clock_retap`` (2c5d861, ``flow/top/tile_clock.tcl``): a register that the
  base flow's clock-slew repair left behind a BUFx4 of its own more than 40 um
  from its leaf buffer moves to the nearest leaf net of its clock within 25 um,
  through the same clock gates and inverters, and the slew buffer goes. On the
  base route these are four station registers: ``g_spine[0]``'s
  ``cfg_distance[4]`` (66.3 um from its leaf) and ``syn_kind[1]`` (92.7 um),
  the worst of tile 0's port skew in ``flat-eco3``, and ``g_spine[3]``'s
  ``cfg_req_wdata[16]`` and ``[23]`` (74 and 75 um), the worst of tile 3's
  (43.9 ps). Each finds a leaf within 3.9 to 15.4 um.
- The tile clock-pin rule counts 28 ps a BUFx4, as ``flat-eco3`` measured (27
  to 29 ps), where it assumed 20; and each input pin of a tile that gets
  buffers is held to 25 ps more in the round's hold repair (e10e8a4), for the
  buffers' nets that the round reads without wires.
- ``make flat-setup-list`` and ``flow/top/flat_setup.tcl`` (e10e8a4): the slow
  flat session writes every endpoint under 10 ps of setup, and the third and
  fourth rounds raise the output delay of each listed output port by its flat
  offset and 5 ps for the setup repair alone. ``flat-eco3-setup`` (the slow
  session again on ``so-top-eco3-1``) listed ``scan_out[7]`` alone at
  -43.5 ps.

Two trials ran the third round's repairs with these files on the earlier
second round's database and parasitics (``eco2`` of 798198b's parent), without
a route. ``round3-trial-1``, with ``flat-eco3-setup``'s report and list::

    [INFO FLW-0131] scan_out[7]: flat -43.5 ps, here 8.7 ps, output delay 57.2 ps more for the setup repair
    [INFO FLW-0124] g_spine\[0\].u_station/syn_kind\[1\]$_DFF_P_: from clock_slew_218959 (92.7 um from its leaf clkbuf_leaf_33_core_clk) to clkbuf_leaf_31_core_clk, 12.7 um away
    [INFO FLW-0125] 4 registers moved off clock-slew buffers to a nearer leaf
    [INFO FLW-0120] tile clock pins: 0 delay buffers
    [INFO FLW-0121] tile output pins: 16 buffers
    [INFO FLW-0080] after repair, before routing: setup 19.1 ps, hold 5.0 ps, 0 hold and 0 setup endpoints missing

The setup repair took ``scan_out[7]`` from -60.2 ps on the raised delay to
+3.6 ps by 17 resizes, which is +60.8 ps once the delay is set back. That
report is of the third round, whose clock-pin buffers had already brought the
tiles into line, so no tile got a buffer; ``round3-trial-2`` changed tile 5's
line to a 40 ps lead, and tile 5 got one buffer and its 281 input pins 25 ps
more hold target.

First round (``rebuild-eco1-4``, ``rebuild-eco1-5``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs read as in ``gate-rule-trial-1``::

    [INFO FLW-0080] before: setup -38.0 ps, hold -18.0 ps, 143 hold and 2 setup endpoints missing
    [INFO FLW-0097] slew: 62 drivers swapped for stronger twins, 0 still over 288 ps
    [INFO FLW-0122] u_front/u_syndrome_dist/u_beat_gate/u_cell: enable copied from u_front/u_syndrome_dist/_593_ and u_front/u_syndrome_dist/_594_ beside the gate
    [INFO FLW-0085] u_front/u_syndrome_dist/u_beat_gate/u_cell: enable slack 85.9 ps, 0 delay buffers at its clock pin
    [INFO FLW-0070] hold round 2: 83 endpoints under 5 ps (...), 76 given 99 buffers, 7 without setup room or on a port; worst hold now 2.9 ps
    [INFO FLW-0080] after repair, before routing: setup 8.0 ps, hold 2.9 ps, 0 hold and 0 setup endpoints missing
    [INFO FLW-0081] 1617 nets to route again

The route's passes read 18,050, 1,337, 758, 12, 6 and then 2 markers, the
same M6 spacing and end-of-line pair as in ``rebuild-eco1-2``, between
``cts_hold_net_635218589`` and tile 7's obstruction in the strip inside its
west edge (now at y = 105.4 um). The hold buffer on that net was upsized
again for slew (BUFx2 to BUFx3), so its wires were routed anew. The route's
own two marker repairs in the same session, each a detailed route of about
40 minutes with that net's wires taken off, ended with the same two markers
at the same place, and the stage failed on them (FLW-0100) after 2 h 40 min.
The repair in a new session on the saved database had cleared the same pair
in ``rebuild-eco1-3``, so the route now makes its marker repairs that way
(6f8abb4, ``make top-eco-route-resume``, up to twice). ``rebuild-eco1-5`` ran
that repair on the saved database, then the round's final report and GDS;
the round's stamp was then set by hand, since the stage's own recipe had
stopped on the failure, and the rounds went on from the first round's
sign-off extraction.

``so-top-eco1-2``, the round's sign-off extraction, read setup +8.3 ps at SS,
hold +9.1 ps at SS and +7.8 ps at TT, and hold -0.06 ps at FF on one endpoint
(``u_front/syn_wake[3]``), which the second round reads. ``rebuild-eco1-1``'s
first round had read -4.8 ps at FF on three scan inputs behind the beat gate's
delay buffers (``so-top-eco1-1``).

Sign-off's ``clocks`` check alone on the first round (``so-top-eco1-clocks``,
``--only parasitics,clocks`` with its own ``--out``) passes all 16 items: the
core clock's port skew is 45.2 ps at SS against 50 ps, at
``u_front/u_herald_ingest/queue_word[2][6]``, 32.6 ps at TT and 25.9 ps at FF,
and the worst clock slew is 52.6 ps at TT against 60 ps. In
``so-top-eco2-full`` the same check failed at 85.5 ps on the beat-clock
registers behind the gate's delay buffers; the enable copy leaves them none.

The rounds after the first did not run in that ``build/``: the folder that it
links to was empty when the work went on, so every result of the
rebuild above had to be made again.

Clean run from an empty ``build/`` (``clean-1``)
------------------------------------------------

``clean-1`` is ``make -j2 signoff FLOW_THREADS=8 SIGNOFF_RUN_JOBS=6
SIGNOFF_RECORD=--record`` on 584ce6d, from an empty ``build/``, with the
tile's flow to its views made first by ``make tile-views FLOW_THREADS=6``
(07ddb9e, whose flow inputs 584ce6d leaves unchanged; it changes only the
Makefile's order of the sign-off targets). With ``-j2`` the top's flow runs
beside the tile's ECO (``top-routed``), and its final stage and first two ECO
rounds beside the tile's sign-off (``signoff-top-rounds``, after
``tile-eco-done``, whose GDS the final stage merges). The third round waits
for the tile's sign-off, whose extraction ``flat-setup-list`` reads.

At pinned thread counts the flow repeats the earlier runs exactly, so far:

.. list-table::
   :header-rows: 1

   * - step
     - earlier run
     - ``clean-1``
   * - tile flow to its views, 6 threads
     - ``rebuild-tile-2``: 2,282 hold buffers after the tree, 0 route violations
     - the same figures, 0 violations after 5_2_route's passes; 1 h 25 min in all (detailed route 51 min), beside a CI dry run
   * - tile extraction (``qdec_tile-base``)
     - ``so-tile-7``: hold -1.36 ps at FF, 3 endpoints
     - the same, in 141 s
   * - tile ECO, 8 threads
     - ``tile-eco-4``: 12 hold buffers, fast hold -1.21 to +3.14 ps
     - the same, 23 min
   * - tile sign-off, ``-j 6``
     - ``so-tile-10``: SIGNOFF PASS qdec_tile
     - **SIGNOFF PASS qdec_tile**, 27 checks pass, setup +36.7 ps, hold +3.3 ps (FF), mutants 27 of 30; ``runs/signoff.csv`` unchanged by ``--record``; 50 min beside the top's global route
   * - tile views (``views-tile``)
     - ``views-tile-2``: VIEWS PASS
     - written (``build/views/tile/views.done``)
   * - top's tree and repair, 8 threads
     - ``rebuild-top-2``: 924 boundary endpoints held to 15 ps more, 6,575 + 128 + 15 hold buffers, worst hold +9.8 ps
     - the same
   * - top's global route and its repair
     - ``rebuild-top-3``: no overflow, 1,014,785 um; 541 boundary endpoints held
     - the same: no overflow, 1,014,785 um, 541 endpoints, 886 + 9 hold buffers
   * - top's detailed route and final stage
     - ``rebuild-top-3``: 0 violations in 1 h 42 min; final report -47.0 ps of setup
     - 0 violations in 84 min; final report -47.0 ps; the top's flow took 2 h 41 min in all (global placement 17 min, global route with its repair 35 min)
   * - top extraction (``qdec-base``)
     - ``so-top-base-1``
     - the same five misses: setup -38.0 ps at the beat gate's enable, ``scan_out[7]`` -7.7 ps, hold -17.2 ps (SS), -15.5 ps (TT) and -18.0 ps (FF, 142 endpoints); 160 s
   * - first ECO round's repairs
     - ``rebuild-eco1-4``: setup +8.0 ps, hold +2.9 ps before route, 1,617 nets
     - the same

The first round's route repeated ``rebuild-eco1-4``'s passes (18,050,
1,337, 758, 12, 6, then 2 markers) and ended in 57 minutes with the same two
M6 markers at tile 7's west strip, on ``cts_hold_net_635218589``. It wrote
``6_0_eco_route_markers.odb`` and stopped on FLW-0108, and the recipe went on
at once to the repair in a new session (``top-eco-route-resume``, FLW-0106:
1 net routed anew), which ``rebuild-eco1-5`` had run by hand. That repair was
the step running when this record was written. The round's stamp is written
only when the round ends, so the run goes on from the first round's repairs.

Rebuild on the round mend (``clean-2``)
---------------------------------------

``clean-2`` builds both levels again from an empty ``build/`` on the round
mend (838873a: every round comparison modulo 2^16, the scan ports at the shift
budget, flat timing's reference and both checks) with the bench's ``wrap``
run (328cb49). The tile's RTL, constraints and flow are unchanged, so its flow
ran first from 73c8a9d's sources (``make tile-views FLOW_THREADS=6``), then
the tile's extraction and ECO (``make tile-eco-done FLOW_THREADS=8
SIGNOFF_RUN_JOBS=6``) beside the top's flow (``make top-routed
FLOW_THREADS=8``), and the tile's sign-off once the bench was committed
(``make signoff-tile SIGNOFF_RUN_JOBS=6 SIGNOFF_RECORD=--record``), since the
tile's bench runs the top's RTL and bench around it. The steps are those of
``make -j2 signoff``, started one by one.

.. list-table::
   :header-rows: 1

   * - step
     - ``clean-1``
     - ``clean-2``
   * - tile flow to its views, 6 threads
     - 2,282 hold buffers after the tree, 0 route violations, 1 h 25 min
     - the same figures; 1 h 56 min beside a Verilator build and two benches
   * - tile extraction (``qdec_tile-base``)
     - hold -1.36 ps at FF, 3 endpoints
     - the same
   * - tile ECO, 8 threads
     - 12 hold buffers, fast hold -1.21 to +3.14 ps
     - the same; 50 min with the extraction and the views, beside the top's placement
   * - tile sign-off, ``-j 6``
     - **SIGNOFF PASS qdec_tile**, 27 checks
     - **SIGNOFF PASS qdec_tile**, 27 checks, setup +36.7 ps, hold +3.3 ps,
       mutants 27 of 30 and 16 of 20, with the mended top RTL and the new
       bench; ``runs/signoff.csv`` unchanged by ``--record``; 60 min
   * - top's tree and repair
     - 924 boundary endpoints held to 15 ps more
     - 1,033 boundary endpoints
   * - top's global route and its repair
     - no overflow, 1,014,785 um; setup -82.2 ps before the repair and -89.2 ps after it, at the beat clock gate's enable; hold +1.0 ps
     - no overflow, 912,753 um (M4 23.6%, M6 23.0% of their resources); 970
       boundary endpoints held; 1,878 + 52 hold buffers, worst hold +4.83 ps;
       setup -102.8 ps before the repair and -65.7 ps after it, at one
       endpoint, the beat clock gate's enable
       (``u_front/u_syndrome_dist/u_beat_gate/u_cell/ENA``)

The beat gate's enable is ``det_valid`` and ``det_ready`` through one AND
gate, so its path starts at the input port's budget (500 ps after the
reference register's clock) and ends at the clock gate, whose clock arrives
ahead of the registers' mean. It was the worst path of the first rebuild at
the same stage as well, and -38.0 ps at sign-off's extraction of its route
(``so-top-base-1``), and the first ECO round's gate step addresses it.

Two CI dry runs ran beside the top's detailed route at nice 19: ``ci21``
(6f3e574) failed only on the pending row of the top's mutants, which then
passed both bars (``runs/mutants.rst``), and ``ci22`` (2ef8112, the row
removed) passed in 36 min 11 s. With them and the tile's views the detailed
route's first pass took about 45 minutes and left 25,247 markers, the second
4,467 and the third 3,390, and the route then went to 195, 16, 2 and 0
markers. It ended with 0 violations and 817,345 um of wire in 2 h 11 min
(``make top-routed``, RC 0).

The top's rounds on the round mend (``clean-2``, continued)
-----------------------------------------------------------

The same ``build/`` went on with ``make -j2 signoff FLOW_THREADS=8
SIGNOFF_RUN_JOBS=6 SIGNOFF_RECORD=--record`` (faa41fe, then 8b3bb4e for the
constraint below): the top's final stage, the routed top's extraction, and
the ECO rounds. The tile's sign-off stamp was older than the commit that
removed the top's mutants row from ``signoff/pending``, which holds no row of
the tile, so the stamp was renewed by hand before the start and the tile's
sign-off was not repeated then.

``so-top-base-2`` (``--only parasitics,slack`` on the routed top) read setup
-3.004 ns at SS in ``func`` from ``scan_in[3]`` to
``u_merge/slot_data[419]$_DFFE_PP_/SI``, 9 endpoints, the first flip-flop of
each chain behind ``scan_in[0]`` to ``scan_in[7]``. Those ports took the
3,500 ps shift budget against the 1 ns core period, and only the flow's mode
dropped their setup check. 8b3bb4e drops it outside ``shift``, as for
``scan_out``, with the netlist proof of ``make scan-paths``
(``doc/verification.rst``, Scan paths outside shift; ``scan-paths-1`` on this
extraction's netlist: each of the eight inputs reaches one ``SI`` pin, whose
``SE`` is ``scan_en`` through buffers). The flow's mode has the same two
exceptions as before, so the rounds are unchanged by it. On the new
constraints the ``sdc``, ``constrained`` and ``exceptions`` checks pass on the
routed top (``so-top-sdc-1``, 16 min). Apart from the scan inputs the
extraction read hold -15.5 ps at FF (199 endpoints) and -5.7 ps at TT (16).

.. list-table::
   :header-rows: 1

   * - round
     - repairs (the round's own log)
     - route
     - sign-off extraction after it
   * - first (``clean2-eco1``)
     - before: setup -13.8 ps, hold -15.5 ps; the beat gate's enable copied
       beside the gate (enable slack 84.9 ps, no delay buffer at its clock
       pin); 673 boundary endpoints held to 15 ps more; 1,458, 345, 10 and 1
       hold buffers in four passes; 27 drivers upsized for slew; after:
       setup +19.0 ps, hold +5.0 ps; 1,883 new cells
     - 3,122 nets and 11,121 scan nets anew; 13,103, 775, 482, 5 and 0
       markers, 97 min
     - ``so-top-eco1-3``: setup +4.9 ps (``det_valid`` to
       ``u_front/syn_wake[5]``), hold -6.2 ps at FF on 4 endpoints
       (``port_beat[0]`` to ``beat_index[0]`` in the front's distributor)
   * - second (``clean2-eco2``)
     - 18 boundary endpoints; 35 and 9 hold buffers; 2 drivers upsized;
       after: setup +4.8 ps, hold +5.1 ps; 44 new cells
     - 84 nets; 347, 99, 98, 7, 7 and 0 markers, 77 min beside two sign-off
       runs
     - ``so-top-eco2-2``: every slack item passes, setup +4.4 ps, hold
       +4.8 ps
   * - third (``clean2-eco3``)
     - flat setup list of 3 endpoints (none an output port); 3 registers moved
       off clock-slew buffers to a nearer leaf; delay buffers at the tiles'
       clock pins for the flat port skew below (2, 3, 1, 1, 2, 2, 0 and 1 for
       tiles 0 to 7), with each such tile's 281 input pins held to 25 ps more
       hold; 398 boundary endpoints; 905, 468 and 14 hold buffers; after:
       setup +4.4 ps, hold +5.0 ps; 1,399 new cells
     - 1,887 nets; 5,040, 423, 358, 15 and 0 markers, 83 min beside the
       tile's sign-off, a sign-off run of the top and a CI dry run
     - ``so-top-eco3-2``: setup +4.9 ps, hold -2.2 ps at FF on one endpoint
       (``u_east_to_centre/q[1]`` to ``g_spine[3].u_station/request_arg[8]/SI``,
       a scan path), both modes; the fourth round reads it

The complete sign-off run of the first round (``so-top-eco1-full``,
``signoff run signoff/qdec.toml -D top=eco -j 6 --out
build/signoff/qdec-full-eco``, 8b3bb4e, not recorded, beside the second
round) passes clocks (the port skew that failed the first rebuild's second
round), lvs, routing, ir, gatesim (24 of 24), bench (16 of 16), coverage, rtl,
mutants (26 of 30, 19 of 20 in control logic), power, sdc, constrained, exceptions, macros, grid, placement,
structure, design, crossings, equiv, corners, drc (the deck on 456 of the
die's 2,278 windows), levels and goals. It ended in 2 h 49 min with
**SIGNOFF FAIL qdec**, 27 checks passed: it fails ``record``, since
``runs/signoff.csv`` still holds the earlier build's top figures (1,259.1
cycles per round and 113.01 mW against 950.5 and 103.93 mW here, 8 exceptions
against 10, and no ``frame_reads`` figures), slack on that
round's four hold misses, and electrical on one slew at SS,
``g_spine[4].u_station/_1058_/Y`` at 381.3 ps against 320, an INVx1 into
tile 4's ``seq_mirror_data[3]`` (29.6 fF, 1.19 kOhm in one segment). The
second round's repair_design resized it to an INVx2 (``RSZ-0039``, one
instance, ahead of the round's own slew step, which swapped two more
drivers); a probe session read the driver's master in that round's database,
and read the same 381.3 ps on the first round's parasitics with one corner
loaded, as sign-off does, and with the round's two.

Flat timing on the second round (``flat-clean2-eco2``, the third round's
``make flat-setup-list`` on ``so-top-eco2-2`` and the tile's sign-off,
8b3bb4e) counted its port budgets from the top's sign-off reference register
at SS and passed setup (+4.4 ps, the same three ``syn_wake`` endpoints as
sign-off) and hold at SS (+15.5 ps). It failed port skew at three tiles: tile
0 126.4 ps (the station's ``syn_valid``, which sat on a clock-slew buffer
96.6 um from its leaf), tile 4 85.3 ps and tile 1 64.6 ps, against 50 ps.
The tiles' port registers are clocked 15 to 97 ps ahead of their stations'
(mean 588.5 to 669.9 ps against 683.2 to 686.1 ps), which the third round's
clock-pin buffers take up.

Committing 8b3bb4e made the tile's sign-off stamp older than its inputs
again (the top's SDC and the new test cases are among them), so the same
``make`` ran the tile's sign-off again beside the third round
(``so-tile-11``): **SIGNOFF PASS qdec_tile**, 27 checks, setup +36.7 ps,
hold +3.3 ps, mutants 27 of 30 and 16 of 20, the figures of ``clean-2``;
``runs/signoff.csv`` is unchanged by ``--record``.
