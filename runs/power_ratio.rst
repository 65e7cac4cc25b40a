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

All figures are estimates at the typical corner, on synthesized netlists
without clock tree, hold buffers or parasitics. After clock tree synthesis
each tile's tree sits behind its root gate and adds to the load only, while
the top's free tree and the hold buffers of both levels add leakage to both
windows. The routed netlists have not been run. The simulation has no cell
delays, so glitch power is left out of the load. OpenSTA adds the internal
power that the kit's Liberty gives for the VDD and the VSS pin. If only one of
them were counted, the dynamic power would halve and ``power-2`` would read
about 0.030, still within the limit.

Routed netlists
---------------

``power-3`` ran ``scripts/power_ratio.sh`` (``POWER_THREADS=6``) on the routed
netlists of ``tile-final-4`` and ``top-route-7``. Both bench runs passed on the
netlists (``BENCH PASS``, the same windows as ``power-2``), and the script then
failed, as it must when it cannot finish: OpenSTA stopped reading the
workload's activity file (STA-0169 at its line 6,540). The routed top's names
hold plain slashes (``clknet_0_clonenet_1_u_front/u_syndrome_dist/beat_clk``),
which came back so from the DEF trip of ``top-route-7`` (runs/top_route.rst),
and an activity file uses the slash as its divider. A trial with every such
slash escaped in both files (``power-3-esc``, ``power.tcl`` alone) stopped on
the same line. So the ratio on routed netlists is still not measured; the
figure of ``power-2`` on the synthesized netlists stands as an estimate.
