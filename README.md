# Baradero-QDEC

Baradero-QDEC is an erasure-aware union-find decoder for one logical patch of a
rotated surface code of distance up to 31. It takes a round of detection
events every 1,000 cycles of a 1.0 GHz clock, zeroes the edge weights of
erased or leaked qubits, grows clusters by union-find, peels them into Pauli
corrections and sends the Pauli frame. It is built in ASAP7 as a top level,
`qdec`, holding eight copies of one hardened tile, `qdec_tile`, with four SRAM
macros each.

![Routed top](runs/top_routed.png)

The routed top of record (`clean2-eco4`, drawn from its GDS): eight tiles in
two rows of four, the north row R0 and the south row MX, about the east-west
crossbar spine, where the top's own logic sits. The die is 663.12 x 331.56 um
(0.220 mm2), from four 140.832 um tiles, three 11.664 um channels, 30.24 um
input and merge columns, two 133.38 um tile rows, a 60.48 um spine and a
2.16 um margin (`doc/implementation.rst`, Top-level floorplan). The hatching
is the M8 and M9 supply grid over the whole die.

**Status: both levels are signed off on the mended RTL; release 1.0 is not
made.** The top's RTL compares every round modulo 2^16 (838873a), so a shot
of any length decodes (`wrap-2`, and `wrap-3` in the own checks; the RTL
before fails, `wrap-1`). The scan ports of chains 0 to 7 take 35% of the
10 ns shift period in every mode, with no setup check to `scan_out` or from
`scan_in` outside shift (8b3bb4e, netlist proof `make scan-paths`), and flat
timing counts its port budgets from the register that the top's sign-off
resolved and checks setup and hold at both corners. Both levels were built
again from these sources from an empty `build/` (`clean-2`,
`runs/rebuild.rst`). The sign-offs below ran the bench before its workload
run held cycles per round to 1,000 (b1f95d0, see Open).

- Tile: **SIGNOFF PASS qdec_tile** (`so-tile-11`, 8b3bb4e; setup +36.7 ps,
  hold +3.3 ps, mutants 27 of 30 and 16 of 20), the figures of `clean-1`.
- Top: after four scripted ECO rounds (the fourth, `clean2-eco4`, routed to
  0 markers), **SIGNOFF PASS qdec** (`so-top-14`, the sources of 8b3bb4e,
  run on 0b36a21, 29 checks, `runs/signoff.csv` renewed): setup +5.7 ps at
  SS, hold +5.4 ps at FF, clocks, electrical, drc, lvs, ir, gatesim, bench
  and mutants (26 of 30, 19 of 20) pass. The hand-off views are written from
  it.
- Flat timing across both levels on those databases (`flat-14`): the fast
  session passes; the slow session passes setup (+5.7 ps) and hold
  (+15.0 ps) and **fails port skew at tile 4, 57.3 ps against 50 ps**, on
  one station register behind an ECO round's clock-slew buffer (see Open).
- Own scripts on the signed-off netlists: `scan-paths`, `scan-shift`,
  `slvt-share` and `rtl-random-top` pass (`own-14`); `power-ratio` could not
  run, a Verilator internal error on the bench with the netlists
  (`power-10`), so idle power is still the earlier build's estimate.

Rows below that name `so-top-13` or `top-eco4-2` give the earlier build's
figures (RTL of b0701b5), where the signed-off build has not measured them
again.

## Targets and results

