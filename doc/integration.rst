Baradero-QDEC integration notes
===============================

The decoder is delivered as one hard macro, ``qdec``, of 663.12 um x 331.56 um
(0.220 mm2) in ASAP7. It sits between the readout front end in the west and the
control processor in the east. Detection events and heralds enter on the west
edge, corrections leave on the east edge and the APB port is on the north edge.
Inside, eight copies of the tile ``qdec_tile`` stand in two rows about the
east-west crossbar spine. The macro uses M1 to M7 for signals and M8 and M9 for
power only.

The tile's figures are from the rebuilt tile of record (the ECO'd tile,
``tile-eco-4``), signed off in ``so-tile-8``. The top's figures are from the
fourth round of the top's ECO on the earlier build (``top-eco4-2``) and its
sign-off run ``so-top-13``, with the tile of ``tile-final-4`` and its sign-off
run ``so-tile-6``. The top is being rebuilt on the new tile, and its figures
will be refreshed from that run of ``make signoff``. Figures at the slow and fast corners rest on the SRAMs'
typical-only views and are estimates. The design is not signed off yet (see
*Open points*).

Views
-----

``make views`` writes the hand-off views of both levels into
``build/views/top`` and ``build/views/tile``, and ``make signoff`` writes them
again at the end of each level. The run of record is ``views-1`` (``make views``
on the databases above). The top is taken from the variant named by
``TOP_RECORD_VARIANT`` (``eco4``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``qdec.gds``
     - layout with the tiles' layout merged in. The SRAM cells are empty, as the kit has abstracts only.
   * - ``qdec.lef``
     - abstract with the outline, the signal pins, the VDD and VSS shapes and an obstruction over the outline on M1 to M9
   * - ``qdec.v``
     - flat netlist without taps, fill and decaps. ``qdec_tile`` is a module of its own (``qdec_tile.v``).
   * - ``qdec_slow.lib``, ``qdec_typ.lib``, ``qdec_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own corner
   * - ``qdec_slow.spef``, ``qdec_typ.spef``, ``qdec_fast.spef``
     - sign-off's parasitics, with flat names and ``|`` as divider. The kit's extraction rules hold one process corner, so the three files are the same.
   * - ``qdec_func.sdc``, ``qdec_shift.sdc``
     - the constraints of each mode, resolved on the routed top and written back, with the port budgets tied to a named register
   * - ``qdec_tile.*``
     - the same views of the tile, for flat timing and LVS

Outline and pins
----------------

Positions are given for the macro in R0, from the lower-left corner of its
outline. Every signal pin is on the die edge. The west and east pins are on M4 and
face the spine, between the two tile rows (y = 135.54 um to 196.02 um). The APB
pins are on M5 above the channel between tiles 1 and 2, so their wires run
down that channel to the register block. The table lists each edge from south
to north (west and east) or from west to east (north), as read from the
database by ``make pin-order`` (``pins-1``). Buses keep their bit order, bit 0
first.

.. list-table::
   :header-rows: 1
   :widths: 10 10 22 10 48

   * - edge
     - layer
     - span (um)
     - pitch (um)
     - pins in order
   * - west
     - M4
     - y 136.716 to 194.796
     - 0.48
     - ``scan_out[0:8]``, ``scan_in[0:8]``, ``scan_en``, ``rst_n``, ``clk``, ``her_data[0:31]``, ``her_ready``, ``her_valid``, ``det_data[0:63]``, ``det_last``, ``det_ready``, ``det_valid``
   * - north
     - M5
     - x 327.612 to 335.484
     - 0.096
     - ``presetn``, ``pclk``, ``apb_paddr[0:11]``, ``apb_penable``, ``apb_prdata[0:31]``, ``apb_pready``, ``apb_psel``, ``apb_pslverr``, ``apb_pwdata[0:31]``, ``apb_pwrite``
   * - east
     - M4
     - y 137.244 to 194.316
     - 0.864
     - ``cor_data[0:63]``, ``cor_last``, ``cor_ready``, ``cor_valid``
   * - south
     -
     -
     -
     - none

That is 122 pins on the west edge, 83 on the north edge and 67 on the east edge.
The pitch is the step between neighbouring pins. The abstract blocks every
layer over the whole outline, so nothing of the chip can be routed across the
macro.

Tiles
-----

The tiles are placed inside the macro and need no placement by the integrator.
Their orientation matters for the layout views and for reading the tile's own
views. The tile is drawn with all its pins on its south edge, on M5, so the
north row (R0) faces the spine with its south edge and the south row, mirrored
about the x axis (MX), with its north edge. Mirroring keeps the x order of the
pins.

.. list-table::
   :header-rows: 1

   * - instance
     - lower-left corner (um)
     - orientation
   * - ``u_tile_0`` to ``u_tile_3``
     - (32.4, 196.02), (184.896, 196.02), (337.392, 196.02), (489.888, 196.02)
     - R0
   * - ``u_tile_4`` to ``u_tile_7``
     - (32.4, 2.16), (184.896, 2.16), (337.392, 2.16), (489.888, 2.16)
     - MX

The tile is 140.832 um x 133.38 um and the channels between tiles are
11.664 um wide (``pins-1``).

Supply
------

The macro has one supply, VDD and VSS, at 0.63 V at the slow corner. It is fed
from above on M9, whose straps run north to south over the whole macro. M8
straps run east to west beneath them. Within the macro M7 straps pick up each
tile's M6 supply straps. The chip's bumps or its own M9 grid must meet the M9
straps at the feed points below, because the static drop was analysed with the
supply entering there.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - centre lines (um)
     - width (um)
   * - VDD
     - M9
     - 31
     - x = 6.16 + 21.6 n, y 5.36 to 309.36
     - 1.6
   * - VSS
     - M9
     - 31
     - x = 4.16 + 21.6 n, y 3.36 to 328.96
     - 1.6
   * - VDD
     - M8
     - 15
     - y = 6.16 + 21.6 n
     - 1.6
   * - VSS
     - M8
     - 16
     - y = 4.16 + 21.6 n
     - 1.6

Sign-off feeds the grid at bump-like points on the M9 straps (``[power]`` in
``signoff/qdec.toml``, written by ``scripts/bump_sources.py``). Each rail has a
bump every 43.2 um in both directions, on every second strap, and each bump
feeds its strap at three points 6 um apart, as a bump pad of about 16 um would.
The VSS array is offset by half a pitch from the VDD array.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - strap (x, um)
     - feed points (y, um)
   * - VDD
     - 112 (16 x 7)
     - 6.16 + 43.2 i, i = 0 to 15
     - 21.6 + 43.2 j and 6 um either side, j = 0 to 6
   * - VSS
     - 105 (15 x 7)
     - 25.76 + 43.2 i, i = 0 to 14
     - 43.2 + 43.2 j and 6 um either side, j = 0 to 6

With these feed points the worst static drop is 1.17% (8.2 mV) against the
top's share of 1.4% (``so-top-13``). The top's 1.4% and the tile's 0.6%
together take the whole of the specification's 2% per rail, so the drop from
the supply to the feed points is not budgeted (see *Open points*).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 12 52

   * - clock
     - port
     - period
     - mode
     - relation
   * - ``core_clk``
     - ``clk``
     - 1,000 ps
     - ``func``
     - the decoder's clock, shared with the front end and the control processor ports
   * - ``shift_clk``
     - ``clk``
     - 10,000 ps
     - ``shift``
     - scan shift
   * - ``apb_clk``
     - ``pclk``
     - 10,000 ps
     - ``func``, ``shift``
     - asynchronous to ``clk``, with every crossing synchronized inside

The tree inside the macro is built and balanced, so ``clk`` must arrive at the
pin as one clock and the chip's tree must balance the macro's insertion delay.
The port budgets below count from the mean clock arrival at the macro's own
registers, not from the edge at the pin. The SDC names a register near that
mean as the reference of every budget
(``u_front/u_herald_ingest/queue_row[1][1]$_DFFE_PP_/CLK`` for ``clk``,
``u_regs/u_apb_slave/request_wdata[15]$_DFFE_PP_/CLK`` for ``pclk``). The
front end and the control processor must clock their own port registers at
that latency for the budgets to hold.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 26 26

   * - clock
     - corner
     - mean arrival at port registers (ps)
     - worst register off the mean (ps)
     - model's clock tree path, min to max (ps)
   * - ``clk``
     - SS
     - 722.3
     - 30.1 (206 registers)
     - 419.8 to 895.5
   * - ``clk``
     - TT
     - 556.9
     - 17.7
     - 330.6 to 677.4
   * - ``clk``
     - FF
     - 463.1
     - 20.3
     - 401.6 to 555.0
   * - ``pclk``
     - SS
     - 70.2
     - 1.6 (79 registers)
     - 54.1 to 60.1
   * - ``pclk``
     - TT
     - 51.9
     - 1.6
     - 40.8 to 45.8
   * - ``pclk``
     - FF
     - 41.3
     - 1.7
     - 33.1 to 37.7

The arrivals and their spread are sign-off's (``so-top-13``, port skew in both
modes, within its limits of 50 ps on ``clk`` and 500 ps on ``pclk``). Sign-off
takes each register's arrival midway between its early and late arrival. The
clock tree path is the rising edge's range that ``write_timing_model`` puts in
the Liberty views of ``views-1``, which is what a tool timing the chip on those
views sees.

