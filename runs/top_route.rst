Top routing on the rebuilt tile
===============================

These runs take the top from the current RTL (b0701b5) to a routed database.
The top was placed (``top-place-5``) with views of the placed tile, since the
pin sides and the size do not change after placement. Its clock tree and
everything after it read the views of the routed tile (``tile-final-4``).

First route attempt
-------------------

``top-route-1`` (a695f21, the previous RTL) was stopped in the repair after
global route, where its worst hold endpoint stayed at -17.7 ps for over 500
rounds. The log shows that the repair was not stuck. It had started from
2,061 hold misses and -5,039 ps in all and was at -584 ps when it was
stopped::

          0 |       0 |       0 |            0 |    +0.0% | -35.071 | -5038.574 | g_spine[6].g_ring_staged.u_ring_pipe/out_data[65]$_DFF_P_/D
        530 |       0 |      88 |            0 |    +0.0% | -17.655 |  -584.139 | g_spine[6].u_station/request_node[12]$_DFF_P_/D

A scratch session on that run's tree (``top-grt-diag``) timed the same
endpoint on placement and on global-route parasitics at FF. The tile's clock
pin came 17 ps later on global-route wires, and the station's register 35 ps
later, because its clock runs through the core clock gate and eight levels of
BUFx24 with a long last net::

    placement:     u_tile_6/clk 294.1   station CLK 527.2   slack +11.0
    global route:  u_tile_6/clk 311.1   station CLK 562.4   slack  -7.0

The worst hold slack fell from -25.8 to -47.6 ps in the same session. The
repair after the tree therefore takes a 30 ps hold margin
(``flow/top/post_cts.tcl``).

Tree on the current RTL
-----------------------

``top-route-5`` built the tree with that margin. The balance script brought
the trees together at SS (gated 671 ps, free 663 ps, the tiles' registers
658 ps), but hold repair found 15,659 endpoints under the margin, inserted
16,068 buffers and left -75.2 ps. The worst endpoints are scan inputs and
spine registers. A scratch session on the tree (``top-cts-hold-diag``) shows
the cause on the worst one, a scan path from a ring pipe on the free register
tree to the crossbar on the gated tree::

    launch, free tree:    16 delay buffers of 14.1 ps (FF) or 25.6 ps (SS)   CLK at 403 ps (FF), 699 ps (SS)
    capture, gated tree:  ICG, eight BUFx24, last net 91.9 ps at both corners  CLK at 533 ps (FF), 652 ps (SS)

The free tree is balanced to the gated one by a string of delay buffers,
whose delay nearly halves at FF, while the gated tree's last nets are long
and their wire delay hardly changes. The two trees agree at SS and are 130 ps
apart at FF. Since the idle-power change, the front units, the correction
merge and the register block's core side have trees of their own behind
their gates, so many more paths cross between the trees than in
``top-cts-4``. The path has 793 ps of setup slack, but the repair added only
three buffers to it.

After global route the repair found 2,182 hold misses from -104.3 ps, and
82 setup misses from -101.8 ps, the worst on the enable of the front's beat
clock gate (``u_front/u_syndrome_dist/u_beat_gate``), whose clock pin sits
near the root of its subtree. Setup repair left -63.3 ps. After 410 rounds
hold repair stood at -81.1 ps and -27,798 ps in all, and the run was stopped.

Route without repair
--------------------

Skew of this kind is for the tree, not for hold buffers, so ``top-route-6``
routes the tree of ``top-route-5`` with the repair after global route skipped
(``SKIP_INCREMENTAL_REPAIR``), and the misses are listed for sign-off. The
fix we expect to need is a tree whose last nets are short (a smaller sink
cluster diameter), so that every branch scales alike between corners, and a
balance that measures each gated subtree rather than only the core gate and
the free tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - hold buffers
   * - ``top-cts-4``
     - tree, previous RTL
     - -14.5 ps
     - +9.7 ps
     - 8,823
   * - ``top-route-5``
     - tree, 30 ps hold margin
     - 0
     - -75.2 ps
     - 16,068
   * - ``top-route-5``
     - global route, repair stopped
     - -63.3 ps
     - -81.1 ps, 2,182 endpoints at the start
     - about 1,000 more
   * - ``top-route-6``
     - routed, flow report on extracted parasitics
     - -47.2 ps, TNS -967 ps
     - -94.0 ps, TNS -29.5 ns
     - as ``top-route-5`` after the tree

``top-route-6`` took 154 minutes in global and detailed route on eight
threads, nearly all of it detailed route, which ended with 0 markers. The
final report and the GDS with the tiles' GDS merged followed. The GDS was not
run through the deck. A partial sign-off run (``so-top-6``, lock, placement,
size, grid, design, slack, electrical, routing and clocks) passed lock, size,
design, placement and grid and failed slack and electrical::

    fail setup/func/SS: -0.047242 ns (at least 0), g_spine[2].u_station/xrs_valid$_SDFF_PN0_/QN to u_sequencer/block_index[11]$_SDFFE_PN0P_/D; 67 of 23713 endpoints miss, by 0.9795 ns in all
    fail hold/func/FF: -0.10178 ns (at least 0), u_regs/quiet_count[4]$_SDFFE_PP0P_/QN to u_sequencer/tile_classes[21]$_SDFF_PN0_/SI; 1566 of 23708 endpoints miss, by 40.08 ns in all
    fail slew/func/SS: 78 pins over; worst g_spine[0].u_station/seq_arg[14]$_DFF_P_/D 1.458 ns (at most 0.32)

Hold misses -63.8 ps at SS and -89.1 ps at TT as well. Routing and clocks had
not finished when this record was written, and drc, ir, power, the function
checks and the rest were not in the run.

Tree buffers, hold at the loads and the routed tile's abstract
--------------------------------------------------------------

Experiments on the placement of ``top-place-5`` (``cts-exp``, tree, balance
and port skew as in the flow, no repair, placement parasitics) compared the
buffer lists and sink clusters by the tree's hold misses at FF before any
repair:

