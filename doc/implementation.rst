Baradero-QDEC implementation
============================

The decoder is built in two levels on OpenROAD-flow-scripts. The tile,
``qdec_tile``, is hardened once and placed eight times. The top, ``qdec``,
holds the eight tiles as macros around the crossbar spine. The flow's own files
are under ``flow/`` and the constraints under ``constraints/``.

Tile floorplan
--------------

The tile is drawn as the north-row copy (R0), with the spine to the south. The
south-row copies are mirrored about the x axis (MX), so everything said about
the south edge below holds for their north edge.

Size
~~~~

The die follows from the cell area of synthesis and the 52% target
utilization, counted as cells, taps and macros over the core area. The first
die (145.152 um x 136.62 um, ``tile-place-1``) was drawn for the first
synthesis. The reworked engine came out smaller (46,455 cells), so the die was
cut to 140.832 um x 133.38 um, which is 2,608 sites by 494 rows, with a core of
138.672 um x 131.22 um (18,197 um2). A margin of 1.08 um (20 sites, 4 rows) on
every side keeps the pins at the die edge clear of the power grid, which ends
at the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - cells, taps and macros (um2)
     - utilization
   * - ``tile-place-2``
     - placed, plain flops
     - 9,262
     - 50.9%
   * - ``tile-place-4``
     - placed, 7,078 scan flops
     - 9,881
     - 54.3%
   * - ``tile-final-3``
     - routed, with 729 clock buffers and about 2,600 hold buffers
     - 10,316
     - 56.7%

The CI check holds the tile after global placement to 52% within 3 points. The routed tile is
above that band, because the clock tree and hold repair add about 2.4 points
after placement. The macros take 3,683 um2 of the core.

The plan's estimate was 125 um x 118 um for about 3,950 um2 of cells. The first
synthesis has about 48,900 cells, twice the estimate, and most of the excess is
in the edge queue and the node maps, which are flip-flop arrays (about 17,000
and 14,000 cells).

Macros
~~~~~~

Every macro has its pins on one side edge, on M4, and blocks M1 to M4 over its
whole area. The placement script finds each macro by its master and, for the
two 128x64 macros, by the unit that owns it.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - lower-left corner (um)
     - orientation
     - pins face
   * - node table
     - fakeram_256x128
     - (1.08, 10.80), west edge
     - MY
     - east, to the growth engine
   * - detection history
     - fakeram7_128x64
     - (1.08, 113.94), north-west corner
     - MY
     - east, to the init logic
   * - edge-weight table
     - fakeram7_128x64
     - (29.80, 113.94), north edge
     - MY
     - east, to the weight unit
   * - erasure/leakage map
     - fakeram7_64x256
     - (58.52, 88.74), north edge
     - R0
     - west, to the weight unit

The node table stands on the west edge with its foot 9.72 um (36 rows) above
the core's spine edge. That band runs under the whole tile and holds the port
registers, the window manager and the frame tracker, so that every pin has its
register within a few microns. The history sits above the node table in the
corner, because its words are read into the node table at init.

The weight table and the erasure map face each other across a 12 um channel,
and the weight unit sits in and below it, since it reads a weight word and an
erasure row in the same cycle. The channel between the history and the weight
table is also 12 um. This width gives room for about five hold buffers on
every macro input (the SRAM models need about 50 ps of hold at every corner)
and leaves M4 free for the pin escapes. The growth engine, edge queue and node
maps fill the middle and the east, where nothing blocks the lower layers.

Rows are cut 2 um clear of every macro (``MACRO_ROWS_HALO_X`` and ``_Y``).

Pins
~~~~

All 541 signal pins are on the spine edge, on M5, in seven groups that follow
the data flow from west to east:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - reason for its place
   * - ``syn_``
     - 73
     - ring words arrive from the west column
   * - ``xsq_``, ``xss_``
     - 64
     - served requests go straight to the node table on the west edge
   * - ``xrq_``, ``xrs_``
     - 67
     - own requests leave from the growth engine
   * - ``clk``, ``rst_n``, ``wake``, ``tile_id``, ``scan_``
     - 11
     - the clock enters near the middle of the edge
   * - ``seq_``
     - 116
     - sequencer commands, status, seam and mirror words
   * - ``cfg_``
     - 144
     - weight and frame access
   * - ``cor_``
     - 66
     - correction words leave towards the merge in the east

Within a group the buses keep their bit order. The pins keep 2 um from the
corners and sit on every fourth M5 track (0.192 um), which is the widest pitch
that fits. The rest of the edge widens the gaps between groups to about 6.4 um,
so the groups spread over the whole edge. Mirroring keeps the x order, so both
rows present the same order to the spine.

Power grid
~~~~~~~~~~

The grid uses M1 to M6 only, and the supply leaves the tile as pins on its M6
straps, which the top joins from above.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over the whole core, SRAMs included
     - 0.12
     - 5.4
   * - M6
     - horizontal straps, the tile's supply pins
     - 0.288
     - 5.4

The SRAMs bring VDD and VSS out as M4 stripes under their whole area, and a
macro grid puts M4 to M5 vias wherever the core's M5 straps cross them. Where an
M5 strap falls on the last 40 nm of a macro's edge there is no room for a via,
and pdngen leaves that crossing out with a warning (PDN-0110). The drop has not
been analysed yet.

Well taps
~~~~~~~~~

Taps stand 20 um apart in a checkerboard, with end caps on every row end, so
every cell is within 10 um of a tap along both wells, against the kit's 30 um.

Scan chains
~~~~~~~~~~~

Synthesis maps every flip-flop of the tile to DFFHQNx1, because DFFHQx4, which
has no scan twin, is barred. Right after the floorplan is made,
``flow/tile/scan_swap.tcl`` replaces each DFFHQN with the SDFH of the same drive
and Vt and ties its SE pin to ``scan_en``. Both cells store the inverse of D and
drive only QN, so the function is unchanged. In the chains every stage inverts.

No flip-flop in the tile has an asynchronous reset, and the tile holds no
synchronizer. Its reset register (``reset_n``) samples ``rst_n``, which the top
drives from its own synchronized core reset, so it is an ordinary synchronous
register. Every flip-flop is therefore a scan flop in one of the two chains, and
no flop is left out. The swap stops the flow if it finds any other sequential
cell. All flops are clocked by ``gated_clk`` from the root clock gate, whose
test enable is ``scan_en``, so the chains never change clock and need no
lockup latches.