Resets
------

Both resets are active low and asynchronous at the pins. Each passes a
two-stage synchronizer in its own domain, for assertion as well as release, so
no output changes between clock edges. The SDC bounds the path from each reset
pin to its first stage to 1,000 ps and checks no hold there.

.. list-table::
   :header-rows: 1
   :widths: 12 10 22 56

   * - reset
     - clock
     - minimum length
     - while asserted
   * - ``rst_n``
     - ``clk``
     - 16 cycles of ``clk``
     - Every core register is cleared and the SRAM contents are kept. ``det_ready`` and ``her_ready`` stay low until ten cycles after the release, ``cor_valid`` is low, and APB transfers to the core end with ``apb_pslverr``.
   * - ``presetn``
     - ``pclk``
     - 4 cycles of ``pclk``
     - The APB slave is cleared and ``apb_pready`` is low. The decoder's state and configuration are kept.

The clock must run during a reset. After ``rst_n`` the decoder starts a new shot
at round 0. For 48 core cycles after the core leaves reset it serves no APB
request. A transfer whose access phase the slave takes up to 36 cycles after
``rst_n`` rises ends with ``apb_pslverr`` and has no effect, and one taken 64
cycles or more after is served. The
specification (*Baradero-QDEC specification*, *Resets*) gives the full rules.

