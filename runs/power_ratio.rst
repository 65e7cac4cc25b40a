Idle-to-load power ratio
========================

The first figures of ``make power-ratio`` put the idle power at 0.530 of the
load (``power-1``) and, with the top's end units behind their own clock gates,
at 0.287 (``power-top-1``). Both load figures were too low. The flip-flops
behind every clock gate were counted at about 2% of their clock rate, so the
load window lost most of its clock power while the idle window, where those
clocks are stopped, lost nothing.

Cause
-----

In the load window of ``power-top-1`` a flip-flop of a spine station carries
32,025 clock toggles in 16.0 us in the SAIF file, but OpenSTA gave its clock
pin 4.5e7 toggles per second instead of 2.0e9. A flip-flop of the activity
control, whose gate drives 47 pins, was read correctly. We loaded the same
netlist and file in a scratch session::

    u_core_clock_gate/u_cell/GCLK fanout 8977 activity 4.46074e+07 0.061 saif
    u_activity/u_clock_gate/u_cell/GCLK fanout 47 activity 1.99994e+09 0.061 saif
    g_spine[0].u_station/cfg_distance[0]$_DFF_P_/CLK ^ 25295.77:32541.10 v 19539.86:25431.12

OpenSTA holds the toggle rate of every pin to at most one per slew time, and
the mean of the rising and falling slew here is 22.4 ns, which is exactly
1/4.46e7 s. A synthesized netlist has no clock tree, so each clock gate drives
all of its flip-flops on one net: 8,977 behind the top's core clock gate and
about 7,100 behind each tile's root gate. Every one of them was held to 2.2%
of its rate in the load window. The free clock comes straight from the
``clk`` port at zero slew, so the free flip-flops were always counted in
full, and in the idle window the gated clocks do not toggle at all. The idle
figure was therefore right and the load figure low.

The same run showed a second fault. The script scaled T0 and T1 by the
window's share of the whole run, but Verilator counts T1 from the start of
the dump and only DURATION from time zero. Every duty cycle in the load
window was therefore 0.24 of its true value in ``power-1`` and 0.12 in
``power-top-1`` (0.061 for a running clock).
Duty cycles weigh state-dependent leakage and internal power.

Fix
---

``scripts/power.tcl`` now gives every pin whose slew is above the kit's
max_transition of 320 ps that slew, before any SAIF file is read (an activity
already read keeps its held rate). The flow buffers such nets before sign-off,
so routed netlists are not changed by it. Internal power on clock pins is
taken at the ideal clock slew as before. ``scripts/power_ratio.sh`` keeps T1
as counted, sets T0 to the rest of the window, and takes off the one toggle
that Verilator adds to a net that is high all through the window. While it
rewrites each file it sums the toggles of every ``CLK`` pin of the design, and
``power.tcl`` fails when the netlists hold a different number of clock pins,
or when the toggles that OpenSTA uses differ from that sum by more than 1%.

The check was seen to fail on the netlists and activity files of ``power-1``
with the slew bound left out (``power-1-nobound``)::

    load clock pins: 65948 in the netlists, 65948 in the activity file, 4.992e+08 toggles counted, 9.023e+09 in the file
    POWER FAIL load clock toggles do not match the activity file

With the bound, the same inputs pass the check in both windows
(``power-1r``). The load power rises twelvefold and the idle power stays as
it was.

.. list-table::
   :header-rows: 1

   * - figure (synthesized netlists of 0d67415, TT)
     - ``power-1``
     - ``power-1r``
   * - load (mW)
     - 7.263
     - 89.352
   * - idle (mW)
     - 3.848
     - 3.848
   * - ratio
     - 0.530
     - 0.043
   * - flip-flop clock toggles in the load window, as used
     - not checked
     - 9.02e9, equal to the file

``power-1r`` still carries the scaled duty cycles of ``power-1``, so its
leakage is less in the load window (1.18 mW) than in the idle one (1.55 mW).

Current RTL
-----------

``power-2`` is the full script of 0e5ff28 on the synthesized netlists of the
RTL of 516f1d5 (``make tile-synth``, ``tile-floorplan``, ``tile-abstract``
from ``2_floorplan`` and ``top-synth``). The tile has 46,958 cells, 7,481 of
them SLVT, and the top's own logic 44,005, 8,680 of them SLVT. Both runs
passed on the netlists with 1,259.1 cycles per round, as on RTL, and the load
window ran from 114,409.5 to 130,424.5 ns. In it the 67,712 clock pins
toggled at 98% of the full clock rate on average.