``flow/tile/scan_stitch.tcl`` stitches the chains after a first rough
placement. The flops are split at the median x into a western and an eastern
half. Each half is cut into bands of eight rows (2.16 um), and the chain runs
along the bands in turn, outward from the middle of the tile in the first band
and back in the next, from the spine edge up. Each QN feeds the next SI, and the
last QN drives ``scan_out`` in place of the tie cell that held it low in the
RTL. The flow's placement, port buffers and hold repair then work on the
stitched netlist.

.. list-table::
   :header-rows: 1

   * - chain
     - in
     - out
     - flops
     - region
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 3,539
     - western half
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 3,539
     - eastern half

The floorplan check traces both chains from their input pin through buffers
and inverters to their output pin. It fails when a chain breaks, forks or ends
on another pin, when a scan flop is in no chain or in two, when a plain
flip-flop is left, when the lengths differ by more than one, when a chain ends
on a synchronizer's first stage, or when an SE pin is not driven from
``scan_en``.

Top-level floorplan
-------------------

The top follows the plan's layout with the tile above. Every width is a whole
number of 0.432 um, where the site grid (0.054 um) meets the M5 tracks
(0.048 um), so each tile's pins land on the top's tracks in both orientations.
Every height is a whole number of rows (0.27 um).

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - input column (input registers, syndrome distribution, herald ingest)
     - 30.24
   * - tile
     - 140.832 x 133.38
   * - channel between tiles
     - 11.664
   * - merge column (correction merge)
     - 30.24
   * - spine, between the rows
     - 60.48
   * - margin around the core
     - 2.16
   * - die
     - 663.12 x 331.56

The width is 2.16 + 30.24 + 4 x 140.832 + 3 x 11.664 + 30.24 + 2.16 um
(1,535 sites of the 0.432 um grid), and the height is 2.16 + 2 x 133.38 +
60.48 + 2.16 um (1,228 rows). The die is 0.220 mm2, against the plan's
600 um x 306 um, which assumed 125 um x 118 um tiles. The eight tiles take
0.150 mm2 of it, and the rest (about 65,000 um2 in the spine, the columns and
the channels) holds the top's own logic at about 10% utilization, so the top
has no utilization target of its own. The spine height is set by the wires
that cross its centre, not by its cells.

Tiles 0 to 3 stand in the north row (R0) and tiles 4 to 7 in the south row
(MX), west to east, so all pins face the spine. The placement script finds the
tiles by their master and takes the index from the instance name.

The west pins (detection events, heralds, clock, reset and scan) and the east
pins (corrections) are on M4 and span the spine's height, with the detection
events at the north end of the west group. The APB pins, ``pclk`` and
``presetn`` are on M5 on the north edge, above the channel between tiles 1 and
2, at every second track, so that their wires run down the channel to the
register block in the spine.

The top's grid puts rails on M1 and M2 and straps on M5 and M6 in the spine,
the columns and the channels only, since the tiles own M1 to M6. M7 straps
(0.544 um at 10.8 um) cross the whole die and pick up the tiles' M6 supply pins
through vias spread to 78 nm. M8 and M9 (1.6 um at 21.6 um) carry nothing but
power and bring it in from the bumps, with vias between them spread to 114 nm.
Where a channel's M6 strap ends 1 um short of tile 3, pdngen finds no room for
51 of the M6 to M7 vias on VSS (PDN-0110).

For the static drop, sign-off feeds the grid only at bump-like points on M9
(``[power]`` in ``signoff/qdec.toml``, written by ``scripts/bump_sources.py``
from the floorplan's straps). Each rail has a bump every 43.2 um (two M9 strap
pitches) in both directions, the VSS array offset by half a pitch from the VDD
array, so neighbouring bumps stand about 31 um apart. A bump pad is about
16 um wide, so each bump feeds its strap at three points 6 um apart. That gives
112 VDD and 105 VSS bumps.

Top-level scan
~~~~~~~~~~~~~~

After the floorplan, every plain flip-flop of the top becomes the SDFH of the
same drive (``flow/top/scan_swap.tcl``), with its enable on ``scan_en``. The
two reset synchronizers (11 flip-flops) stay plain. After global placement,
``flow/top/scan_stitch.tcl`` splits the core flip-flops by tile column (the
input column counts with the first, the merge column with the last) and by
side of the spine centre line, and strings each part from ``scan_in[k]`` by
nearest neighbour into tile ``k``'s first chain. The ``pclk`` flip-flops form
chain 8, which must not end on a synchronizer's first stage. The scan cells
keep the register names. The floorplan check traces every chain from its port
to its ``scan_out`` and fails on a scan flip-flop that is on no chain.

Top-level clock tree
~~~~~~~~~~~~~~~~~~~~

``clk`` feeds three trees: the tiles' ``clk`` pins, the registers that are
never gated (input registers, merge, activity control and the core side of
the register block) and, behind ``u_core_clock_gate``, the rest of the top. A
tile's own tree lies behind its pin, so its port registers see the top's
clock later by the tile's clock-tree path (260 ps to 363 ps at SS in the
tile's view). The tree builder reads that path from the view and delays the
two register trees to match, but it overshoots. ``flow/top/clock_balance.tcl``
measures the mean latency of each tree at SS and removes delay buffers until
both register trees lie within half a buffer (about 12 ps) of the tiles'
registers. Port budgets count from the mean latency of the core clock's
registers, so the registers on the core clock's port paths (206 of them, in the
input and merge columns) must lie near that mean, while the ends of the free
tree reach them about 130 ps early. ``flow/top/port_skew.tcl`` puts strings of
BUFx4 cells between their leaf buffers and their clock pins until every such
register is within 15 ps of the mean at SS. Timing is repaired after both
steps.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - mode
   * - ``core_clk``
     - ``clk``
     - 1,000 ps
     - ``func``
   * - ``shift_clk``
     - ``clk``
     - 10,000 ps
     - ``shift``
   * - ``apb_clk``
     - ``pclk`` (top only)
     - 10,000 ps
     - ``func``, ``shift``