Scan
----

Every functional flip-flop is a scan flip-flop (SDFH) on one of nine chains.
Chain ``k`` of 0 to 7 runs on ``clk`` from ``scan_in[k]`` through the top's own
flip-flops in tile ``k``'s column on tile ``k``'s side of the spine, then
through chains 0 and 1 of tile ``k``, to ``scan_out[k]``. Chain 8 holds the ``pclk`` domain. The reset synchronizers are
on no chain.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0, 1, 2, 3
     - ``clk``
     - 7,536, 9,567, 9,167, 7,530
   * - 4, 5, 6, 7
     - ``clk``
     - 7,409, 9,442, 9,195, 7,532
   * - 8
     - ``pclk``
     - 85

The lengths are those of the routed netlist of ``so-top-13`` in the shift
simulation ``scan-top-13`` (``make scan-shift``, 67,463 flip-flops), taken from
the bits it compared on each chain. To shift, hold ``scan_en`` high, hold
``rst_n`` and ``presetn`` high, and run ``clk`` and ``pclk`` at 10 ns. Every
clock gate takes ``scan_en`` as test enable, so the chains never change clock
and hold no lockup latches. The SDFH cells drive only ``QN``, so every stage
inverts, and a pattern tool must take each chain's polarity from the netlist
(as ``scripts/scan_shift.py`` does). Capture runs in ``func`` with
``scan_en`` low. Only shift is timed as a mode of its own (``qdec_shift.sdc``).
A load of the longest chain takes 9,567 cycles, about 96 us at 100 MHz.

Port budgets
------------