Figures at the slow corner rest on the SRAMs' typical-only views and are
estimates. Runs are described in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile clock | 1.0 GHz at SS | sign-off on the ECO'd rebuilt tile: setup +36.7 ps, hold +3.3 ps over all corners and both modes, slew within limits | `so-tile-11`, 8b3bb4e, and `clean-2`, 328cb49, from an empty `build/`; the same as `clean-1`, 584ce6d, and `so-tile-9`, 513612c (flow of `rebuild-tile-2`, fc3a5a6; ECO `tile-eco-4`) |
| top clock | 1.0 GHz at SS | sign-off on the fourth ECO round: setup +5.7 ps at SS, hold +5.4 ps at FF, +15.0 ps at SS, +8.7 ps at TT, in both modes; slew, clock slew and port skew (37.4 ps at SS) pass; flat on the joined SPEF: setup +5.7 ps, hold +5.4 ps at FF and +15.0 ps at SS; port skew fails at tile 4 (57.3 ps against 50 ps, a miss), every other tile under 38 ps | `so-top-14` on `clean2-eco4`, 8b3bb4e; `flat-14` |
| cells per tile | planned about 48,000 (first estimate 24,000); limit setting 96,000 | 48,186 at synthesis, 49,458 logic cells routed with the ECO's buffers, LANES = 8 | `so-tile-9`, `tile-eco-4` |
| cells of the top's own logic | planned about 44,000 (first estimate 16,000); limit setting 88,000 | 44,219 at synthesis, 57,392 routed with the ECO rounds' buffers | `top-synth-2`, f5bc708; `slvt-top-13` |
| cells in all | first estimate about 208,000 | 445,584 logic cells routed and 32 SRAM macros | `slvt-top-13` on `top-eco4-2` |
| die outline | at most 220,000 um2 | 663.12 x 331.56 um, 219,864 um2 | `so-top-13` (figure `die_area_um2`) |
| tile utilization | 52% | 56.8% routed | `slvt-tile-6` on `tile-eco-4` |
| channels between tiles | at most 12 um | 11.664 um | `top-place-4` |
| SLVT share | at most 35% | tile 9.3% of 49,458 logic cells (the ECO's Vt swap is off); earlier build: whole die 9.5% of 445,584 logic cells (top's own 57,392 cells 12.6%, 13.5% before the ECO rounds) | `slvt-tile-6` on `tile-eco-4`; `slvt-top-13` on `top-eco4-2` |
| routing, DRC | clean | tile: 0 router markers, sign-off routing, drc (the deck on 42 of the tile's 210 windows) and lvs pass; top: 0 router markers after the fourth ECO round, routing, lvs and drc pass | `so-tile-9`; `so-top-14` on `clean2-eco4` |
| static IR drop | 0.6% tile, 1.4% top | tile 0.17% VDD, 0.15% VSS at sign-off; top (earlier build) passes from the bump feed points (1.05% VDD, 1.17% VSS on the first round, `so-top-9l`) | `so-tile-9`, `so-top-13` |
| cycles per round at 2% erasure | at most 1,000 | 950.5 on the RTL of record (workload paced at one round every 1,000 cycles; mean block 7,604 cycles, slowest 8,311, which the 64-round rings absorb); the bench's workload run fails over 1,000, so CI's bench holds it too (950.5 passes in `thru-1`), and it fails on a planted fault that leaves the root cache unwritten, 1,002.3 (`thru-mut-1`, `throughput-fault-1`) | `so-top-14`, 8b3bb4e; `bench-15`, 669e1d3; `thru-1`, b1f95d0 |
| remote access latency | 7 cycles, equal for all tiles | 7 minimum and 7 maximum on each of the eight tiles, on the RTL of record and on the changed RTL | `so-top-main`, aa8bcec; `bench-15`, 669e1d3 |
| idle to load power | at most 15% | 0.0156 on the routed netlists of `tile-final-4` and the third ECO round's top with both levels' extracted parasitics and propagated clocks at the typical corner (load 170.613 mW, idle 2.655 mW; the tiles' clock trees 72.1 mW under load, none at idle), an estimate; the fourth round's netlist not run | `power-9`, 38c742d |
| bench on RTL | every run passes, under 40 s | all twelve runs pass at both levels on the mended RTL with the wrap bench; 47 s and 49 s of wall time beside the flows (54.5 s of CPU time one after the other, 54.2 s with the bench before; 31.8 s on an idle machine in `bench-t1`), so sign-off notes the time | `bench-wrap`, `clean-2` (tile sign-off), 328cb49 |
| shots past the wrap of the round count | every round comparison modulo 2^16 | the `wrap` run (65,736 rounds at full input rate, events and heralds around round 65,536) passes: every correction word as the model's, the ring hold kept at all 65,673 first beats checked; on the RTL before the mend it fails (196 errors) | `wrap-2`, 838873a; `wrap-1`, 73c8a9d |
| no control output unknown after reset | four-state run, each reset order | both levels pass with the resets together, each released first, and each alone in mid-transfer | `four-state-8`, 038afbb |
| coverage | 90% of lines and branches | on the reworked RTL: top 99.5% and 98.7%, tile 99.5% and 98.7% | `fn1`, f881da0; tile again in `so-tile-8` and `so-tile-9` |
| mutants | 26 of 30, 14 of 20 in control | on the mended RTL: tile 27 of 30 and 16 of 20; top 26 of 30 and 19 of 20 (25 of 30, a miss, on the reworked RTL before the mend) | `clean-2`, 328cb49, and `so-tile-11`, 8b3bb4e (tile); `so-top-14`, 8b3bb4e (top); `mut-top-4`, c1d2101 |
| scan | every flop on a chain | tile 2 chains of 3,365 (6,730 scan flops), shift simulation passes on the signed-off netlist; top 9 chains with the tiles', shift passes on the signed-off netlists, and `scan_in[0..7]` reach only scan inputs selected by `scan_en` | `scan-tile-6` on `so-tile-8`; `own-14` on `so-top-14` and `so-tile-11` |

## Using it

Tools: the machine's `signoff` command (the project's sign-off), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and `rumur` for `make model`.

| command | does |
|---|---|
| `make check` | the test command: locked limits, model cases, bench, coverage and mutants on RTL at both levels, the latency script on the workload, the own scripts' small cases, the tile through global placement with its floorplan and scan check, and `signoff --early` on both levels |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make signoff` | both levels from RTL to GDS, the tile's ECO, the top's four ECO rounds, the sign-off command on each level, the hand-off views, then the own scripts (hours, outside CI). With `-j2` the top's flow and first two ECO rounds run beside the tile's ECO and sign-off. Each sign-off run, ECO round and views folder leaves a stamp and is redone only when what it reads is newer, so a kept `build/` goes on from the step that changed. `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` after a change that moves the figures |
| `make tile-place`, `tile-final`, `tile-views`, `top-place`, `top-final` | the flow into `build/` |
| `make tile-eco`, `top-eco` | the scripted ECO stage on each routed level, in the flow's `eco` variant; at the top `TOP_ECO_FROM` and `TOP_ECO_VARIANT` run a later round (`eco2`, `eco3`, `eco4`), and `QDEC_ECO_FLAT_HOLD` names flat timing's hold lists (`make flat-hold-list`) |
| `make views`, `views-tile`, `views-top` | the hand-off views of both levels into `build/views` (GDS, LEF, netlist, Liberty and SPEF per corner, SDC per mode), then their check |
| `make pin-order`, `port-budgets` | the routed levels' pins by edge, and each tile port group's side of the period at SS |
| `make scan-shift`, `scan-paths`, `flat-timing`, `four-state`, `power-ratio`, `slvt-share`, `latency`, `rtl-random`, `rtl-random-top`, `rtl-random-herald`, `wrap-run`, `throughput-fault` | the own scripts; `wrap-run` is the bench's run across the wrap of the round count (about 6.4 million cycles, 21 min); `throughput-fault` runs the top's bench on a copy with a planted root-cache fault and passes only if the workload run alone fails, on its cycles per round (about 6 min, outside CI and `make signoff`) |
| `make cases`, `make cases-check` | regenerate the model's cases, or compare them with the committed ones |
| `make model` | the three Murphi models and their fault runs (outside CI) |

`build/` is a plain folder in a clean checkout. CI runs `make -j3 check`.

## Documents

- `doc/specification.rst`: the decoding scheme, union protocol, clocks, resets and modes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/implementation.rst`: floorplans, clocking, scan chains, constraints and flow settings
- `doc/integration.rst`: outline, pins, supply feed points, clocks, resets, scan chains, port and tile budgets for chip integration
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/model.rst`, `doc/verification.rst`, `doc/protocol_models.rst`: reference model, bench, own scripts and protocol models

## Closed since the databases of record

- Throughput: the reworked decode runs the link rounds beside the weight
  stream and init beside the first sweep, folds the pick pass into the join,
  overlaps the frame reads with the output and has six growth slots. The paced
  workload reads 950.5 cycles per round against 1,000 (mean block 7,604
  cycles, slowest 8,311), and every bench run passes at both levels
  (`bench-15`, `bench-16`, `runs/throughput.rst`). The changed plan was
  reviewed before its RTL (faults T1 to T12 in `doc/design_review.rst`), and
  the Murphi models follow it (`model-thru-1`).
- Tags and operation codes are sized to the values they carry, the cause of
  the tile's `rtl` difference (`runs/rtl_random.rst`).
- Resets: the register block takes no APB request for 48 cycles after the core
  leaves reset, whatever the request level, and the APB slave raises a request
  only while the transfer is on the bus. The four-state run passes at both
  levels in every reset order (`four-state-8`), and the bench tests each reset
  alone, together, each released first and in every cycle of a transfer.
- Tile port budgets: the tile keeps 35% of the period (45% for its three
  enables without a port register, 65% for `scan_en`), derived from measured
  sides (`port-budgets-1`, `doc/implementation.rst`, Tile ports).
- Idle power is measured with both levels' extracted parasitics (`power-9`,
  0.0156).
