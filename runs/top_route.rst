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