The top's SDC gives the outside a share of each clock period at every port. An
input budget is the latest time after the reference clock edge at which the
outside may present a new value at the pin. An output budget is the time the
outside needs from the pin to its own capture register, setup included. Every
minimum is 0, so the outside must hold an input until the reference edge and
may ask for no hold time on an output beyond it. Every input is assumed to be
driven by a BUFx2_ASAP7_75t_L and every output to carry 10 fF. The same
budgets apply in ``shift``, against ``shift_clk``. The scan ports get 35% of
the 10 ns shift period in both modes. The tester must sample ``scan_out`` only
while ``scan_en`` is high, and in ``func`` ``scan_en`` is low, so no register
takes ``scan_in``. In ``func`` the inputs and outputs of chains 0 to 7 therefore
keep their hold check and have no setup check against the core period.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 12 38

   * - ports
     - dir
     - clock
     - budget (ps)
     - outside
   * - ``det_valid``, ``det_data[63:0]``, ``det_last``
     - in
     - ``clk``
     - 500
     - front end
   * - ``det_ready``
     - out
     - ``clk``
     - 500
     - front end
   * - ``her_valid``, ``her_data[31:0]``
     - in
     - ``clk``
     - 450
     - front end
   * - ``her_ready``
     - out
     - ``clk``
     - 450
     - front end
   * - ``cor_valid``, ``cor_data[63:0]``, ``cor_last``
     - out
     - ``clk``
     - 400
     - control processor
   * - ``cor_ready``
     - in
     - ``clk``
     - 400
     - control processor
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - ``pclk``
     - 4,000
     - APB master
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 4,000
     - APB master
   * - ``scan_in[7:0]``
     - in
     - ``clk``
     - 3,500, hold only in ``func``
     - tester
   * - ``scan_en``
     - in
     - ``clk``
     - 3,500
     - tester
   * - ``scan_out[7:0]``
     - out
     - ``clk``
     - 3,500, hold only in ``func``
     - tester
   * - ``scan_in[8]``, ``scan_out[8]``
     - in, out
     - ``pclk``
     - 3,500
     - tester
   * - ``rst_n``, ``presetn``
     - in
     -
     - at most 1,000 to the first synchronizer stage
     - reset source

For example, the front end launches ``det_data`` from a register clocked at
the decoder's mean latency (722 ps after the edge at ``clk`` at SS), and its
clock-to-output and wire to the west pins must take at most 500 ps. The
decoder then has the remaining 470 ps, after 30 ps of setup uncertainty, to its
port register. ``det_valid`` and ``her_valid`` also enable the clock gates of
the port data registers, so their budget ends at a gate enable as well.

Tile budgets
------------