- Hand-off views (`make views`, `views-1`) and integration notes
  (`doc/integration.rst`).
- The top's hold repair holds every boundary endpoint to 15 ps more, which
  left global route at -6.8 ps of hold where the flow of record had -27.0 ps
  (`top-trial-1`).
- CI runs the tile flow through global placement only (`ci-gp-1`), and a kept
  `build/` is redone only where the inputs' content changed (`source-dates-1`).
- The size estimates were corrected to the first synthesis, and the outline is
  a sign-off goal (`signoff/*.limits.toml`).

## Open

- Flat port skew at tile 4 misses by 7.3 ps (`flat-14`, slow session:
  57.3 ps against 50 ps, `g_spine[4].u_station/syn_data[19]`). That register
  is clocked about 54 ps after its neighbours, behind a leaf 57.7 um away and
  the BUFx4 that the first ECO round's clock-slew step put at its clock pin.
  The third round's retap (`flow/top/tile_clock.tcl`) takes only the base
  flow's `clock_slew_*` buffers, not the rounds' own `<round>_clock_slew_*`;
  two leaves of the same clock lie within its 25 um (`runs/rebuild.rst`, The
  fourth round and the top's sign-off). Taking the rounds' buffers too means
  running the third and fourth rounds and the top's sign-off again (about
  7 h).