In the tile, ``clk`` drives only the root clock gate (``u_root_gate``), whose
output clocks every flip-flop and all four SRAMs, so the tree is built below
that one cell. The gate stands beside the ``clk`` pin on the spine edge, and
one balanced tree of five buffer levels (BUFx12 at the root and the leaves,
BUFx8 and BUFx4 between them) carries ``gated_clk`` to the port registers
along the spine edge and to the core alike. The port registers and the core
share that tree, so the registers that the fixed remote-access latency depends
on are clocked close to the tile's mean arrival.

The four SRAMs are kept off the tree while it is built, because the tree
builder would give them a macro tree of their own with a different insertion
delay. Afterwards each SRAM gets a BUFx12 at its clock pin, fed from the
branch net one level above the leaf buffer nearest to it. The SRAMs are still
clocked up to about 80 ps after the earliest flops (the erasure map, whose
buffer stands 41 um from its branch buffer), against 120 ps with their pins on
a leaf net, and timing repair covers the rest.

At the top, ``clk`` drives the eight tiles, the core clock gate
(``u_core_clock_gate``) and twelve local gates of the units at the ends
(*Activity control* in the specification). In the synthesized top of the
gating change, 59 flip-flops stay on the free clock, against 1,837 in the
synthesized top of ``power-1``.

.. list-table::
   :header-rows: 1

   * - clock
     - flip-flops
   * - ``u_core_clock_gate`` (crossbar, stations, sequencer, spine pipelines)
     - 8,977
   * - ``u_merge``
     - 640
   * - ``u_regs``
     - 519
   * - ``u_front`` (ring words and clears)
     - 218
   * - ``u_herald_ingest`` (queue, counts)
     - 101
   * - ``u_syndrome_dist`` (word register, round count)
     - 93
   * - ``u_syndrome_dist/u_beat_gate`` (detection port data)
     - 69
   * - ``u_activity``
     - 47
   * - ``u_herald_ingest/u_port_gate`` (herald port data)
     - 28
   * - ``u_west_to_centre``, ``u_centre_to_west``, ``u_centre_to_east``
     - 48
   * - ``u_round_guard``
     - 15
   * - free ``clk``
     - 59

The enables of the local gates come from flip-flops of the same unit a few
gates away, except ``det_valid`` and ``her_valid``, which arrive with 500 and
450 ps of input delay and reach the beat and port gates through one AND gate
at most. The clock gating checks at these two gates are new port paths and
have not been timed on a placed top yet.

Constraints
-----------

Each level has one SDC file, ``constraints/qdec_tile.sdc`` and
``constraints/qdec.sdc``, in ps and fF. Sign-off reads it once for each mode
and names the mode in ``SIGNOFF_MODE``. The flow reads it without a mode, and
then it times the functional clocks with ``scan_en`` left free, so that hold
repair also covers the shift paths.

.. list-table::
   :header-rows: 1

   * - setting
     - ``func``
     - ``shift``
     - flow
   * - clock on ``clk``
     - ``core_clk``, 1,000 ps
     - ``shift_clk``, 10,000 ps
     - ``core_clk``, 1,000 ps
   * - ``scan_en``
     - case analysis 0
     - case analysis 1
     - input with a port budget
   * - uncertainty
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold
     - 30 ps setup, 8 ps hold

Both levels derate every cell and net by 5% early and late. The SRAMs have a
typical view only, so their lib cells take 10% each way. Every input, the
clocks included, is driven by a BUFx2_ASAP7_75t_L, and every output carries
10 fF. Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), which before the tree is the ideal clock edge.

Tile ports
~~~~~~~~~~

Every tile port but four is registered at both ends. The path runs from a
flip-flop in the tile's spine-edge band to the tile's pin, along the top's wire
to a spine station register, or the other way. The period is split at the
tile's pin. The tile keeps 35% of it for its side, and its SDC gives the
outside 65% (650 ps in ``func``) as input and output delay, with a minimum of 0.
The tile's side holds the offset of its port registers' clock from the mean of
its registers, the pin buffer and the register's setup, or the clock-to-output
time and the output buffer. The top's side holds the station register's
clock-to-output time or setup, the wire from the farthest pin of the corner
tile to the station (about 200 um), and the offset between the station's clock
and the tile's. The 30 ps of setup uncertainty is taken from the period once.

Three inputs reach many registers or the root clock gate before any register.
``cor_ready`` drives the load enable of the tile's output word, ``cfg_req_valid``
the enables of the request registers, and ``wake`` the enable of the root clock
gate. The tile keeps 45% for these, so their input delay is 550 ps.
``tile_id`` is tied at the top and never switches, so the top's side is a tie
cell and gets 20% (200 ps). ``scan_en`` reaches every scan flip-flop and clock
gate through a tree of some 7,000 loads. Sign-off holds it constant in both
modes, and the flow times it only so that the shift paths get hold repair, so
the tile keeps 65% for it (input delay 350 ps). With 35%, the first rebuild
(``rebuild-tile-1``) read -66.7 ps on the SE pins after the tree.

The split was checked against the routed databases at the slow corner, with
the extraction of sign-off (run ``port-budgets-1``, ``make port-budgets
FLAT_TILE_OUT=build/so-tile-6 FLAT_TOP_OUT=build/so-top-13``, on the tile of
``tile-final-4`` and the top of ``top-eco4-2``). At the tile,
``scripts/port_budgets.tcl`` sets the outside's delays to 0, so the tile's side
is the period less the slack. At the top, with the tile's Liberty view,
``scripts/port_budgets.py`` reads the worst path through each group's pins.
The top's side of a tile input runs from the
station register's clock pin to the tile's pin, and of a tile output from the
tile's pin to the station register's data pin, setup included. Each figure is
the worst over all bits and all eight tiles.