Every tile port but four is registered at both ends. The top's side of each
path is a register of the tile's spine station (``g_spine[t].u_station``), and
the tile's side is a port register in the band along its spine edge. The tile
keeps 35% of the period for its side and its SDC gives the outside 65% (650 ps
in ``func``, 6,500 ps in ``shift``) as input and output delay with a minimum of
0, counted from the mean clock arrival at the tile's registers. ``cor_ready``,
``cfg_req_valid`` and ``wake`` drive enables before any register, so the tile
keeps 45% for them (input delay 550 ps). ``tile_id``, tied at the top, gives
the top 20%, and ``scan_en``, which sign-off holds constant, leaves the tile 65%
for its buffer tree. The implementation document derives the split (*Tile ports*).
The used figures are the worst path of each group at SS over all eight tiles
(``port-budgets-1``, on ``tile-final-4`` with ``so-tile-6``'s extraction and
``top-eco4-2`` with ``so-top-13``'s). The tile's figure includes the 30 ps of
uncertainty. The positions are along the tile's spine edge from its west
corner, in both rows (``pins-1``).

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 14 14 14 14

   * - tile ports
     - dir
     - tile edge (um)
     - tile's share (ps)
     - tile's side used (ps)
     - top's share (ps)
     - top's side used (ps)
   * - ``syn_*`` (73)
     - in
     - 1.98 to 15.80
     - 350
     - 265
     - 650
     - 154
   * - ``xsq_*`` (31)
     - in
     - 21.56 to 27.32
     - 350
     - 231
     - 650
     - 178
   * - ``xss_*`` (33)
     - out
     - 27.52 to 33.66
     - 350
     - 192
     - 650
     - 268
   * - ``xrq_*`` (34)
     - out
     - 39.37 to 45.71
     - 350
     - 178
     - 650
     - 193
   * - ``xrs_*`` (33)
     - in
     - 45.90 to 52.04
     - 350
     - 226
     - 650
     - 141
   * - ``rst_n``
     - in
     - 57.76 to 59.68
     - 350
     - 202
     - 650
     - 88
   * - ``wake``
     - in
     - 57.76 to 59.68
     - 450
     - 395
     - 550
     - 205
   * - ``tile_id[2:0]``
     - in
     - 57.76 to 59.68
     - 800
     - 620
     - 200
     - tie cell
   * - ``scan_en``
     - in
     - 57.76 to 59.68
     - 650
     - held constant in both modes
     - 350
     - held constant
   * - ``seq_*`` in (``seq_cmd``, ``seq_arg``, ``seq_mirror_``)
     - in
     - 65.39 to 87.47
     - 350
     - 230
     - 650
     - 169
   * - ``seq_*`` out (status, ``seq_seam_``)
     - out
     - 65.39 to 87.47
     - 350
     - 243
     - 650
     - 400
   * - ``cfg_*`` in, but ``cfg_req_valid``
     - in
     - 93.18 to 120.64
     - 350
     - 232
     - 650
     - 146
   * - ``cfg_req_valid``
     - in
     - 93.18 to 120.64
     - 450
     - 407
     - 550
     - 71
   * - ``cfg_rsp_*``
     - out
     - 93.18 to 120.64
     - 350
     - 231
     - 650
     - 182
   * - ``cor_valid``, ``cor_data``
     - out
     - 126.35 to 138.83
     - 350
     - 209
     - 650
     - 355
   * - ``cor_ready``
     - in
     - 126.35 to 138.83
     - 450
     - 414
     - 550
     - 121

``clk``, ``scan_in`` and ``scan_out`` have no budget in ``func``. The budgets meet the
tile's clock latency at its port registers, which the top's tree is balanced
against:

.. list-table::
   :header-rows: 1
   :widths: 10 26 26 38

   * - corner
     - mean arrival at the 950 port registers (ps)
     - worst register off the mean (ps)
     - tile view's clock tree path, rising edge, min to max (ps)
   * - SS
     - 256.4
     - 13.5
     - 199.3 to 239.4
   * - TT
     - 186.4
     - 11.0
     - 149.9 to 180.6
   * - FF
     - 147.1
     - 9.5
     - 121.3 to 146.8

The arrivals and their spread are those of the signed-off tile's sign-off run
(``so-tile-8``, port skew in both modes, within 50 ps). The clock tree path is
the rising edge's range in the tile's Liberty views of ``views-tile-2``, which
are the same, byte for byte, as the ones the top's ECO rounds and sign-off
read (``make tile-eco-views`` on ``tile-eco-4``).

Open points
-----------

- The design is not signed off. The top's sign-off run ``so-top-13`` reads
  SIGNOFF OPEN, open on mutants, the tile's ``rtl`` check and the throughput
  goal. Flat timing of both levels (``flat-13``) fails hold at FF by 2.3 ps on
  one path from tile 0 to its spine station.
- Every figure here is from the fourth ECO round and will be taken again from
  the rebuilt databases. ``make signoff`` has not yet run end to end.
- The SRAMs have typical views only, so timing at SS and FF is an estimate,
  and they are empty in the GDS. Chip-level DRC and LVS must treat them as
  black boxes.
- The timing models are written from the flow's SDC, which leaves ``scan_en``
  free and drops its setup check at the top. The top's model therefore has
  hold arcs only on ``scan_en``.
- The static drop holds only for the feed points above. Other bump positions
  need the drop analysed again. The shares of the top (1.4%) and the tile
  (0.6%) add up to the specification's 2% per rail and leave nothing for the
  chip's supply down to the M9 straps, so the shares must be agreed with the
  chip.