- `power-ratio` cannot run on the signed-off netlists: Verilator 5.046 stops
  with an internal error (`V3Localize.cpp:210`) on the bench with both
  netlists (`power-10`), and `latency-netlist` reads that run's log, so it
  fails too. Idle power rests on the earlier build (`power-9`), an estimate.
- The sign-offs of record (`so-top-14`, `so-tile-11`) ran the bench before
  its throughput check (b1f95d0). With the check, the bench passes on the RTL
  of record at the top (`thru-1`), and both levels' benches (950.5 cycles
  per round), coverage and mutants (tile 27 of 30 and 16 of 20, top 26 of 30
  and 19 of 20) pass in CI (`ci26`, 23 min 52 s). Gatesim and the complete sign-offs have not
  run with it: their layouts are not in this `build/`, and rebuilding them
  takes longer than one working session.
- The throughput check catches the root-cache fault by 2.3 cycles per round;
  a fault that costs the workload fewer than 49.5 cycles per round passes
  it (`runs/throughput.rst`, The throughput check in the bench).
- The top's route, rounds and sign-off take about 12 h, more than one
  working session, so `make signoff` goes on from its stamps in a kept
  `build/`; `so-top-14` ran in a `build/` whose file dates were renewed in
  their existing order once the checkout was laid anew (`runs/rebuild.rst`).