.. list-table::
   :header-rows: 1

   * - port group
     - direction
     - tile's share
     - tile's side used
     - top's side used
   * - ``xsq_``, ``xrs_``, ``syn_``, ``seq_cmd``, ``seq_arg``, ``seq_mirror_``
     - in
     - 350 ps
     - 265 ps (``syn_data``)
     - 178 ps (``xsq_valid``, tile 7)
   * - ``cfg_req_addr``, ``cfg_req_op``, ``cfg_req_wdata``, ``cfg_distance``, ``rst_n``
     - in
     - 350 ps
     - 232 ps (``cfg_req_wdata``)
     - 146 ps (``cfg_req_addr``, tile 7)
   * - ``cor_ready``, ``cfg_req_valid``, ``wake``
     - in
     - 450 ps
     - 414 ps (``cor_ready``)
     - 205 ps (``wake``, tile 4)
   * - ``tile_id``
     - in
     - 800 ps
     - 620 ps
     - tie cell
   * - ``xrq_``, ``xss_``
     - out
     - 350 ps
     - 192 ps (``xss_data``)
     - 268 ps (``xss_valid``, tile 7)
   * - ``seq_idle``, ``seq_full``, ``seq_ended``, ``seq_queued``, ``seq_odd``, ``seq_classes``
     - out
     - 350 ps
     - 177 ps (``seq_classes``)
     - 400 ps (``seq_odd``, tile 7, through the sum of odd counts)
   * - ``seq_seam_``
     - out
     - 350 ps
     - 243 ps
     - 261 ps (tile 4)
   * - ``cor_valid``, ``cor_data``, ``cfg_rsp_``
     - out
     - 350 ps
     - 231 ps (``cfg_rsp_data``)
     - 355 ps (``cor_valid``, tile 3)

The tile's side figures include the 30 ps of uncertainty. They were taken
while the tile's SDC still gave the outside 35%, so the flow had no reason to
make them shorter than it did. Every one fits its share. The top's side
leaves at least 220 ps of the 620 ps that remain to it after uncertainty, which
covers the clock offset between the station and the tile, held to 50 ps by
the port-skew check.

Top ports
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - budget in and out
   * - ``det_``
     - core clock
     - 500 ps
   * - ``her_``
     - core clock
     - 450 ps
   * - ``cor_``
     - core clock
     - 400 ps
   * - ``apb_``
     - ``apb_clk``
     - 4,000 ps
   * - ``scan_in``, ``scan_out`` chains 0 to 7, ``scan_en``
     - core clock
     - 35% of the period
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``apb_clk``
     - 3,500 ps

The minimum delay is 0 everywhere. The same budgets apply in ``shift``, against
``shift_clk``.

Exceptions at the top
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``presetn`` are asserted at any time and pass a two-stage
synchronizer, so their paths to the first stage are bounded to 1,000 ps with
``set_max_delay -ignore_clock_latency`` and their hold checks are dropped. The
APB handshake crosses between ``apb_clk`` and the core clock through
synchronized request and acknowledge levels, with the address and data held
stable around them. Every path between the two clocks is bounded to one core
period in both directions, and hold is dropped there. No clock groups are used,
so every crossing keeps a bound. When the tiles are timed flat, the same 10%
derate is put on their SRAMs.

Outside ``shift``, the setup checks from ``scan_in[0]`` to ``scan_in[7]`` and to
``scan_out[0]`` to ``scan_out[7]`` are dropped and their hold checks kept.
Those chains shift only in ``shift``, where the ports are timed at the 10 ns
shift period. In ``func`` ``scan_en`` is 0 by case analysis, so every flip-flop
that a scan input reaches takes its ``D`` input; ``make scan-paths`` shows on
the routed netlists that each of those inputs reaches only ``SI`` pins of scan
flip-flops whose ``SE`` is ``scan_en`` through buffers (the verification notes,
*Scan paths outside shift*). The tester samples ``scan_out`` only while
``scan_en`` is high (the integration notes, *Port budgets*). The flow, which
leaves ``scan_en`` free, takes the same two exceptions.

Flat timing
-----------

Sign-off times each level alone, and the top sees each tile only through the
tile's Liberty view, so no path is timed across the boundary with both clock
trees as built. ``scripts/flat_timing.tcl`` times the two levels flat in
OpenSTA, one corner a session, setup and hold at the slow corner (SS) and at
the fast corner (FF). ``make flat-timing`` reads the netlists and the parasitics
that sign-off writes for each level (``layout/final.v`` and
``parasitics/CORNER.spef`` under ``build/signoff/qdec`` and
``build/signoff/qdec_tile``). The eight ``u_tile_N`` instances link to the
tile's netlist, and the tile's SPEF is read once for each of them with
``read_spef -path``. The script then sources ``constraints/qdec.sdc`` in
``func`` mode with the clocks propagated, so derates, uncertainty and port
budgets are those of sign-off, and the 10% derate reaches the tiles' SRAMs.
The tile's SDC is not read, because it only budgets ports that are inner pins
here. The top's SPEF is read again after the SDC, since OpenSTA times the
SDC's output loads wrongly until it is.

Each tile's port paths start or end at a spine station register in the top and
a port register in the tile. For every pin of a tile (``clk``, ``tile_id`` and
the scan pins aside) the script collects the registers at both ends of its
register-to-register paths. Each register's clock arrival, midway between the
early and the late one, must lie within 50 ps of the mean over that tile's set.
This is the specification's port-skew bar for ASAP7, the larger of 5% of the
period and 30 ps. The script fails on a missing input, on a driver of a net with
loads that has no parasitics or only some, on negative setup or hold slack in
either session, on a register outside the bar, and with ideal clocks, where
skew cannot be measured. It writes the worst paths, the paths through the
tiles' pins, the annotation summary, the drivers left without parasitics and
the skew of every tile to ``build/flat/CORNER/``, and the lists of every
endpoint under 10 ps of hold and of setup with its slack
(``CORNER/hold_ends.txt``, ``CORNER/setup_ends.txt``). The top's fourth ECO
round reads both hold lists and the slow setup list. ``make flat-hold-list``
runs both sessions for their hold lists: it fails only when a session ends
without a verdict or without its whole list. ``make flat-setup-list`` runs the
slow session for its setup list and the port-skew report, and fails when the
session wrote no list.

