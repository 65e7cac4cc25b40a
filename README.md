# Baradero-QDEC

Baradero-QDEC is an erasure-aware union-find decoder for one logical patch of a
rotated surface code of distance up to 31. It takes a round of detection
events every 1,000 cycles of a 1.0 GHz clock, zeroes the edge weights of
erased or leaked qubits, grows clusters by union-find, peels them into Pauli
corrections and sends the Pauli frame. It is built in ASAP7 as a top level,
`qdec`, holding eight copies of one hardened tile, `qdec_tile`, with four SRAM
macros each.

![Placed top](runs/top_placed.png)

The placed top (run `top-place-4`): eight tiles in two rows of four, the
north row R0 and the south row MX, about the east-west crossbar spine, where
the top's own logic sits. The die is 663.12 x 331.56 um (0.220 mm2). The
routed tile is drawn in `runs/tile_routed.png`.

**Status: not signed off.** The tile is routed, streamed to GDS and has been
through most of the sign-off command, with hold, fast-corner slew and unread
inputs still open. The top is placed with its clock tree but not routed. Block
throughput misses its limit (see below and `signoff/pending`).
The routed tile and the placed top are from commit 6a6245b (tile RTL as in
322bfdb). Later RTL changes (the Yosys-reading fix and the top's clock gates)
have run through the bench but not through the flow.

## Targets and results

Figures at the slow corner rest on the SRAMs' typical-only views and are
estimates. Runs are described in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| tile clock | 1.0 GHz at SS | sign-off on the routed tile: setup +24.0 ps, hold +6.0 ps at SS, hold -2.1 ps at FF on 3 endpoints (a miss); clock skew 28 ps, port-register skew 9.6 ps | `so-tile-full2`, 6a6245b |
| top clock | 1.0 GHz at SS | placed WNS -19.9 ps (scan, ideal clocks); after the tree -14.5 ps, hold +9.7 ps on placement wires; not routed | `top-place-4`, `top-cts-4`, a695f21 |
| cells per tile (planned) | about 24,000 | 47,169 at synthesis, 48,408 routed, LANES = 8 (first synthesis 48,865; LANES = 16 gave 66,961) | `tile-synth-2`, `tile-final-3`, `tile-synth-1` |
| cells of the top's own logic | about 16,000 | 44,219 at synthesis | `top-synth-2`, f5bc708 |
| tile utilization | 52% | 54.3% placed with scan flops, 56.7% routed | `tile-place-4`, `tile-final-3` |
| channels between tiles | at most 12 um | 11.664 um | `top-place-4` |
| SLVT share | at most 35% | tile 11.5% routed; top with eight tiles 12.3% | `tile-final-3`, slvt-share trial |
| routing, DRC | clean | tile: 0 router markers after five passes; the DRC deck is still running | `tile-route-3` |
| static IR drop | 0.6% tile, 1.4% top | tile 0.182% at sign-off, fed over its M6 supply pins; top not routed | `so-tile-full2` |
| cycles per round at 2% erasure | at most 1,000 | 1,259.1 (workload paced at one round every 1,000 cycles), a miss | `so-top-main`, aa8bcec |
| remote access latency | 7 cycles, equal for all tiles | 7 minimum and 7 maximum on each of the eight tiles | `so-top-main`, aa8bcec |
| idle to load power | at most 15% | 0.016 estimated on the synthesized netlists at the typical corner (load 101.0 mW, idle 1.58 mW, nearly all leakage); 0.0066 with every SLVT cell as LVT | `power-2`, `power-2-lvt`, 516f1d5 |
| bench on RTL | every run passes, under 40 s | all ten runs pass at both levels, 34 s at the top | `so-top-3`, 0a6228b |
| coverage | 90% of lines and branches | top 99.3% and 98.5%, tile 99.4% and 98.5% | `cov-top`, `cov-tile` |
| mutants | 26 of 30, 14 of 20 in control | tile 23 of 30, a miss, and 16 of 20; top 22 of 30, a miss, control bar met | `mut-tile-y1`, ad21527; CI trial on 47281f4 |
| scan | every flop on a chain | tile 2 chains of 3,539; top 9 chains, 10,839 of the top's own; shift simulation passes on the placed top | `tile-place-4`, `top-place-4`, `scan-trial-2` |

## Using it

Tools: the machine's `signoff` command (the project's sign-off), Verilator,
Icarus Verilog, Yosys with `read_slang`, OpenROAD with OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and `rumur` for `make model`.

| command | does |
|---|---|
| `make check` | the test command: locked limits, model cases, bench, coverage and mutants on RTL at both levels, the latency script on the workload, the own scripts' small cases, the tile through placement with its floorplan and scan check, and `signoff --early` on both levels |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make signoff` | both levels from RTL to GDS, the sign-off command on each, then the own scripts (hours, outside CI) |
| `make tile-place`, `tile-final`, `tile-views`, `top-place`, `top-final` | the flow into `build/` |
| `make scan-shift`, `flat-timing`, `four-state`, `power-ratio`, `slvt-share`, `latency` | the own scripts |
| `make cases`, `make cases-check` | regenerate the model's cases, or compare them with the committed ones |
| `make model` | the three Murphi models and their fault runs (outside CI) |

`build/` is a plain folder in a clean checkout. CI runs `make -j3 check`.

## Documents

- `doc/specification.rst`: the decoding scheme, union protocol, clocks, resets and modes
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/implementation.rst`: floorplans, clocking, scan chains, constraints and flow settings
- `doc/design_review.rst`: faults found in the plan and their fixes
- `doc/model.rst`, `doc/verification.rst`, `doc/protocol_models.rst`: reference model, bench, own scripts and protocol models

## Open

- Throughput is 1,259 cycles per round against 1,000. The four growth slots
  per tile limit the link passes, and the tile has about 300 cells left under
  its cap, so the next step must save cells first (`runs/throughput.rst`).
- Idle power meets its limit only as an estimate on synthesized netlists
  (`runs/power_ratio.rst`). The earlier load figures counted the flip-flops
  behind each clock gate at 2% of their clock rate, which the script now
  checks. The routed netlists still have to be measured.
- The routed tile misses hold by 2.1 ps at FF on 3 endpoints, and 20 pins
  exceed the fast corner's slew limit by up to 22 ps; an ECO round on the
  routed database is next. 18 tile inputs are never read and need listing
  with their reasons.
- The top is not routed, so there is no top GDS, no flat timing on routed
  views and no sign-off run of the top. A trial of flat timing with the top's
  first tree put the spine stations up to 201 ps from the mean of the tile
  port registers, against 50 ps; the balanced tree of `top-cts-4` has not been
  timed flat.
- The four-state run, on the RTL as Yosys reads it, passes for the tile and
  fails for the top when both resets are released at their minimum lengths.
  The core leaves reset while the APB request level is still unknown, and the
  register block's state turns unknown through the reading's multiplexers
  (`runs/four_state.rst`). With the core reset held for 48 cycles it passes.
- Tile mutants miss the all-modules bar (23 of 30); the survivors are listed
  in `runs/yosys_reading.rst`.
- The tile and the top's own logic are about twice and three times their
  planned sizes. The locked size limits are looser than the specification's
  estimates; both are listed in `signoff/pending`.
- RTL freeze is not declared.