- The third round's buffers at resistive tile outputs
  (`flow/top/tile_pin_buffers.tcl`, `make tile-pin-list`,
  `scripts/tile_resistive_ports.py` and its cases, `make tile-pin-cases`)
  served only the tiles' scan outputs and are outside the sign-off flow and
  CI. They ran in the first rebuild's third round (`rebuild-eco3-1`,
  eef147c).
- Global route on the mended top read -65.7 ps of setup at the beat clock
  gate's enable (`det_valid` through the gate's enable at the input column)
  after its repair. The first ECO round's gate step copied the enable's gates
  beside the gate (enable slack 84.9 ps, no delay buffer at its clock pin),
  and the complete run of that round passes `clocks` (`so-top-eco1-full`).
  The worst setup at sign-off is +5.7 ps, `det_valid` to the front's
  `syn_wake` registers (`so-top-14`).
- The `wrap` run has run on RTL only, with one seed, and the mutants do not
  run it. The block start and seam-word timing in the interface rest on
  `probe-1`, a copy of the RTL with printed events that is not kept.
- The ECO's first route in each run of the first round left two M6 markers
  between a hold buffer's net and tile 7's obstruction in the 0.463 um strip
  that the tile's abstract leaves free inside its west edge; a repair in a
  new session clears them (`rebuild-eco1-3`, `rebuild-eco1-5`). A blockage
  over the strips in the top's floorplan would remove the cause, at the cost
  of the top's route.
- The top's mutants pass both bars in its sign-off of record (`so-top-14`,
  26 of 30 and 19 of 20). The four survivors over all modules are argued in
  `runs/mutants.rst` to change no port in any reachable state.
- The paced workload's slowest block takes 8,311 cycles, over the 8,000 of
  one block, which the 64-round rings absorb; the aim of 900 cycles per round
  was not reached (`runs/throughput.rst`).
- The review's faults T1, T2 and T9 have directed runs (`stops`,
  `frame_read`; `bench-t1`, `bench-t1-tile`), each seen to fail on its fault.
  The T1 run stops every stream after step 382, but the join before the
  resume leaves 8 edges queued, so a join that empties the queue is not
  reached (`probe-t1`).
- The ECO reads the parasitics of the nets it changes only as far as they
  still match their pins. A clock buffer added at a register hid its leaf wire
  and so 15.7 ps of hold in the second round; the third round holds such
  registers to 25 ps more, but the reading itself is not corrected. In the
  rebuild's first round, the three delay buffers at the beat clock gate hid
  at least 35 ps of hold at that gate's registers, and three scan inputs
  missed by 4.8 ps at sign-off (`so-top-eco1-1`). Only sign-off's figures
  stand for the ECO'd top.
- CI takes 28 to 30 minutes on an otherwise idle machine (`ci14`, 29 min
  45 s), 31 min beside the tile's flow at 6 threads (`ci20`) and 36 min beside
  the top's detailed route (`ci22`), against the aim of 20. The top's mutants are the longest step (a
  Verilator build of the mutated top of about 9 minutes, then 30 mutant
  benches), beside the tile's mutants and the tile's flow through global
  placement, which together keep the machine's 15 cores busy.
- The flow's own final report of `top-route-7` reads its SPEF with `/` as
  divider and misses names with plain slashes, so its slack figures do not
  stand (`runs/top_route.rst`).
- The tile's ECO stage can swap SLVT cells to LVT by slack (`runs/tile_eco.rst`);
  in the tile of record that swap is off, and the stage repairs hold and slew
  only.
- The shares of the static drop, 0.6% in the tile and 1.4% at the top, use the
  whole of the specification's 2% per rail (`doc/integration.rst`).