The SDC counts its port budgets from the register nearest the mean clock
arrival. Flat, that mean would take in the tiles' registers as well, which the
top's tree reaches earlier, so the session counts from the registers that the
top's sign-off chose at the same corner instead. It reads them from the
constraints that sign-off resolved (``timing/func/SS/effective.sdc`` and
``FF`` under the top's run), replaces the SDC's ``at_mean_arrival`` with them,
and fails when the file names no reference for ``core_clk`` or ``apb_clk``,
before it reads a netlist (``make flat-reference-cases``, in ``make check``,
on a hand-written file without the APB reference).

Each level's SPEF holds only its own side of a net that crosses a tile's
boundary, and read one after the other OpenSTA keeps the two sides apart: on
the routed levels that left 2,105 drivers in the spine stations without
parasitics and 3,120 with only some (runs/top_route.rst, "Flat timing and the
tiles' boundary"). ``scripts/flat_spef.py`` therefore joins the top's file and
the tile's into one flat SPEF for each corner (``build/flat/CORNER.spef``),
with each boundary net as one net under the top's name and a copy of the
tile's nets for every tile instance, and the script reads that file. The
joiner takes sign-off's files, whose divider is ``|``, and fails on any other
divider, on units that differ, on a line it cannot place and on a tile pin
with no port behind it; so the placement estimates that ``make flat-views``
writes, with ``/`` as divider, are no longer read.

Until sign-off has run on routed levels, ``make flat-views`` writes a netlist
and placement-estimated parasitics (the platform's wire RC) from a placed
database, and ``FLAT_TOP_OUT`` and ``FLAT_TILE_OUT`` point the run at them.
The first two trials used the placed top with its chains stitched and no
clock tree. The first took the placed tile of the current RTL, without scan
flops or clock tree, and the second the tile after its scan flops, clock tree
and repair. The third took that tile and a top whose tree was built in a trial
of the top's clock tree stage, with no repair after it. The figures rest on
the SRAMs' typical-only views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 14 18 18 30

   * - run
     - clocks
     - slow corner, setup
     - fast corner, hold
     - port skew
   * - ``flat-trial-1``
     - ideal
     - WNS +66.4 ps, TNS 0
     - WNS -18.2 ps, TNS -3,379.8 ps, before hold repair
     - not measured, so the run fails
   * - ``flat-trial-1``
     - propagated
     - WNS -65,239.7 ps
     - not run
     - 18,047 to 19,400 ps from the mean, a fail, as no tree is built at either level
   * - ``flat-trial-2``
     - ideal
     - WNS +21.6 ps (an APB crossing in the top), +65.1 ps through the tiles' pins
     - WNS +11.0 ps (an APB input)
     - not measured, so the run fails
   * - ``flat-trial-3``
     - propagated
     - WNS -82.2 ps (``det_ready``), -15.3 ps through the tiles' pins
     - WNS -298.2 ps, before the top's hold repair
     - station registers 165 to 296 ps later than the tile's port registers on average, up to 201 ps from the mean, a fail

A session took about 3 minutes with ideal clocks and 9 with propagated ones, on
two threads. The ideal rows give the flat slack of the placed levels, and the
first propagated row shows that the skew check fails without a tree. In the
third trial the top's tree reaches the spine stations about 200 ps after the
tiles' trees reach their port registers (at the slow corner, 895 to 938 ps
against 642 to 751 ps from ``clk``), so the top's tree must be built against
the tile's insertion delay. None of these is a sign-off figure, and the script
has not yet run on routed views.

SLVT share
----------

``scripts/slvt_share.py`` (``make slvt-share``) counts the logic cells of a
placed or routed database by flavour, from the suffix of each master's name
(``_SL``, ``_L``, ``_R``), and fails when more than 35% of them are SLVT. Taps,
fillers and decaps are not counted. At the top each tile counts once for every
instance. The script also prints the utilization, counted as the floorplan
check counts it (cells, taps and macros over the core area).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - database
     - logic cells
     - SLVT
     - utilization
   * - placed tile, current RTL, before scan
     - 43,674
     - 13.3%
     - 50.9%
   * - placed top with eight such tiles
     - 389,567
     - 13.2%
     - 72.8% at the top (tiles as macros)
   * - tile after scan, clock tree and repair
     - 47,771
     - 12.4%
     - 56.2%
   * - placed top with eight of those tiles
     - 422,343
     - 12.3%
     - 72.8% at the top

It failed, as it should, at 59.8% on a copy of the tile's floorplan database
with every second LVT cell swapped for its SLVT twin.

Flow settings by stage
----------------------

Synthesis
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``SYNTH_HDL_FRONTEND``
     - slang
     - the RTL is SystemVerilog with a package
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - every cell keeps its unit's name, so reports can name the unit of a path
   * - ``ADDER_MAP_FILE``, ``SYNTH_ARGS``, ``ABC_AREA``
     - empty, ``-noabc``, 0
     - adders and comparators are mapped by ABC's delay script alone, which is
       faster at this clock than the stock full-adder map
   * - ``CORNER``
     - WC
     - synthesis maps against the slow corner
   * - ``ASAP7_USE_VT``
     - LVT SLVT
     - LVT gives the flops and the clock buffers, and SLVT is used where a
       path needs it
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4*``
     - DFFHQx4 has no scan twin; the list goes on make's command line, because
       the platform sets it after the design's settings

The first synthesis at ``LANES = 8`` has 19% SLVT cells and placement brings
that to 13%, both under the 35% limit.

Floorplan
~~~~~~~~~

``DIE_AREA`` and ``CORE_AREA`` are set as above. ``FOOTPRINT_TCL``
(``flow/tile/pins.tcl``) places the pins while the floorplan is made, so the
flow's own pin placer is skipped. ``MACRO_PLACEMENT_TCL``
(``flow/tile/macros.tcl``) places the SRAMs and fixes them, ``TAPCELL_TCL``
(``flow/common/tapcell.tcl``, shared by both levels) inserts the taps and ``PDN_TCL``
(``flow/tile/pdn.tcl``) builds the grid. ``QDEC_PIN_SIDES`` names the pins'
side for both the pin script and the floorplan check.

Placement
~~~~~~~~~

``PLACE_DENSITY`` is 0.60, with timing-driven and routability-driven global
placement. Routing is limited to M2 through M6 (``MAX_ROUTING_LAYER``), and the
flow runs on two corners (``CORNERS = slow fast``), with the SRAM views in both
lists.

Clock tree
~~~~~~~~~~

``flow/tile/cts_pre.tcl`` runs before the tree is built. It sets the clock wire
estimate to M5 (19 ohm/um, where the platform assumes 51), moves the root clock
gate to the ``clk`` pin and takes the SRAM clock pins off ``gated_clk``. The
tree uses BUFx4, BUFx8 and BUFx12 (``CTS_BUF_LIST``).

The flow's own repair after the tree is skipped (``SKIP_CTS_REPAIR_TIMING``).
``flow/tile/cts_post.tcl`` hangs the SRAMs on the tree, sets
``clock_tree_built``, reads ``constraints/qdec_tile.sdc`` again from the path
in ``QDEC_TILE_SDC`` (the flow drops ``SDC_FILE`` by then), so that every port
delay counts from the mean clock arrival of the built tree, and then repairs
setup and hold and legalizes. Setup is repaired with a margin of 10 ps and hold
with 15 ps (``SETUP_SLACK_MARGIN``, ``HOLD_SLACK_MARGIN``), because hold inside
the tile reads a few picoseconds worse when both levels are timed flat.

Routing
~~~~~~~

Signals are routed on M2 to M6. ``flow/tile/route_layers.tcl``
(``PRE_GLOBAL_ROUTE_TCL``) lowers the global router's capacity on M2 and M3
(0.5 and 0.4, against 0.25 on M4 and 0.15 above), because M2 carries the rails
and the pin escapes and held most of the detailed router's markers in the first
routing. The flow then repairs timing on global-route parasitics, routes in
detail, inserts fill cells and writes ``6_final.odb`` and ``6_final.gds``.
ASAP7 has no antenna rules, so antenna repair has nothing to do.

ECO
~~~

``make tile-eco`` runs ``flow/tile/eco.tcl`` on the base variant's
``6_final.odb`` and writes a variant of its own (``eco``), whose
``6_1_fill.odb`` then goes through the flow's final report and GDS steps. The
script reads the base run's extracted parasitics for each corner (slow, fast
and typical) and reads the SDC again with the tree built, so that its slack
matches sign-off's within a few picoseconds.

It first swaps every SLVT logic cell off the clock tree for its LVT twin where
the cell's worst setup slack is above 20 ps (``QDEC_ECO_VT_MARGIN``). The twins
differ only in the implant layer, so the wires stay. Paths that fall below the
margin afterwards get their cells back. Slew is then repaired to 90% of each
pin's limit and hold to 5 ps, with hold buffers taken from LVT. Only new and
resized cells are legalized (every other cell is locked meanwhile), the wires
of their nets are removed, and those nets are routed again incrementally.

Top ECO
~~~~~~~

``make top-eco`` runs ``flow/top/eco.tcl`` on the routed top's ``6_final.odb``
in a variant of its own (``eco``; a later round takes ``TOP_ECO_FROM`` and
``TOP_ECO_VARIANT``). It reads the parasitics of a sign-off run
(``QDEC_ECO_SPEF_DIR``) with that file's ``|`` divider, after renaming the
escaped slashes in instance and net names as sign-off's export does, so that
its slack before repair equals sign-off's. The repairs come in this order:

#. a BUFx4 beside every register clock pin over 55 ps of slew at SS
#. delay buffers at the clock pins of port registers more than 15 ps ahead of
   the core clock's mean
#. a tie cell beside every load more than 10 um from its tie cell, because
   ``repair_design`` leaves constant nets alone
#. in the third round, each register that the flow's clock-slew repair left
   behind a BUFx4 of its own more than 40 um from its leaf buffer moves to the
   nearest leaf net of the same clock (same clock gates, same count of
   inverters) within 25 um, and the slew buffer goes (``clock_retap`` in
   ``flow/top/tile_clock.tcl``). On the base route these are four spine
   station registers, among them ``syn_kind[1]`` of tile 0's station, which
   sat 52.5 ps behind its slew buffer and about 60 ps after its leaf's other
   registers in ``flat-eco3``, the worst of tile 0's port skew
#. in the third round, delay buffers at the clock pin of each tile whose port
   registers flat timing clocks more than 25 ps ahead of its spine station's
   on average (the slow session's ``port_skew.rpt`` on the second round,
   ``make flat-skew-report``), 28 ps each, to within 15 ps below the
   station's mean (``flow/top/tile_clock.tcl``). The rule first assumed 20 ps
   a buffer; ``flat-eco3`` measured 27 to 29 ps at SS, and tiles 0 and 1 then
   sat up to 25.7 ps after their stations. Every input pin of a tile that gets
   buffers is held to 25 ps more in the round's hold repair, as a register
   whose clock pin the round buffered is, because the buffers' new nets have
   no wires in the round's reading: after the third round of the rebuild two
   inputs of tile 5 read -0.6 ps of hold at FF at sign-off, and 15 read
   -6.0 ps flat (``so-top-eco3-1``, ``flat-eco3``) The top's tree reaches the
   west tiles' clock pins early: on the first round tiles 0 and 1 were 63.5
   and 61.8 ps ahead, tiles 4 and 5 36.9 ps, the others 13.5 to 18.6 ps
   (``flat-eco1``), and the specification holds both ends of a tile port
   within 50 ps of their mean
#. with ``QDEC_ECO_TILE_PIN_BUFFERS``, a BUFx6f beside every tile's output pin
   whose net inside the tile has over 800 ohm of wire (``make tile-pin-list``,
   from the tile of record's extraction: the scan outputs, 2,539 and 936 ohm;
   every registered output is under 520 ohm). Flat, tiles 3 and 7 missed setup
   at ``scan_out[3]`` and ``scan_out[7]`` by 61.7 and 56.1 ps there
   (``flat-eco1``). The scan outputs now have no setup check in ``func``, so
   the sign-off flow no longer sets the variable. The step ran in the third
   round of the rebuild (``rebuild-eco3-1``, eef147c)
#. slew and capacitance to 90% of the limits, by ``repair_design`` and then,
   since that sizes by its own wire estimate, by swapping each driver still
   over 288 ps on the extracted parasitics for the next stronger cell of the
   same function and threshold voltage (``flow/top/slew_upsize.tcl``)
#. for a clock gate whose enable misses setup: when the enable's driver sits
   more than 20 um from the gate and drives other loads as well, a copy of
   that driver, and of the cell before it when it has one input, beside the
   gate for the enable alone (``flow/top/gate_enable.tcl``); then, for what is
   left, delay buffers at the gate's clock pin for the miss and 5 ps more
   (15 ps more after a copy, whose new nets this reading times without
   wires). Delay buffers move every register under the gate: on the rebuild
   the beat clock gate's three put its registers 85.5 ps after the mean of
   the top's port registers (``so-top-eco2-full``), while the copy of its
   enable's NAND2 and inverter read +84.0 ps without them
   (``gate-trial-1``)
#. setup by ``repair_timing``
#. useful skew (``flow/top/useful_skew.tcl``): a register whose D input still
   misses setup gets BUFx4 delay buffers at its clock pin, about 20 ps each,
   for the miss and 5 ps more, when its outputs keep 30 ps of setup slack
   beyond the delay, its D input has hold slack for it, and each other data
   input has either hold slack for it or setup room for hold buffers; then
   ``repair_timing`` again on what is left
#. hold to 5 ps by delay buffers at the load pins, each endpoint keeping
   10 ps of setup slack at SS; a register whose clock pin this round buffered
   is held to 30 ps, because the leaf net that now drives its buffer has lost
   its parasitics with its load pin, so that the ECO reads that clock too
   early (by 15.7 ps at ``u_activity/wake_count[27]`` in the second round);
   an endpoint across a tile's boundary is held to 15 ps more (below); an
   endpoint of flat timing's hold list (``QDEC_ECO_FLAT_HOLD``) is held to
   5 ps plus its offset, the ECO's slack less the flat slack, read before any
   repair, where that is larger

The sign-off flow runs four rounds. The first starts from the flow's routed
top with the parasitics of a sign-off run on it; each later one (``eco2``,
``eco3``, ``eco4``) starts from the round before with the parasitics of a
sign-off run on that, and keeps the scan nets' wires
(``QDEC_ECO_ROUTE_SCAN_NETS=0``), since it changes only a few hundred nets.
The third round also reads flat timing's port-skew report on the second
round's extraction and the tile's. ``make tile-pin-cases``, outside
``make check`` with the finder, runs ``scripts/tile_resistive_ports.py`` on
the SPEF joiner's hand-written tile, whose three outputs have 5 ohm each: all
three over 4 ohm, none over 10, and the same file without its port section
fails. The fourth round also reads the hold lists of flat timing's two
sessions on the third round's extraction and the tile's (``make
flat-hold-list``: every endpoint under 10 ps, with its slack). Flat, with the tiles' netlists and
parasitics in place of their timing views, hold reads less than at the top
on 1,248 of the 1,496 listed endpoints, by up to 17.8 ps (``top-eco4-1``):
mostly the spine stations' registers (1,331 of the list), and input-port paths, whose
SDC budgets are set from the mean clock arrival of every register loaded,
which flat includes the tiles' own. The third and fourth rounds read the setup
list of the slow session too (``make flat-setup-list``, ``flow/top/flat_setup.tcl``):
each listed output port that this level reads with more slack than flat gets
that offset and 5 ps more on its output delay for the setup repair alone, and
the delay is set back before the hold repair and before the round's SDC is
written. On the third round the list held ``scan_out[7]`` alone, at -43.5 ps
flat against -18.0 ps at this level (``flat-eco3``, ``so-top-eco3-1``): tile
7's scan output has 2.5 kOhm of wire inside the tile, which the tile's view
folds into one arc. A listed register, inside a tile or at the top, is named
in the round's log and left to the flat check. ``eco4`` is the top that is
signed off.

Lists of single endpoints chase the flat offset one round late, and the
fourth round's own route moved one of those wires again (``flat-13``). So
every repair of hold at the top, after the tree, after global route and in
each ECO round, holds the boundary endpoints to ``QDEC_BOUNDARY_HOLD``
(15 ps) over its margin (``boundary_ends`` in ``flow/top/hold_fix.tcl``). They
are the endpoints reached from a tile's output or from a top input port, and
the tiles' input pins. Most of ``flat-12``'s list was of these (1,331 of its
1,496 endpoints at the spine stations' registers, and the input-port paths). Their setup slack at SS is 374 ps or more on the tile paths
(``port-budgets-1``), so the buffers cost no setup there. The flat list stays
as the check of what the margin leaves.

Only new and resized cells are legalized, each new cell with a site of padding
on either side, the wires of every net on them go, and global routing follows
those nets. Without the padding, the fourth round's first run
(``top-eco4-1``) set its 693 hold buffers side by side among the spine
stations' registers, and its route ended with 161 markers after 64 passes,
nearly all M2 shorts and spacing on or beside those buffers' nets; with it
(``top-eco4-2``) the same buffers routed with none in five passes. The route
fails when any marker is left, after writing its database for a look
(``6_0_eco_route_markers.odb``). The result is saved as
``6_0_eco_grt.odb``, and ``flow/top/eco_route.tcl`` (``make top-eco-route``)
routes it in detail. The router stopped three times on a pin without access
point (DRT-1231), always an SE or SI pin of a scan flip-flop on a net that the
ECO had not touched, once it began to rip up such nets in its third pass. So
the route first takes the wires off every net on an SE or SI pin and off the
nets of the pins listed in ``flow/top/eco_reroute_pins.txt``, which routes
them anew from the first pass, and it retries up to three times on any pin that
the router still names. Markers that the route's passes leave are repaired by
taking the wires off the nets that they name and running the detailed route
again on the routed database, in a new session (the first round of the
rebuild, ``rebuild-eco1-2``, left an M6 spacing and end-of-line marker between
an upsized hold buffer's net and tile 7's obstruction, at the 0.463 um strip
that the tile's abstract leaves free inside its west edge). A second detailed
route in the same session does not serve: in ``rebuild-eco1-4`` two such
repairs each ended with the same two markers at the same place, where the
repair in a new session on the saved database (``rebuild-eco1-3``) had ended
with none. So a route that ends with markers writes its database with them
(``6_0_eco_route_markers.odb``) and fails (FLW-0108), and ``make
top-eco-route`` then runs ``make top-eco-route-resume``, which starts a new
session on that database with ``QDEC_ECO_ROUTE_RESUME=1`` and routes the
marker nets anew, up to twice. A marker without a net, or any marker left
after the second repair, fails the stage.

A round whose repairs change no cell and no net (the repair log's count of nets
to route again is 0) and rename no name has nothing to route. ``make
top-eco`` then copies the final views of the round it started from
(``6_final.odb``, ``.gds``, ``.v``, ``.sdc`` and ``.spef``) instead of running
the detailed route, which on the whole top takes about 50 minutes even for a
few nets. The next sign-off extraction reads the same database, so every later
round without a flat hold list would find the same nothing to repair.

Hand-off views
~~~~~~~~~~~~~~

``make tile-views`` writes what the top reads from ``build/tile``: the abstract
``qdec_tile.lef``, one Liberty view for each corner
(``qdec_tile_fast.lib``, ``qdec_tile_typ.lib``, ``qdec_tile_slow.lib``),
and the netlist ``6_final.v``, parasitics ``6_final.spef``, constraints
``6_final.sdc`` and layout ``6_final.gds``. Each Liberty view is written in a
session that loads its corner alone, because with several corners loaded every
view gets the slow corner's clock-to-output. The views are timed from a copy of
the routed tile's SDC without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc.

``make views`` writes the views for chip integration of both levels into
``build/views/tile`` and ``build/views/top``: GDS, LEF, the netlist, Liberty and
SPEF at SS, TT and FF, and the SDC of each mode (*Baradero-QDEC integration
notes*, *Views*). ``make signoff`` writes each level's views after its sign-off
run. The top's views are of its database of record, the variant named by
``TOP_RECORD_VARIANT`` (``eco4``). The scripts in ``flow/views`` read the routed
database in OpenROAD, one corner or one mode a session. The SPEF is copied
from the level's sign-off run, whose parasitics folder holds one file a
corner. Without that folder the level is extracted once with the platform's
rules, which hold a single process corner, and the result stands for every
corner. The timing models are written as ``tile-abstract`` writes them, and the
tile's came out byte for byte the same. Each mode's SDC is the level's
constraints file read with ``SIGNOFF_MODE`` set, on the slow corner with the
extracted parasitics, and written back by ``write_sdc``, so the register that
the port budgets count from is named in the file.

With ``scan_en`` held high, OpenSTA passes only the falling clock edge through
an ASAP7 ICG while the ICG's first falling arc keeps its condition
(``ENA`` or ``SE``). The first shift-mode SDC of the tile therefore had no
reference register at all, since no register behind a gate had a clock
arrival. The sessions now read copies of the sequential cells' views without
that condition (``make views-cells``), and in both modes of both levels the
reference register is the one that sign-off's own reading names.

``scripts/check_views.py`` fails when a view of a level is missing, empty, or
does not name the level's design in its header. ``make views-cases`` runs it
on a complete folder of small files in ``tests/cases`` and sees it fail on a
copy with an empty Liberty view and on one without its shift-mode SDC.

Targets
-------

``flow/tile.mk`` and ``flow/top.mk`` hold the targets. They run the flow into
``build/tile`` and ``build/top``, with ``FLOW_THREADS`` threads (8 unless
given). The top reads the tile's abstract from ``build/tile``.

The flow's makefiles judge a stage by file dates, and a fresh checkout dates
every file at the time of the checkout. Before synthesis, ``make
source-dates`` (``scripts/source_dates.sh``) gives every tracked file that is
unchanged since the last commit the date of the last commit on the branch that
changed it, so that ``build/`` kept from an earlier checkout is redone only
from the first stage whose inputs' content has changed.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``tile-synth``
     - synthesis, ``1_synth.odb``
   * - ``tile-floorplan``
     - floorplan, macros, taps and grid, ``2_floorplan.odb``
   * - ``tile-gp``
     - global placement with the scan chains stitched, ``3_3_place_gp.odb``, where
       CI stops
   * - ``tile-place``
     - global and detailed placement, ``3_place.odb``
   * - ``tile-cts``
     - clock tree, SRAM clocks and timing repair, ``4_cts.odb``
   * - ``tile-route``
     - global and detailed routing and fill cells, ``5_route.odb``
   * - ``tile-final``
     - final report, ``6_final.odb`` and ``6_final.gds``
   * - ``tile-eco``
     - Vt swap, slew and hold repair and incremental route on ``6_final``, into
       the ``eco`` variant's ``6_final.odb``, ``.gds``, ``.v``, ``.sdc`` and ``.spef``
   * - ``tile-eco-views``
     - the same views as ``tile-views``, of the ``eco`` variant's ``6_final``; the
       top reads them with ``TILE_RESULTS`` set to that variant's results
   * - ``tile-views``
     - the routed tile's LEF, Liberty per corner, netlist, SPEF, SDC and GDS
   * - ``views``, ``views-tile``, ``views-top``
     - the hand-off views of both levels into ``build/views``, then the check of each folder
   * - ``pin-order``
     - the signal pins of both routed levels by edge, their macros and supply straps, into ``build/pins``
   * - ``tile-check-floorplan``
     - ``scripts/check_floorplan.py`` on the placed tile, or on the stage that
       ``TILE_CHECK_STAGE`` names
   * - ``tile-abstract``
     - the tile's LEF and fast, typical and slow Liberty views, from ``6_final``
       unless ``TILE_ABSTRACT_SOURCE`` names another stage (and
       ``TILE_ABSTRACT_SDC`` its SDC, where the stage writes none)
   * - ``tile-synth-lanes16``
     - synthesis at ``LANES = 16``, for sizing only
   * - ``tile-clean``
     - removes the tile's results
   * - ``top-synth``, ``top-floorplan``, ``top-place``
     - the same stages for the top
   * - ``top-cts``, ``top-route``, ``top-final``
     - the top's clock tree with its balance and repair, routing, and the final
       database, parasitics and GDS with the tiles' GDS merged in
   * - ``top-eco``, ``top-eco-route``
     - the ECO's repairs and global route into ``6_0_eco_grt.odb``, then its
       detailed route, fill, final report and GDS, in the ``eco`` variant, or
       with ``TOP_ECO_FROM`` and ``TOP_ECO_VARIANT`` a later round (``eco2``,
       ``eco3``, ``eco4``; ``QDEC_ECO_FLAT_HOLD`` names flat timing's hold list)
   * - ``top-check-floorplan``
     - the floorplan check on the placed top (``TOP_CHECK_STAGE`` names another
       stage, and the chains are left out before placement)
   * - ``top-clean``
     - removes the top's results

The floorplan check reads the placed database and the level's
``config.mk``. It fails when utilization is outside 52% plus or minus 3
points, when a pin is off its side, when a macro is off its planned edge or in
another orientation, when the settings route above M6 (M7 at the top) or place
pins elsewhere than planned, and at the top when a channel between tiles is
wider than 12 um, when a tile has a pin off its spine edge, or when a scan
chain does not run from its ``scan_in`` through its planned tile to its
``scan_out``, holds a register of another clock, or leaves a scan flip-flop
off every chain.