``power-2-lvt`` is the bound for the Vt swap. It reads copies of the same
netlists with every SLVT master renamed to its LVT twin, with the activity
files of ``power-2`` (``power.tcl`` run alone with the script's settings).
Its timing was not checked.

.. list-table::
   :header-rows: 1

   * - run
     - load (mW)
     - idle (mW)
     - ratio
   * - ``power-2``
     - 100.997
     - 1.581
     - 0.0157
   * - ``power-2-lvt``
     - 100.100
     - 0.659
     - 0.0066

In ``power-2`` the load is almost all clock: 80.8 mW of flip-flop internal
power, 16.4 mW on the clock gates' output nets and 2.7 mW in the rest of the
logic. The idle power goes to these groups.

.. list-table::
   :header-rows: 1

   * - group (``power-2``, idle window)
     - power (uW)
     - share
   * - leakage of SLVT cells
     - 1,022.5
     - 65%
   * - leakage of LVT cells
     - 466.9
     - 29%
   * - flip-flops on the free clocks, dynamic
     - 86.9
     - 5%
   * - clock gates, dynamic
     - 8.2
     - 0.5%
   * - clock tree
     - none before clock tree synthesis
     -
   * - gated flip-flops and other logic, dynamic
     - 0.004
     - 0%

The eight tiles account for 1,324 uW of the idle power, all but 3 uW of it
leakage, and the top's own cells for 261 uW. The SRAMs (4.1 mW of leakage in
the idle window) are left out, as the specification asks.

Open
----

The figures of ``power-1`` and ``power-2`` are estimates at the typical
corner, on synthesized netlists without clock tree, hold buffers or
parasitics. After clock tree synthesis each tile's tree sits behind its root
gate and adds to the load only, while the top's free tree and the hold buffers
of both levels add leakage to both windows. The routed netlists are measured
in ``power-4`` below, still without wire parasitics. The simulation has no cell
delays, so glitch power is left out of the load. OpenSTA adds the internal
power that the kit's Liberty gives for the VDD and the VSS pin. If only one of
them were counted, the dynamic power would halve and ``power-2`` would read
about 0.030, still within the limit.

Routed netlists
---------------

``power-3`` ran ``scripts/power_ratio.sh`` on the routed netlists of
``tile-final-4`` and ``top-route-7``. Both bench runs passed, and OpenSTA then
stopped reading the workload's activity file with STA-0169 at line 6,540, the
first name that holds a slash. A trial with every slash escaped in both files
(``power-3-esc``) stopped on the same line.

Cause
~~~~~