.. list-table::
   :header-rows: 1

   * - run
     - tree
     - hold misses
     - sum (ns)
     - worst hold (ps)
     - worst setup (ps)
   * - ``x0``
     - BUFx24 alone (``top-route-5``)
     - 2,355
     - -45.6
     - -106.0
     - -222.9
   * - ``x1``
     - BUFx12, BUFx8, BUFx4 (the tile's list)
     - 840
     - -21.9
     - -119.3
     - -208.2
   * - ``x4``
     - BUFx8, BUFx4
     - 1,014
     - -25.9
     - -131.1
     - -199.9
   * - ``x5``
     - the tile's list, clusters of 10 within 20 um
     - 1,229
     - -22.0
     - -134.7
     - -199.5
   * - ``x6``
     - the tile's list, clusters of 16 within 40 um
     - 853
     - -21.9
     - -126.1
     - -209.8

With the tile's list, the mean latency of every gated group lies within 40 ps
of the core clock's at FF (450 ps), against a spread of 60 ps with BUFx24, and
the groups behind a second gate are 30 to 75 ps later at SS, where setup has
the room. The flow now takes that list (``x1``). Smaller clusters changed
little and gave more clock pins over the slew target.

The worst endpoints of ``x1`` were scan inputs of the channel stages on the
free tree (a leaf net of 129 um) launched from spine stations at the core
clock's earliest leaves. The resizer's hold repair after the tree did not
mend them: in ``top-route-7`` it inserted 10,620 buffers in 10,730 rounds
and its total stayed at -10.2 ns. It places each buffer halfway between the
driver and the load, and on these long nets such a buffer is a repeater that
adds no delay. It was stopped. ``flow/top/hold_fix.tcl`` puts a chain of
buffers at the load pin instead, as long as the pin's setup slack allows at
the slow corner's buffer delay. On the same tree (``hold-fix-test``) one
round gave 2,559 of the 2,560 endpoints under 10 ps their buffers (5,401 in
all) and left three, all on registers whose setup slack had no room before
setup repair. After the tree, setup is repaired first, and then hold at a
10 ps margin; the rest of the drift to global-route parasitics is repaired
after global route, where register clock pins over 70 ps of slew at SS also
get a buffer beside them (``flow/top/clock_slew.tcl``; 43 pins on the tree of
``top-route-7``).

A partial sign-off run on ``top-route-6`` (``so-top-6full``) found three
shorts between top wires and the tiles' own wires and a difference between the
tile abstract that the layout was made with and the routed tile's. The top
was placed with the abstract of the placed tile, whose obstructions end
0.76 um inside the left edge and 0.13 um below the top edge of the routed
tile's, so the router used strips that the routed tile fills. ``top-route-7``
therefore took its tree database through DEF into a database read with the
routed tile's abstract before global route. A clean build places the top with
that abstract from the start.

Complete sign-off run on ``top-route-6``
----------------------------------------

``so-top-6full`` ran every check on ``top-route-6`` (16,015 s, the deck at low
priority beside the next route). Beyond the slack and slew misses of
``so-top-6``, it failed structure and crossings (six documented unread inputs
and the register bridge's crossings, which the configuration had not listed),
equiv (the tiles' scan inputs, which the stitch joins to the top's chains),
lvs (three shorts between top wires and the tiles' own, from the placed
tile's abstract), macros (that abstract against the routed tile's), clocks
(one port register 7 ps over the port-skew limit, 45 clock pins over 60 ps of
slew at TT, worst 174 ps), drc (two M4.S.1 markers at (337.99, 196.07) in the
456 windows that the deck samples of the die's 2,278), rtl (a fault of the
check, ``runs/rtl_random.rst``), levels (the tile's last complete run reads
FAIL on its rtl check) and record (no row of the top in ``runs/signoff.csv``).
Bench, coverage, gatesim, power, ir, grid, routing, placement and the timing
configuration checks passed, and mutants stood at 25 of 30. The first five
are fixed in the configuration or in ``top-route-7``.

Route of ``top-route-7``
------------------------

Detailed route took 7,457 s on ten threads (five rounds, 25,588 markers after
the first, 0 at the end), the final report 913 s and the GDS 45 s. The
database that came through DEF had lost the supply connections of every cell
(the grid check of the first sign-off attempt found 457,194 open supply pins),
since DEF carries neither the global-connection rules nor the pins that they
tie. ``global_connect`` with the flow's two rules was run on ``6_final.odb``,
which left no supply pin open, and the sign-off run (``so-top-7``) was started
again. The GDS does not change with it.

Sign-off on ``top-route-7``
---------------------------

``so-top-7`` ran every layout and timing check (lock, size, structure, design,
placement, crossings, grid, equiv, macros, lvs, routing, parasitics,
electrical, slack, corners, clocks, power, ir, sdc, constrained, exceptions)
on ``top-route-7``. The deck, rtl, gatesim and the function checks were left
out for time. lvs, macros, grid, equiv, structure and crossings now pass.

.. list-table::
   :header-rows: 1

   * - item
     - ``so-top-6`` (``top-route-6``)
     - ``so-top-7`` (``top-route-7``)
   * - setup at SS
     - -47.2 ps, 67 endpoints
     - -25.8 ps, 3 endpoints, -34.6 ps in all
   * - hold at FF
     - -101.8 ps, 1,566 endpoints, -40.1 ns
     - -50.1 ps, 944 endpoints, -13.7 ns
   * - hold at TT and SS
     - -89.1 and -63.8 ps
     - -46.7 ps (374 endpoints) and -39.2 ps (217)
   * - data slew
     - 78 pins over 0.32 ns at SS, worst 1.458 ns
     - 24 pins, worst 1.32 ns at ``g_spine[0].u_station/seq_arg[12]``
   * - clock slew at TT
     - 45 pins over 60 ps, worst 174 ps
     - 8 pins, worst 64.2 ps at ``u_activity/wake_count[19]``
   * - port skew
     - one register 6.8 ps over 50 ps
     - ``u_front/syn_kind[1]`` 10.4 ps over at SS, 3.6 ps at TT
   * - lvs
     - three shorts
     - passes

The worst setup paths run from ``g_spine[2].u_station/xrs_valid`` to the
activity monitor's clock-gate enable and two ``u_sequencer/block_index`` bits.
The worst hold paths run from the front's shared data registers into the spine
stations' syndrome registers. The flow's own final report on its extraction
read hold at -101.6 ps and setup at +39.0 ps, so the two extractions are
about 50 ps apart in hold on this design, and the ECO stage now judges by the
sign-off run's parasitics when it is given them (``QDEC_ECO_SPEF_DIR``). A first
ECO run (``top-eco-1``, on the flow's own extraction) read -100.9 ps before
repair and was stopped: its buffer steps estimated the parasitics again from
global routing, which replaced the extraction, so it then saw only 12 hold
endpoints under 5 ps. The stage now keeps the extracted parasitics loaded
while it repairs. It has not yet run to the end on the top.

Flat timing (``flat-7``, ``make flat-timing`` on ``so-top-7`` and ``so-tile-5``)
fails: hold -96.8 ps at FF (TNS -74.8 ns, worst from ``u_tile_2``'s ``xss_data``
port registers into ``g_spine[2].u_station``), setup -33.4 ps at SS (TNS
-42.1 ps, +205.5 ps at FF), and in five tiles a port register
lies 51.6 to 61.2 ps from the mean of its tile's station and port registers,
against 50 ps. The tiles' port registers arrive at 626.6 to 717.5 ps and the
stations' at 720.0 to 735.2 ps, so the tiles' own trees read up to 99 ps
earlier flat than the top's balance expected from the tiles' timing views
(227 ps inside the tile, read from the view's first table entry). The five
tiles that fail are the five whose clock pins had the slowest slews after the
tree (110 to 186 ps at SS), which that entry does not reflect; this is a
correlation, and the cause is not established.

Parasitics read back into the routed top
----------------------------------------

The 50 ps gap in hold between the flow's final report and sign-off was not a
difference between extractions. The flow's final report of ``top-route-7``
warns of instances and nets of its own SPEF that it cannot find (STA-1648 and
STA-1650, capped at 1,000 messages), and so do the first starts of the ECO:

* ``top-route-7``'s tree database went through DEF to take the routed tile's
  abstract. Its instance and net names came back with the slashes of the
  kept modules plain (``u_west_to_centre/_130_``), while 414 names that the
  tree builder wrote keep an escaped slash (``clkbuf_0_u_activity\/control_clk``).
* A SPEF with ``/`` as divider splits such a name at its slash, and the
  instance is not found. Sign-off's export renames the escaped slashes plain,
  writes its SPEF with ``|`` as divider and reads it with that divider, so it
  finds every name.

The ECO stage (``flow/top/eco.tcl``) now does the same: it renames the escaped
slashes and reads sign-off's files with the divider their header names. Its
first complete reading (``top-eco-3``, first start) gave setup -25.8 ps and
hold -50.1 ps on 944 endpoints before repair, the figures of ``so-top-7``,
where the earlier reading gave +37.3 ps and -94.6 ps on 1,200. The flow's own
final report of the base variant still reads its SPEF with ``/``, so its
slack figures for ``top-route-7`` (setup +39.0 ps, hold -101.6 ps) do not
stand. Whether a clean build, which has no DEF trip, reads its own SPEF in
full has not been checked.

Flat timing and the tiles' boundary
-----------------------------------

The flat reading of ``flat-7`` left parasitics out in the same way. Its
annotation summary (``build/flat/slow/annotation.rpt``) counted 5,308
unannotated and 4,123 partly annotated drivers, which the script wrote and did
not judge. Read again with the two files' names (``ann-A``: the top's SPEF and
two tiles' SPEF, all with ``/``), 2,105 drivers in the spine stations are
unannotated and 3,120 partly annotated. The ones looked at drive nets that
cross a tile's boundary (the stations' inverters onto ``tile_syn_data``):
each level's SPEF holds only its own side of such a net, and OpenSTA keeps
the two sides apart. Reading the top's file with ``|`` instead (``ann-B``)
lost 33,727 station drivers and 22,196 crossbar drivers, since the netlist
read from Verilog resolves these names differently from the database.

So ``flat-7``'s figures rest on boundary nets with no wire, which makes the
tile-to-station hold paths read early; they are not a measurement of the
layout, and the difference between the tiles' port registers and the stations
recorded above is not established either. ``scripts/flat_timing.tcl`` now
fails when a driver of a net with loads has no parasitics or only some, and
lists them in ``unannotated.rpt``; drivers with no loads (unread input ports,
the tree's dummy loads) are not counted.

``scripts/flat_spef.py`` now joins the two files into one flat SPEF before
the run: each boundary net becomes one net under the top's name, with the
tile's pin and port made one inner node, and every tile instance gets its own
copy of the tile's nets. Read alone in a trial session (``ann-M``), the joined
file of ``so-top-7`` and ``so-tile-5`` left no driver partly annotated and
5,360 unannotated, all of them on nets without loads (the tree's dummy loads,
the six unread input ports and 58 tile outputs that the top leaves open). The
first trial named each net driven from inside a tile after the tile's side,
and 7,366 tile output buffers then read no parasitics, because OpenSTA keys a
net's parasitics by its highest-level net. ``make flat-spef-cases`` runs the
joiner on hand-written files (``tests/cases/flat_spef``): a net into a tile
and a net out of one must come out joined, and a tile file in other units or
without the port the top connects must fail.

Flat timing on the joined SPEF (``flat-8``, ``make flat-timing`` on
``so-top-7`` and ``so-tile-5``) leaves no driver of a net with loads without
parasitics at either corner, and reads nearly what sign-off read on the tiles'
views:

.. list-table::
   :header-rows: 1

   * - item
     - ``flat-7`` (boundary nets split)
     - ``flat-8`` (joined)
     - ``so-top-7`` (tiles' views)
   * - setup at SS
     - -33.4 ps, TNS -42.1 ps
     - -26.5 ps, TNS -35.2 ps
     - -25.8 ps, -34.6 ps in all
   * - hold at FF
     - -96.8 ps, TNS -74.8 ns
     - -51.2 ps, TNS -19.8 ns
     - -50.1 ps, -13.7 ns in all
   * - setup at FF
     - +205.5 ps
     - +193.7 ps
     -
   * - port skew, worst tile
     - 61.2 ps at SS (five tiles over 50 ps)
     - 42.6 ps at SS (``u_tile_4``), 29.2 ps at FF
     -

The tiles' port registers arrive at 669.2 to 738.5 ps at SS and the stations'
at 720.0 to 735.2 ps, so the gap of up to 99 ps read in ``flat-7`` came from
the tiles' clock nets, which cross the boundary and had no wire there. Flat,
hold is 1.1 ps worse than sign-off's and its total 6.1 ns larger; both runs
fail on the same setup and hold misses of the top, which the ECO addresses.

Complete sign-off on ``top-route-7`` (``so-top-8``)
---------------------------------------------------

``so-top-8`` ran every check in both modes and every corner on ``top-route-7``
(``signoff run signoff/qdec.toml -j8 --record``, 8,019 s), and wrote the top's
first row of figures to ``runs/signoff.csv``. Beside it, ``so-tile-6`` ran the
tile's complete sign-off again (``-j4 --record``, 5,755 s): 26 checks pass and
``rtl`` is open on its ``tool:`` row alone, so the tile reads SIGNOFF OPEN.

22 of the top's checks pass, among them drc, lvs, equiv, rtl, gatesim (20 of
20), bench, coverage, routing, macros, grid, power (112.9 mW at TT on the
workload, each tile counted with its own run's 12.21 mW; the SRAMs' views are
typical-only, so this is an estimate) and ir (1.05% on VDD and 1.17% on VSS
against 1.4%, from the bump feed points). The deck ran on 456 of the die's
2,278 windows and found no marker in a judged rule; the two M4.S.1 markers of
``top-route-6`` are gone with the routed tile's abstract. Open, on their rows:
slack, electrical and clocks with the figures of ``so-top-7``, mutants (25 of
30) and goals (1,259.1 cycles per round). ``levels`` is open: it read the
earlier ``so-tile-5`` (FAIL before the tile's ``tool:`` row), which has since
been moved out of ``build/`` so that the next top run reads ``so-tile-6``.

The verdict is SIGNOFF FAIL on two items only, both because the run itself
cleared their misses: the pending rows ``qdec:drc`` and ``qdec:record``
stood for the deck's markers and the missing figures, and the command fails a
row under which nothing fails. Both rows are removed. The run was not
repeated for its verdict.

ECO on ``top-route-7`` (``top-eco-5``)
--------------------------------------

``make top-eco FLOW_THREADS=4 QDEC_ECO_SPEF_DIR=build/so-top-7/parasitics``
(``flow/top/eco.tcl`` of 4b13532) read sign-off's parasitics of
``so-top-7`` and repaired in this order, with the extraction kept loaded:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - after it
   * - before repair
     -
     - setup -25.8 ps, hold -50.1 ps, 944 hold and 3 setup endpoints missing
   * - clock slew over 55 ps at SS
     - 29 register clock pins given a BUFx4 beside them
     - worst 54.1 ps at SS
   * - port registers ahead of the mean
     - 7 port registers on 3 leaves given delay buffers (one round)
     - none more than 15 ps ahead of the mean (729 ps at SS)
   * - slew (``repair_design``, 10% margin)
     - 10 violations: 5 cells resized, 4 buffers
     -
   * - clock-gate enable
     - ``u_activity/u_clock_gate``: 25.8 ps short, 2 delay buffers at its clock pin
     -
   * - setup (``repair_timing``)
     - 1 cell resized, 1 cloned
     - setup +6.5 ps
   * - hold at the load pins (5 ps margin, 3 rounds)
     - 2,591, 282 and 5 buffers; 1 endpoint without setup room
     - hold +3.6 ps, 0 endpoints missing

4,165 nets were then routed again. The same stage was killed once in
detailed route (``top-eco-4``), out of memory beside two sign-off runs: the
incremental route of the whole top took 17 GB at four threads.

The incremental route of ``top-eco-5`` ran its first pass in about an hour
(2,712 markers at 90%), brought the markers to 694 in its second, and stopped
at the start of its third with DRT-1231: the SE pin of
``u_front/u_syndrome_dist/word_row[1]`` had no access point. That net was not
among the 4,165 routed again. The ECO stage now catches such a stop, takes
the wires off the nets of the pins that the router named, and routes again, up
to three times. ``top-eco-6`` ran the stage so on eight threads (e63f0a4):
the same repairs to the same figures, two passes of the route in 70 minutes,
and the same stop at the start of the third pass on the same pin. The retry
then took the wires off that pin's net (``net13702``) and started the route
again, from its first pass: the router had kept none of its work. That second
route was stopped with the session, before its end. So the retry costs a whole
route, and whether it clears the stop is not known; finding the pins without an
access point before the route, and the cause on this scan flop, is the next
step. No ECO database has been routed to the end or signed off.

Tie nets and the route's stops on scan pins (``top-eco-7`` to ``top-eco-9``)
---------------------------------------------------------------------------

The 24 slew misses of ``so-top-8`` are not on driven nets. Four tie cells of
the sequencer hold ``seq_arg[15:12]`` at 0 for all eight spine stations, and
each drives 120 fF of wire across the die (1.32 ns of slew at SS).
``repair_design`` leaves constant nets alone, and a timing read of the
repaired database of ``top-eco-7`` on sign-off's parasitics still found 19
of the pins over the limit. The ECO now gives every load more than 10 um from
its tie cell a tie cell of its own and removes a tie cell left without loads:
32 placed and 4 removed on ``top-route-7``. The repairs and global route are
saved as ``6_0_eco_grt.odb``, and the detailed route is a stage of its own
(``make top-eco-route``), so that a stopped route starts again from there in a
few minutes.

The route stopped twice more on DRT-1231, each time in its third pass, when
the router began to rip up nets that the ECO had not touched:

.. list-table::
   :header-rows: 1

   * - run
     - nets routed anew from the first pass
     - stop
   * - ``top-eco-7`` (57cd2eb, 12 threads)
     - the 4,165 touched nets and ``net13702``
     - ``g_spine[4].u_config_pipe/out_data[42]``, SE, third pass at 10%
   * - ``top-eco-8`` (ab73287)
     - the above, ``net13598`` and the 363 nets on SE pins
     - SI of ``g_spine[5].u_station/config_rsp_data[4]`` and of
       ``u_sequencer/tile_odd[16]``, third pass at 80%
   * - ``top-eco-9`` (0f52464)
     - the above and every net on an SE or SI pin, 11,202 in all
     - none

All five pins that stopped a route are SE or SI pins of scan flip-flops on
nets routed before the ECO, and no net routed anew from the first pass has
stopped one. The pin access step reported no pin without access point in any
of these runs (``#stdCellPinNoAp = 0``), so which pins the third pass will
find without one is not known beforehand. Each stop cost the route's first two
passes, about 45 minutes at 12 threads.

``top-eco-9`` routed to the end: 15,518 markers after the first pass, 1,520,
1,058, 24 and then 0 in the eighth, in 68 minutes at 12 threads (peak 18.7 GB),
then fill, the final report and the GDS. The ECO's own slack on its own
extraction (setup +53.2 ps, hold -95.9 ps) does not stand: the extraction
written with ``|`` as divider turned the slashes of 2,002 flat names into
dividers, and those nets were read back without parasitics, as in the flow's
final report of ``top-route-7``.

Sign-off on ``top-eco-9``
-------------------------

``so-top-9t`` ran the timing checks (``--only
parasitics,slack,clocks,electrical,corners,sdc,constrained,exceptions``, 714 s)
and ``so-top-9l`` the logic and layout checks but the deck, on the ECO's
database (``-D top=eco``).

.. list-table::
   :header-rows: 1

   * - item
     - ``so-top-8`` (``top-route-7``)
     - ``so-top-9t`` (``top-eco-9``)
   * - setup at SS
     - -25.8 ps, 3 endpoints
     - -12.2 ps, 3 endpoints (``g_spine[2].u_station/xrs_valid`` to
       ``u_sequencer/block_index[11]``)
   * - hold at FF
     - -50.1 ps, 944 endpoints
     - -29.5 ps, 28 endpoints (``u_regs/cfg_req_valid[5]`` to the SI pin of
       ``u_activity/wake_count[20]``)
   * - hold at TT and SS
     - -46.7 and -39.2 ps
     - -25.4 ps on 8 and -12.6 ps on 4 endpoints
   * - slew
     - 24 pins, worst 1.32 ns
     - 1 pin, 321.9 ps at ``g_spine[7].u_station/_1127_/Y`` against 320 ps
   * - clock slew at TT
     - 8 pins, worst 64.2 ps
     - 5 pins, worst 86.5 ps at ``u_activity/wake_count[27]``
   * - port skew at SS and TT
     - 60.4 and 53.6 ps at ``u_front/syn_kind[1]``
     - passes

``so-top-9l`` (``--only
size,equiv,rtl,structure,crossings,gatesim,placement,macros,grid,routing,antenna,power,ir,lvs``,
3,130 s at three jobs) passed all 13 checks that apply (antenna has no rules
in the kit): equiv and rtl on the ECO's netlist with its split tie cells,
gatesim 20 of 20, routing, lvs, power 113.0 mW at TT (an estimate on the
SRAMs' typical views) and ir 1.05% on VDD and 1.17% on VSS against 1.4%. The
deck and the function checks were not run on the ECO's database.

The three clock pins at 88 to 91 ps (SS) sit directly on
``clkbuf_2_0__f_u_activity/control_clk``, a BUFx12 with nine loads, whose net
the ECO routed again after moving four of its loads onto buffers of their
own. The worst hold path ends at another register of the same counter,
``wake_count[20]``, whose clock pin the ECO gave a buffer of its own, so its
clock now comes later. We did not sort the other 27 hold misses by cause.

Flat timing on ``top-eco-9`` (``flat-9``)
-----------------------------------------

``make -k flat-timing FLAT_TOP_OUT=build/so-top-9t FLAT_TILE_OUT=build/so-tile-6``
joined the two levels' SPEF of each corner and left no driver of a loaded net
without parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flat-8`` (``top-route-7``)
     - ``flat-9`` (``top-eco-9``)
   * - setup at SS
     - -26.5 ps, TNS -35.2 ps
     - -12.2 ps, TNS -29.3 ps
   * - hold at FF
     - -51.2 ps, TNS -19.8 ns
     - -29.5 ps, TNS -835.3 ps
   * - setup at FF
     - +193.7 ps
     - +195.6 ps
   * - port skew, worst tile
     - 42.6 ps at SS, 29.2 ps at FF
     - 41.4 ps at SS (``u_tile_4``), 30.9 ps at FF

The worst slacks equal sign-off's on the tiles' views. The hold TNS is larger
than sign-off's -0.22 ns because flat timing also counts the endpoints inside
the tiles; we did not split it by level.

Second round (``top-eco2-1``)
-----------------------------

``make top-eco TOP_ECO_FROM=eco TOP_ECO_VARIANT=eco2 QDEC_ECO_ROUTE_SCAN_NETS=0
FLOW_THREADS=12 QDEC_ECO_SPEF_DIR=build/so-top-9t/parasitics`` (60072c4) read
``so-top-9t``'s parasitics and gave 5 clock pins a buffer (worst 53.4 ps at SS
after), resized 7 cells for setup and added 194 hold buffers in three rounds:

.. list-table::
   :header-rows: 1

   * - reading
     - setup at SS
     - hold
   * - before repair (equal to ``so-top-9t``)
     - -12.2 ps, 3 endpoints
     - -29.5 ps, 28 endpoints
   * - after repair, before routing
     - -2.0 ps, 2 endpoints (``u_sequencer/block_index[12]``)
     - -8.1 ps, 2 endpoints, 3 without setup room

So the round would not have cleared timing even before its route. The setup
paths run from ``g_spine[2].u_station/xrs_valid`` to the sequencer's
``block_index``, where ``repair_timing`` found no buffering move
(RSZ-0075) and stopped at -2.0 ps. Its route of 369 nets ran its first pass
(516 markers) and was killed out of memory in the second, beside a sign-off
run, the flat timing and a CI trial's Verilator build. It has not been run
again.

Second round again (``top-eco2-2``) and its sign-off (``so-top-10``)
--------------------------------------------------------------------

Two changes went into the round (78da92d). The setup miss of ``top-eco2-1``
sits at registers whose launch register, ``g_spine[2].u_station/xrs_valid``,
is clocked 83 ps after them at SS, while their own outputs have over 400 ps of
setup slack (probe on ``top-eco-9`` with ``so-top-9t``'s parasitics). So a
register whose D input still misses setup after ``repair_timing`` now gets
delay buffers at its clock pin (``flow/top/useful_skew.tcl``). And the three
hold endpoints left without setup room (``u_front/syn_wake[5]``: hold -8.1 ps,
setup 40.5 ps) were blocked by the 30 ps of setup slack that the hold buffers
kept; on sign-off's extraction the ECO keeps 10 ps.

``make top-eco TOP_ECO_FROM=eco TOP_ECO_VARIANT=eco2
QDEC_ECO_ROUTE_SCAN_NETS=0 FLOW_THREADS=12
QDEC_ECO_SPEF_DIR=build/so-top-9t/parasitics``:

.. list-table::
   :header-rows: 1

   * - reading
     - setup at SS
     - hold
   * - before repair (equal to ``so-top-9t``)
     - -12.2 ps, 3 endpoints
     - -29.5 ps, 28 endpoints
   * - after repair, before routing
     - +5.5 ps
     - +0.9 ps
   * - sign-off, ``so-top-10``
     - +5.6 ps at SS
     - -14.3 ps at SS (2 endpoints), -14.7 ps at TT and -14.8 ps at FF
       (3 endpoints each)

The round buffered 5 clock pins for slew, resized 7 cells, gave
``u_sequencer/block_index[11]`` and ``[12]`` one BUFx4 each at their clock
pins, and added 198 hold buffers in three rounds; 378 nets were routed again.
The route ended with 0 markers in 49 minutes at 12 threads (40 minutes of
detailed route, 19.6 GB at its peak), with no DRT-1231 stop although the scan
nets kept their wires.

``so-top-10`` is the complete sign-off run on this database (``signoff run
signoff/qdec.toml -D tile_report=build/so-tile-6/report.json --record -j 6``).
Its timing checks, the first to end, read:

* setup passes at every corner (+5.6 ps at SS), and the clock slew at TT
  passes;
* hold misses on three endpoints, all at ``u_activity/wake_count[27]`` and its
  neighbours in the wake counter, worst from ``u_core_reset/hold`` to
  ``wake_count[27]/D``. Its clock pin got a BUFx4 for slew in this round, and
  that buffer takes 53 ps at FF from the leaf driver
  ``clkbuf_2_0__f_u_activity/control_clk``. The ECO had read +0.9 ps there:
  once the buffer is in, the leaf net's extracted parasitics no longer match
  its pins, and the ECO reads that clock without its wire;
* one pin is still over the slew limit, ``g_spine[7].u_station/_1127_/Y``
  (an INVx2 into a tile's input) at 321.9 ps against 320. ``repair_design``
  found it, reported it repaired and changed nothing, because it sizes by its
  own wire estimate rather than by the extracted parasitics.

Third round (``top-eco3-1``)
----------------------------

Two more changes went in (315b80b). Every driver still over 288 ps (320 ps
less the 10% slew margin) on the extracted parasitics after ``repair_design``
is swapped for the next stronger cell of the same function and threshold
voltage (``flow/top/slew_upsize.tcl``). And a register whose clock pin the
round buffers is held to 25 ps more hold margin, since the ECO reads its
clock without the leaf wire.

``make top-eco TOP_ECO_FROM=eco2 TOP_ECO_VARIANT=eco3
QDEC_ECO_ROUTE_SCAN_NETS=0 FLOW_THREADS=12
QDEC_ECO_SPEF_DIR=build/so-top-10/parasitics`` read ``so-top-10``'s
parasitics:

.. list-table::
   :header-rows: 1

   * - reading
     - setup at SS
     - hold
   * - before repair (equal to ``so-top-10``)
     - +5.6 ps
     - -14.8 ps, 3 endpoints
   * - after repair, before routing
     - +5.6 ps
     - +1.8 ps

No clock pin was over 55 ps at SS (worst 53.5 ps), so no clock buffer was
added. ``g_spine[7].u_station/_1127_`` went from INVx2 to INVx3 (212.6 ps on
the extracted wire), and 8 endpoints got 11 hold buffers in two rounds; one
endpoint under the 5 ps target had no setup room and stayed at +1.8 ps.
20 nets were routed again. The route ended with 0 markers in 50 minutes at
12 threads (43 minutes of detailed route, 19.5 GB at its peak), beside a
sign-off run and a CI trial.

Sign-off on the third round (``so-top-11``, ``so-top-12``)
----------------------------------------------------------

``signoff run signoff/qdec.toml -D tile_report=build/so-tile-6/report.json
--record`` on ``top-eco3-1`` (315b80b, the top variant ``eco3``, the default
since that commit). ``so-top-11`` (``-j 8``) ran beside ``so-top-10``, a CI
trial and the power script's Verilator build, and the disk filled: its
mutants' compile stopped on "No space left on device" (1,924 s into the run),
its deck stopped in window 225 with no output (3,889 s), and the run ended
before its verdict. Every other check that it ran passed. ``so-top-12``
(``-j 12``, beside the power script only, on a disk with 53 GB free) is the
complete run of record. The timing figures of both are equal:

.. list-table::
   :header-rows: 1

   * - item
     - ``so-top-10`` (``top-eco2-2``)
     - ``so-top-11`` (``top-eco3-1``)
   * - setup at SS
     - +5.6 ps
     - +5.6 ps
   * - hold at FF, TT, SS
     - -14.8, -14.7, -14.3 ps on 3, 3 and 2 endpoints
     - +3.2, +9.0, +5.7 ps
   * - slew
     - 1 pin, 321.9 ps
     - passes, worst 282.7 ps (``g_spine[7].u_station/_1121_/Y``)
   * - clock slew, port skew
     - pass
     - pass
   * - shift mode
     - the same hold misses
     - passes (setup +690.1 ps, hold +3.2 ps at FF)

``so-top-12`` ended with SIGNOFF OPEN qdec: 26 checks pass, among them the
deck (3 of 3 items, 5,400 s, on 456 of the die's 2,278 windows), equiv and rtl on the ECO'd netlist, gatesim 20 of 20,
structure, crossings, placement, grid, macros, routing, lvs, ir, power, clocks
(port skew and clock slew), electrical and slack at every corner in both
modes. Open are mutants (25 of 30 against 26), ``levels`` (the tile's run
reads OPEN) and the throughput goal (1,259.1 cycles per round).

``so-top-10`` ran every check on ``top-eco2-2`` and read SIGNOFF FAIL: 22
checks passed (equiv, rtl, gatesim 20 of 20, lvs, ir among them); slack and
clocks failed also on the pending rows of ``so-top-9t``'s setup and clock-slew
misses, which nothing failed under any more; mutants, ``levels`` and the
throughput goal read as in ``so-top-11``. Its deck stopped
with an error in window 292 of 373 (no output from KLayout, an empty log) at
about 14:15, when the disk had filled (the same minute ``so-top-11``'s
mutants' compile stopped on "No space left on device"), so the deck has no
result on that database.

Flat timing on ``top-eco3-1`` (``flat-11``)
-------------------------------------------

``make -k flat-timing FLAT_TOP_OUT=build/so-top-11
FLAT_TILE_OUT=build/so-tile-6`` joined the two levels' SPEF and left no driver
of a loaded net without parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - ``flat-9`` (``top-eco-9``)
     - ``flat-11`` (``top-eco3-1``)
   * - setup at SS
     - -12.2 ps, TNS -29.3 ps
     - +5.6 ps
   * - hold at FF
     - -29.5 ps, TNS -835.3 ps
     - -8.0 ps, TNS -257.1 ps
   * - setup at FF
     - +195.6 ps
     - +195.9 ps
   * - port skew, worst tile
     - 41.4 ps at SS, 30.9 ps at FF
     - 41.2 ps at SS (``u_tile_4``), 30.6 ps at FF

The two worst hold paths start at input ports, ``her_valid`` (to
``u_front/u_herald_ingest/port_valid``, -8.0 ps) and ``scan_in[4]`` (to
``g_spine[4].u_station/syn_kind[0]``, -7.5 ps), timed against the input
delays of the project's SDC; sign-off's slack check passes both. The rest of
the 40 paths listed run from a tile's port register to a spine station
(``u_tile_6/cor_data[25]`` to ``g_spine[6].u_station/frame_data[25]``,
-4.4 ps; several of ``u_tile_5``'s at -3.1 to -3.6 ps). On the tiles' timing
views sign-off reads these with slack; flat, with the tile's own wires and
clock tree, they are 3 to 4.4 ps short, as the closing notes of ``signoff
help closing`` lead one to expect (4 to 6 ps). A further round would need
the flat reading to find them.


Fourth round: flat timing's hold list (``flat-12``, ``top-eco4-1``, ``top-eco4-2``)
-----------------------------------------------------------------------------------

The fast session of flat timing now writes every endpoint under 10 ps of hold
with its slack (``fast/hold_ends.txt``). ``flat-12`` is that session again on
the third round's sign-off extraction (``make flat-timing-fast
FLAT_TOP_OUT=build/so-top-12 FLAT_TILE_OUT=build/so-tile-6``, at 7eb14e0): the
same figures as ``flat-11`` (hold -8.0 ps, TNS -257.1 ps, setup at FF
+195.9 ps) and 1,496 endpoints in the list, 174 of them under 0 ps and 639
under 5 ps, all at the top's own level (1,331 in the spine stations, 99 in the
crossbar, the rest in the sequencer, front end, activity control and
registers), none inside a tile.

The fourth ECO round (``eco4``, ``QDEC_ECO_FLAT_HOLD``) reads the list before
any repair and takes, for each endpoint, the ECO's own slack on sign-off's
extraction less the flat slack; hold repair then holds that endpoint to 5 ps
plus this offset, so that it reaches 5 ps flat. ``top-eco4-1`` (the ECO of
d12f871 without the last entry of its reroute list, 8 threads), on
``so-top-12``'s parasitics:

- before repair: setup +5.6 ps, hold +3.2 ps, as sign-off read them
- 1,248 of the 1,496 endpoints read more slack here than flat, by up to
  17.8 ps; none of the list was missing at this level
- hold repair: 639 endpoints under their target, 640 buffers in the first
  pass and 53 in the second (693 in all); one endpoint stays under 5 ps for
  want of setup room (the +3.2 ps that earlier rounds also left)
- before routing: setup +5.6 ps, hold +3.2 ps
- route: the second pass stopped on the SE pin of
  ``g_spine[2].g_frame_staged.u_frame_pipe/out_data[6]`` without access point
  (DRT-1231); the retry routed that scan enable net anew and then ran 64
  passes, the last 50-odd at 161 markers, 74 shorts and 70 spacing among them,
  all on M2 in the spine's rows and nearly all on or beside the new buffers'
  nets; the stage then went on to its GDS, since nothing counted the markers

The buffers had been legalized side by side among the stations' registers.
The next run gives every new cell a site of padding on either side, the route
fails on any marker, and the SE pin is in the reroute list.
``top-eco4-2`` (5cf8f51's ECO, 10 threads) made the same repairs (693
buffers; displacement 565.4 um in all, at most 4.8 um) and routed with 1,345,
198, 164, 4 and then 0 markers in five passes, 39 minutes, with no pin
without access point. Its own extraction reads setup +48.6 ps and hold
-67.5 ps, which as before does not stand (see the first round).

Sign-off on ``top-eco4-2`` (``so-top-13``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/qdec.toml -D top=eco4 -D
tile_report=build/so-tile-6/report.json --record -j 12 --out build/so-top-13``
(5cf8f51), beside the CI trial of that commit, ``flat-13`` and ``scan-top-13``,
85 minutes in all, read SIGNOFF OPEN qdec: 26 checks pass, open on mutants (25 of 30 against
26, the same five survivors), ``levels`` (the tile's run reads OPEN) and the
throughput goal (1,259.1 cycles per round), as ``so-top-12`` did on the third
round.

.. list-table::
   :header-rows: 1

   * - figure (both modes)
     - ``so-top-12`` (``top-eco3-1``)
     - ``so-top-13`` (``top-eco4-2``)
   * - setup at SS
     - +5.6 ps
     - +5.5 ps (``u_sequencer/block_index[9]``)
   * - hold at FF, SS, TT
     - +3.2, +5.7, +9.0 ps
     - +2.8 ps (``u_front/syn_wake[5]``), +4.7, +8.0 ps
   * - worst data slew (limit 320 ps)
     - 282.7 ps
     - 287.1 ps (``g_spine[7].u_station/_1121_``)
   * - deck
     - passes, 456 of 2,278 windows
     - passes, 456 of 2,278 windows, 0 markers judged (4,743 s)
   * - routing, lvs, equiv, rtl, gatesim, ir, power, clocks, electrical
     - pass
     - pass (gatesim 20 of 20)

The hold figure at FF is the endpoint that the third and the fourth round
left under 5 ps for want of setup room (+3.2 ps in ``so-top-12``); it lost
0.4 ps in the route.

Flat timing on ``top-eco4-2`` (``flat-13``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k flat-timing FLAT_TOP_OUT=build/so-top-13
FLAT_TILE_OUT=build/so-tile-6`` on the fourth round's sign-off extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - ``flat-11`` (``top-eco3-1``)
     - ``flat-13`` (``top-eco4-2``)
   * - setup at SS
     - +5.6 ps
     - +5.5 ps
   * - hold at FF
     - -8.0 ps, TNS -257.1 ps
     - -2.3 ps, TNS -2.3 ps
   * - endpoints under 0 ps and under 5 ps of hold at FF
     - 174 and 639
     - 1 and 7
   * - port skew, worst tile
     - 41.2 ps at SS, 30.6 ps at FF
     - 40.9 ps at SS (``u_tile_4``), 30.4 ps at FF

Both input-port paths and every tile-to-station path of the list now pass.
The one miss, ``u_tile_0/xss_data[30]`` to
``g_spine[0].u_station/response_data[30]`` (-2.3 ps), was not one that the
round repaired: sign-off read it at +14.1 ps on the third round
(``so-top-12``) and reads +4.8 ps on the fourth (``so-top-13``). None of its
cells moved and its capture clock arrives within 0.7 ps of before, but its
data path is 13.5 ps faster at SS: the 107 um wire from ``place13164`` to the
station changed in the route, which ripped up nets around the new buffers in
the spine. Flat timing's offset on this path is 7.1 ps. A fifth round reading
``flat-13``'s list would take it.

A margin at the boundary
------------------------

The fourth round chased flat timing's list one round late, and its own route
moved a wire that the list did not hold. So every hold repair of the top now
holds the endpoints across a tile's boundary (reached from a tile's output or a
top input port, and the tiles' input pins) to 15 ps more than its margin
(``QDEC_BOUNDARY_HOLD``, ``boundary_ends`` in ``flow/top/hold_fix.tcl``). On
``top-eco4-2`` with ``so-top-13``'s extraction at FF, 775 such endpoints read
under 20 ps (``boundary-1``), so the margin would still have work there.

``top-trial-1`` ran the top's tree and global route again from the placement
of ``top-route-7`` (the frozen RTL, in a scratch work folder, 6 threads) with
the margin, to judge it before the rebuild::

    [INFO FLW-0102] boundary hold: 891 endpoints under 25 ps held to 15 ps more
    [INFO FLW-0070] hold round 1: 3138 endpoints under 10 ps (up to 25 ...), 3137 given 6655 buffers, ...
    [INFO FLW-0102] boundary hold: 458 endpoints under 20 ps held to 15 ps more
    [INFO FLW-0070] hold round 1: 552 endpoints under 5 ps (up to 20 ...), 546 given 768 buffers, ...

.. list-table::
   :header-rows: 1

   * - after global route and its repair
     - ``top-route-7``
     - ``top-trial-1``
   * - hold buffers after the tree
     - 5,529
     - 6,678
   * - before repair: setup, hold, hold TNS
     - -95.4 ps, -41.5 ps, -2,333.4 ps
     - -82.0 ps, -19.4 ps, -128.6 ps
   * - after repair: setup, hold, hold TNS
     - -15.4 ps, -27.0 ps, -54.5 ps
     - -1.9 ps, -6.8 ps, -8.8 ps
   * - overflow
     - 0
     - 0

The margin costs 1,149 more buffers after the tree and leaves global route in
a better state on both checks. The trial stops at global route. Its detailed
route, the ECO rounds and flat timing run with the rebuild.