The fault is in OpenSTA's SAIF lexer. It takes a name as a letter or an
underscore followed by letters, digits and the characters ``_ $ [ ] \ .``, and
returns every slash as a divider token of its own. A name in an activity file
therefore cannot hold a slash, escaped or not, and
``clknet_0_u_front\/ring_clk`` is read as ``clknet_0_u_front\`` and a
divider, which the grammar does not allow inside a net entry. The routed
netlists are flat, and OpenROAD keeps their hierarchy as slashes inside escaped
names (``\u_engine/_000_``). This holds for 85,782 of the tile's 88,589
escaped names and 77,375 of the top's 86,139, and Verilator copies them into
the activity file as they are. Brackets are not at fault. The netlists hold no
``\[``, and Verilator writes the bracketed generate names
(``g_spine[0].g_frame_staged.u_credit_pipe/_5_``) with plain brackets, which
the lexer takes and OpenSTA finds.

Fix
~~~

``scripts/power_ratio.sh`` now writes copies of both netlists for OpenSTA with
every slash inside an escaped name turned into a dot, and does the same to the
names of the activity files in the pass that rewrites T0 and TC. The bench
still runs on the netlists as routed. The script stops when the renaming makes
two names equal or leaves a name that the lexer cannot take. ``power.tcl``
counts the pins that each activity file annotates against every signal pin of
the netlists, as ``report_activity_annotation`` counts them, and fails below
99.9%. It also fails when the idle file annotates a different number of pins
than the load file, because a pin that the idle file missed would keep its
load activity. A model kept with ``POWER_REUSE=1`` must now have been built
from the same netlists and bench, which the script checks by checksum. The
unit table reads the dotted ``u_`` and ``g_`` names as hierarchy.

Each new check was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - a top netlist with ``\u_front/beat_clk`` and ``\u_front.beat_clk``
     - ``renaming the slashes of ... makes two names equal``
   * - a top netlist with ``\u_front/beat-clk``
     - ``holds names that the SAIF reader cannot take: \u_front.beat-clk``
   * - the routed netlists as they are, with the renamed workload file
       (``power.tcl`` alone)
     - ``load annotation: 118693 of 1616650 pins from the activity file
       (7.342%)``
   * - ``POWER_REUSE=1`` with the synthesized top netlist and the routed model
     - ``the model in ... was built from other sources``

Before the checksum was added, the last case ran on through both windows and
was stopped by the annotation count instead, at 90.985% of the pins.

Results
~~~~~~~

``power-4`` is the script of this change on the same routed netlists::

    POWER_THREADS=3 POWER_REUSE=1 POWER_OUT=build/power/ratio-4 \
      POWER_TOP_NETLIST=build/top/results/asap7/qdec/base/6_final.v \
      POWER_TILE_NETLIST=build/tile/results/asap7/qdec_tile/base/6_final.v \
      nice scripts/power_ratio.sh

It reused the Verilator model of ``power-3``, which had been built from the
same netlists, bench and cell models. We gave that model the checksums of
those files, which are all older than its build. A new model build of the
routed netlists had reached 14.8 GB after 19 minutes when we stopped it. The
four bench runs and OpenSTA took 27 minutes with a peak of 3.5 GB. Both bench
runs passed, with the load window from 114,409.5 to 130,424.5 ns as in
``power-2``.

.. list-table::
   :header-rows: 1

   * - figure (TT)
     - ``power-2``, synthesized
     - ``power-4``, routed
   * - load (mW)
     - 100.997
     - 160.557
   * - idle (mW)
     - 1.581
     - 2.220
   * - ratio
     - 0.0157
     - 0.0138
   * - pins annotated from the activity files
     - not counted
     - 1,616,650 of 1,616,650 in both windows
   * - clock pins, toggles in the load window as used
     - 67,712, 98% of the full rate
     - 67,497, 2.122e9, equal to the file

The load is 83.3 mW of flip-flop internal power, 73.5 mW in the clock tree
buffers, 2.8 mW in the rest of the logic and 1.1 mW of leakage. The idle power
goes to these groups.

.. list-table::
   :header-rows: 1

   * - group (``power-4``, idle window)
     - power (uW)
     - share
   * - clock tree buffers, dynamic
     - 866.5
     - 39%
   * - leakage of LVT cells
     - 635.9
     - 29%
   * - leakage of SLVT cells
     - 613.9
     - 28%
   * - flip-flops on the free clocks, dynamic
     - 88.6
     - 4%
   * - other logic and clock gates, dynamic
     - 18.8
     - 1%

The eight tiles account for 1,070 uW of the idle power, all but 3 uW of it
leakage, and the top's own cells for 1,153 uW. Of the top's share, 836 uW is
the dynamic power of the clock buffers that clock tree synthesis placed at the
top level. These per-cell sums come to 2,224 uW, 0.2% above the total that
OpenSTA reports for the design, a difference we have not traced.

Not checked
~~~~~~~~~~~

No parasitics were read, so the switching power counts pin capacitance only,
in both windows. The wires of the clock trees would raise the load, and those
of the top's free tree the idle power as well. The figures are at the typical
corner, the simulation has no cell delays, and the SRAMs are left out as
before. The ECO'd top netlist was not run. It needs a new model build, with
``POWER_TOP_NETLIST=build/top/results/asap7/qdec/eco/6_final.v`` and without
``POWER_REUSE``.

On the ECO'd top
----------------

``scripts/power_ratio.sh`` now takes the top's netlist of the third ECO round
(``eco3``) when it exists. Three starts on the ECO'd netlists gave no figure:
``power-5`` (second round) was stopped by us when that round was replaced,
``power-6`` (third round) had its Verilator build killed out of memory beside
two sign-off runs, and its second start was stopped by us to keep memory for
the sign-off run of record. The killed build ended the script with ``POWER
FAIL``; none of the three gave a ratio.

``power-7`` ran the script beside a flat timing run and an ECO round (``POWER_THREADS=4
POWER_OUT=build/power/ratio-7 scripts/power_ratio.sh``, at 7eb14e0) on the
third round's netlist (``top-eco3-1``) and the routed tile's (``tile-final-4``),
with a new model build. The Verilator build took about an hour and held
14.1 GB when read after 29 minutes; the whole run took 97 minutes. Both
bench runs passed, with the load window from 114,409.5 to 130,424.5 ns as before.

.. list-table::
   :header-rows: 1

   * - figure (TT)
     - ``power-4`` (``top-route-7``)
     - ``power-7`` (``top-eco3-1``)
   * - load (mW)
     - 160.557
     - 160.666
   * - idle (mW)
     - 2.220
     - 2.278
   * - ratio
     - 0.0138
     - 0.0142
   * - pins annotated from the activity files
     - 1,616,650 of 1,616,650
     - 1,622,949 of 1,622,949 in both windows
   * - clock pins, toggles in the load window as used
     - 67,497, 2.122e9
     - 67,497, 2.122e9, equal to the file

The ECO rounds' buffers add 6,299 pins; the idle power rises by 58 uW, most of
it leakage (1,254 uW against 1,250 uW) and the clock tree buffers (920.6 uW
against 866.5 uW), where the rounds added clock-slew and useful-skew buffers.
The estimate still has no wire parasitics.

Wire parasitics
---------------

The ratio is to be measured on the signed-off netlists with the extracted
parasitics of both levels, and the load must count every clock tree that runs
under load, the tiles' own included. ``power-4`` and ``power-7`` read no
parasitics, so their switching power counted pin capacitance only.

Change
~~~~~~

``scripts/power_ratio.sh`` now takes each level's netlist and its SPEF at the
typical corner from that level's sign-off run (``layout/final.v`` and
``parasitics/TT.spef`` under ``build/signoff/qdec`` and
``build/signoff/qdec_tile``), or from ``POWER_TOP_SPEF`` and
``POWER_TILE_SPEF``, and stops when one is missing or holds another design.
The two files are joined into one flat file by ``scripts/flat_spef.py`` as for
flat timing, because read one after the other the two sides of a net across a
tile's boundary stay apart. The slashes inside the joined names
(``u_tile_3/u_engine\/u_node_port\/net8429``) become dots as in the netlist
copies. ``POWER_SAIF_DIR`` names an earlier run whose activity files are read
again without simulating. Its netlist copies must equal the ones made from the
netlists given.

``scripts/power.tcl`` reads the joined file right after linking. It fails on
any message of the SPEF reader, which passes over a name it does not find
with a warning only. It then counts the drivers that
``report_parasitic_annotation`` lists as unannotated or partly annotated and
fails on any whose net has a load. The clock tree buffers are now reported in
two groups, those in the tiles and those at the top.

The first trial of the joined file stopped on 52 warnings such as::

    [WARNING STA-1650] renamed.spef line 5261555, net u_tile_0/seq_seam_data[27] not found.

These are the seam outputs of ``u_tile_0`` and 16 bits of
``tile_classes_out``, whose top nets nothing at the top reads. Sign-off's
extraction writes no D_NET for a top net without wire, so the joiner left
the tile's side of each under the tile's name. OpenROAD flattens the netlists
when it links them and names each net after its top-level net
(``tile_seam_data[27]``), so the tile's name is not found. Flat timing, which
runs in OpenSTA alone, finds the name but keys parasitics by the top-level
net, so it leaves the same 52 output buffers unannotated and, having no
loads, uncounted. ``flat_spef.py`` now takes the top's netlist as an optional
fifth argument and names such a net after the top net on the tile's pin. The
power script passes it, flat timing does not yet. ``make flat-spef-cases``
covers it with a two-bit tile bus on top nets without wire, and fails when the
bus's bits are connected in the reverse order.

Results
~~~~~~~

``power-8`` is ``power-7``'s activity with parasitics, on the same netlists
(``top-eco3-1``, whose sign-off run ``so-top-12`` wrote the same
``final.v``, and ``tile-final-4``, the same as ``so-tile-6``'s), at ed03f61::

    POWER_THREADS=3 POWER_OUT=build/power/ratio-8 POWER_SAIF_DIR=build/power/ratio-7 \
      POWER_TOP_NETLIST=build/so-top-12/layout/final.v POWER_TOP_SPEF=build/so-top-12/parasitics/TT.spef \
      POWER_TILE_NETLIST=build/so-tile-6/layout/final.v POWER_TILE_SPEF=build/so-tile-6/parasitics/TT.spef \
      nice scripts/power_ratio.sh

It took 15 minutes with a peak of 4.8 GB, and passed::

    parasitics: 443840 nets from the SPEF file, 449148 drivers in the netlists, 443840 with parasitics, 5308 without, 0 of them on a net with loads
    load 170.393 mW, idle 2.592 mW, ratio 0.0152
    POWER PASS ratio 0.0152, limit 0.15

The 5,308 drivers without parasitics are 5,302 dummy loads of the clock trees
(``clkload``, 578 in each tile and 678 at the top) with open outputs, and six
unread input ports (``apb_paddr[1:0]``, ``her_data[31:28]``).

``power-8`` still took the clocks as ideal, so every pin of the clock network
had the ideal slew and its internal power at that slew. ``power.tcl`` now
propagates the clocks, and ``power-9`` is the same command with
``POWER_OUT=build/power/ratio-9`` (17 minutes, 5.1 GB).

.. list-table::
   :header-rows: 1

   * - figure (TT, ``top-eco3-1`` and ``tile-final-4``)
     - ``power-7``, pin capacitance
     - ``power-8``, parasitics
     - ``power-9``, parasitics, propagated clocks
   * - load (mW)
     - 160.666
     - 170.393
     - 170.613
   * - idle (mW)
     - 2.278
     - 2.592
     - 2.655
   * - ratio
     - 0.0142
     - 0.0152
     - 0.0156
   * - load: clock tree buffers in the tiles, dynamic (mW)
     - 73.566 with the top's
     - 70.884
     - 72.145
   * - load: clock tree buffers at the top, dynamic (mW)
     -
     - 11.437
     - 11.726
   * - load: flip-flops with a running clock, dynamic (mW)
     - 83.263
     - 83.332
     - 81.874
   * - load: other logic and clock gates, dynamic (mW)
     - 2.866
     - 3.776
     - 3.981
   * - idle: clock tree buffers, dynamic (uW)
     - 920.6
     - 1,234.3, none in the tiles
     - 1,265.9, none in the tiles
   * - idle: leakage (uW)
     - 1,254.1
     - 1,254.1
     - 1,254.1
   * - idle: flip-flops, clock gates and other logic, dynamic (uW)
     - 107.3
     - 107.3
     - 138.7

The wires add 9.7 mW to the load, 8.8 mW of it in the clock trees, and
0.31 mW to the idle power, all of it in the top's free tree. With the clocks
propagated, the tree buffers draw more at their own slews and the flip-flops'
clock pins less, so the load hardly moves and the idle power rises by another
63 uW. The ratio goes from 0.0142 to 0.0156.

The load window counts the tiles' own trees. Their buffers are cells of the
routed tile netlist under ``u_tile_0`` to ``u_tile_7``, their pins carry the
simulated toggles (every pin of the design is annotated from the activity
file), and their group draws 72.1 mW under load and nothing in the idle
window, where each tile's root gate is closed. By unit, the eight tiles take
1,074 uW of the idle power in ``power-9``, all but 7 uW of it leakage, and
the top's own cells 1,585 uW.

A bad input was seen to fail in each of the new checks, with ``power-8``'s
other settings unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - the tile's SPEF as ``POWER_TOP_SPEF``
     - ``POWER FAIL: ... holds the parasitics of 'qdec_tile', not of qdec``,
       before the join
   * - the fourth round's top SPEF (``so-top-13``) with the third round's
       netlist
     - ``POWER FAIL parasitics not read in full`` after 2,002 reader
       messages, the first ``instance eco4_hold_194032:A not found``
   * - the top's SPEF without the D_NET of ``clknet_0_u_activity/control_clk``
     - ``POWER FAIL drivers of nets with loads without parasitics, first
       unannotated clkbuf_0_u_activity.control_clk/Y``
   * - the joined file without the top's netlist (the first trial, read in a
       scratch session)
     - 52 names not found, as above
   * - the joiner's cases with ``w\.x`` added to the top's names, beside
       ``w/x``
     - ``renaming the slashes of the parasitics makes two names equal``
   * - ``POWER_SAIF_DIR=build/power/ratio-7`` with the joiner's case netlist
       as the top's
     - ``the activity files in build/power/ratio-7 were written from other
       netlists``

Not checked
~~~~~~~~~~~

The fourth round's netlist, which is signed off, was not run. It needs the
hour-long model build and both bench runs. The figures remain estimates at the
typical corner, without glitch power and without the SRAMs. We have not traced
the 28 uW by which the idle power of the other logic rose when the clocks were
propagated.
