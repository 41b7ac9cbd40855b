# Pyramid scaler

The pyramid scaler is a flat ASAP7 hard macro for a video transcoder.
It takes one stream of stripes from the cluster's stream switch and returns, at four samples a cycle, a three-octave pyramid, two freely scaled renditions and lookahead statistics (8x8 variance at half scale and a 16x16 motion search at quarter scale).
It runs on one clock, `core_clk`, at 943 ps (1.06 GHz), with ten 1R1W SRAM macros and 56,262 standard cells in a die of 200.88 x 102.624 um, with every signal pin on the north edge.

<img src="doc/images/layout.png" alt="Layout of run full7 by unit" width="640">

*Run full7 (release 1.2): standard cells coloured by unit, the ten SRAMs along the south edge and the pins on the north edge. Grey cells were added by the flow; taps are light grey.*

Release 1.2 is signed off.
Release 1.3 (ECO 1, `STATUS` bit 1) is signed off at commit 9106251 (see Release 1.3 below); release 1.2 is its base, and the sections below describe release 1.2 unless they say otherwise.
Run full7 is main at commit 37292e0 built in a clean checkout at eight threads (runs/full7_sram_gating.rst).
`signoff run signoff/pyramid_scaler.toml --release` on that build, at release commit b499bb3, gave **SIGNOFF PASS** (see Release 1.2), and `make signoff THREADS=8` at b499bb3 on the same build gave SIGNOFF PASS with every project check passed ("signoff: every step passed").
On a clean checkout of a new machine, `make signoff THREADS=8` ran in one piece at c4d572a, after `make gds` at 91d1b84, and gave SIGNOFF PASS for both configurations, figures equal to the releases' and every project check passed (runs/eco1_framing.rst, Rebuild of 23 December).
Against release 1.1 the workload power fell from 99.55 to 60.13 mW, because each SRAM port is now clocked only on the cycles that use it, setup at SS rose from +2.0 to +11.0 ps, and the clock tree meets its skew target.

## Targets and results

Figures come from run full7 and its `make signoff THREADS=8 SIGNOFF_ARGS=--record` run at 37292e0, whose figures are in runs/signoff.csv.
Timing rows are sign-off's, in both modes at SS, TT and FF with extracted parasitics and 5% OCV.
Every figure that involves the SRAMs rests on their abstract models and is an estimate.
Release 1.1's figures are in this file at its commit, 976da4f, and are set against run full7's under Release 1.2.

| Target | Specification | Measured | Status | Source |
| --- | --- | --- | --- | --- |
| Clock, setup at SS | 943 ps, slack >= 0 | +11.0 ps; +170.4 ps at TT, +240.0 ps at FF | met | full7, sign-off `slack` |
| Hold at SS, TT and FF | slack >= 0 in both modes | +23.9 ps at SS, +15.2 ps at TT, +6.0 ps at FF | met | full7, sign-off `slack` |
| Shift mode at 5 ns | slack >= 0 | setup +4.07 ns, hold +6.0 ps | met | full7, sign-off `slack` |
| Port budgets | 380 ps in, 420 ps out, port registers within 47.15 ps of the mean | worst port register 26.6 ps from the mean at SS | met | full7, sign-off `clocks` |
| Clock slew at the registers | 60 ps at TT | 48.7 ps | met | full7, sign-off `clocks` |
| Clock tree targets | insertion 360 ps, skew 60 ps at SS | insertion 303.1 ps, skew 53.5 ps | met | full7, `make clock-report` |
| Electrical | Liberty's slew (320 ps) and capacitance, a buffer at each port | no pin over either limit, port buffers clean | met | full7, sign-off `electrical` |
| Routing | no violation, no overflow | 0 router violations, global route without overflow | met | full7, sign-off `routing` |
| DRC, LVS | the kit's deck, no error | no marker; every port on its net, no short or open | met | full7, sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail with 2 mW a macro, at the bump pads | 1.33% (9.3 mV) (estimate) | met | full7, sign-off `ir` |
| Power | recorded | 60.13 mW at TT on the workload, 39.14 mW of it in the SRAMs (estimate) | recorded | full7, sign-off `power` |
| Equivalence | final netlist equals the synthesized netlist and the RTL | proved | met | full7, sign-off `equiv`, `rtl` |
| Gate-level simulation | every run on the synthesized and final netlists | 22 of 22 | met | full7, sign-off `gatesim` |
| Ingress throughput | 4.0 samples a cycle | 4.0 | met | full7, sign-off `goals` |
| Search rate | a motion record at most 1,536 cycles after the later of its block's last beat and the previous record | 1,370 at most from one motion record to the next in bench run `workload` (reference stream without gaps), which bounds that interval | met | full7, sign-off `goals` |
| Rendition latency | at most 19 cycles, equal for every ratio and phase | 9 in every run | met | full7, sign-off `goals` |
| Die area | at most 20,616 um2 | 20,615 um2, 200.88 x 102.624 um | met | full7, sign-off `goals` |
| Size | the count at `TRIM_PHASES` = 8 (doc/spec.rst), at most 100,000 | 55,572 after synthesis, 56,262 placed | met | full7, sign-off `size`, `placement` |
| `TRIM_PHASES` | 8 to 24, nearest the planned count | 8 | set | runs/trial_synthesis.rst |
| SLVT share | at most 32% | 9.5% | met | full7, `make final-reports` |
| Register fan-out (phase, coef_sel, line_addr, window_half, engine sources) | at most 24 loads | at most 24, `window_half` copies | met | full7, `make final-reports` |
| Stage balance | every stage within 120 ps of the worst | s1 (ingress) 101.8 ps below the worst with 224 RVT cells in its fan-in, the others within 64 ps | met | full7, `make final-reports` |
| Utilization | 54% at the floorplan | floorplan sized for 54%, 59.8% final | met | full7, floorplan check |
| Outline, pins, macros | 2:1, pins north in switch order, macros in facing pairs | 196.56 x 98.28 um core, 315 pins in order, five MY/R0 pairs | met | full7, floorplan check |
| Scan | full scan, eight chains | eight chains of 1,101 or 1,102 flops, every chain flushed at 5 ns | met | full7, `make scan-flush` |
| Bench | every run passes | 11 of 11 | met | full7, sign-off `bench` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | met | full7, sign-off `coverage` |
| Mutants | 85% of 30 and 70% of 20 in control logic | 29 of 30 (96.7%) and 20 of 20 | met | full7, sign-off `mutants` |

The one surviving mutant of the 30 inverts bit 0 of octave 3's bottom-row vertical sum.
The stage rounds with `(sum + 8) >> 4`, whose result depends on bits 3 and up only, so no input can show that mutant at an output.

## What is closed and what is open

Closed:
- The specification (doc/spec.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst) and the integration guide (doc/integration.rst).
- The bit-exact reference model (model/) and the eleven bench runs it generates (tests/cases/).
- The full RTL, frozen at 8f31edd, and the self-checking testbench, which passes every run on the RTL and on both netlists.
- The flow from synthesis to GDS, rebuilt from a clean checkout (run full7): fixed outline, power grid, scan, placement with fan-out trees, register clones and gate copies, the clock stage `cts_gates` with its scan reorder, routing, the eco stage on the extracted routed block, the vt swap stage, fill and GDS.
- Sign-off of run full7: SIGNOFF PASS at 943 ps in both modes at SS, TT and FF, with DRC, LVS, equivalence, gate-level simulation and the static drop at the bump pads.
- SRAM clock power: each port is clocked through a gate enabled by its own enable, and the macros' Liberty power on the workload fell from 58.43 to 19.14 mW, as the measurement on run full6 predicted (runs/full7_sram_gating.rst).
- Register clock slew: gate copies of at most 20 registers within 40 um keep every register clock pin under 55 ps at TT on the global route (52.8 ps in trial gate_g) and at 48.7 ps once routed, and the eco stage's clock-leaf rule upsized no leaf in run full7 (doc/flow.rst, Clock slew at the registers).
- Setup margin: the placement copies a gate beside each far group of its loads, which took octave 1's `first_beat` path off the top of the list; setup at SS is +11.0 ps against +5.6 ps in run full6 and +2.0 ps at release 1.1.
- The hand-off views (`make views`) and the committed abstracts in views/, run full7's, which sign-off's `rebuilt` check compares with every new build.
- Hold by class: the scan reorder took the shift paths under the hold margin at FF from 965 to 59, and the hold buffers fell from 5,926 (run full2) to 599 (run full7).
- The north-edge bus analysis by switching power (runs/bus_spacing.rst), with the double-spacing rule not kept.

Open:
- Release 1.3 (ECO 1, commit 9106251) is signed off: SIGNOFF PASS with `--release`, 239 nets rerouted against its goal of 250, and every project check passed (see Release 1.3 below). `make signoff` ran in one piece at c4d572a and passed. Open on it: the repair route leaves five corner-spacing markers of the router's own check, which sign-off's deck and routing check do not flag. The sign-off command refuses `--record` beside `--release`, so `ECO1_SIGNOFF_ARGS` takes one of them at a time.
- The ECO bench run `ref_framing` places bad beats at both limits for reads that start at `STATUS`, and at the set limit (t = c + 4) for `STATUS` as the second word of a read that wraps from 0xFFF. It places none at the other limit of a later word, because records can hold a reply back and the model then refuses the case, and no run reads `STATUS` as word 2 or later.
- The tree builder left one clock gate of 263 to 372 unconnected in every trial of the gated-SRAM netlist (the same gate each time), and the clock stage reconnects it to the nearest leaf net of its kind and logs it; the cause in the tree builder is not known.
- Six leaves of the tree over the clock gates, BUFx12f from the clock stage, read 70.8 to 87.0 ps at SS at the gates' clock pins once routed (run full7's eco stage). Sign-off's slew limit covers register clock pins, and timing counts these slews, but no buffer master brought such leaves under 65 ps on run full6's route.
- The worst setup paths now run from `u_config.e0_source` into the trim engines' products through about 25 gates within 20 um; more margin there needs shallower logic in the RTL.

## Release 1.3: ECO 1, STATUS bit 1

ECO 1 adds `STATUS` bit 1, a sticky reference framing error, as a functional change on release 1.2's routed database (doc/eco1.rst, runs/eco1_framing.rst).
Release 1.2's RTL, flow and bench stay locked, and `make` still rebuilds its database byte for byte; the change is a set of patches in eco/ and a layout stage.
Release 1.3 is ECO 1 at commit 9106251, the commit that its release run checked: `signoff run signoff/pyramid_scaler_eco1.toml --release` in the release checkout gave **SIGNOFF PASS** (31 passed, the record check 17 of 17 against the figures recorded at 9106251), with every release bar applied and nothing open.
Release 1.2 (b499bb3, run full7) stays the release of the design without `STATUS` bit 1; both are rebuilt from the same checkout, as below.

| At the ports and registers | Release 1.2 | ECO 1 |
| --- | --- | --- |
| `ref_tlast` | not read; no timing arc | read by the port register `u_motion.u_loader.framing_error`; setup and hold arcs to `core_clk` (doc/integration.rst) |
| `STATUS` bit 1 | reads 0 | reference framing error, sticky; a write with data bit 1 clears it, the set wins a tie, `core_rst_n` resets it |
| New registers | | `u_motion.u_loader.framing_error`, `u_config.framing_q`, `u_config.fetched_framing_q`, all scan flops on existing chains |
| Changed register | | `u_config.rb_word_q[1]` takes `fetched_value_q[1] \| fetched_framing_q` |

The ECO's layout stage copies the changed registers' cones into release 1.2's final database, places only the new cells, and routes only what it touched.
The touched nets are routed with every other net held as fixed special wires (eco/eco1_route.tcl), in two rounds; the router's own check with every net regular follows each round (eco/eco1_check.tcl), and a repair route with every net regular mends what the held-wire router cannot see, corner spacing against held wires above all (eco/eco1_repair.tcl).
The whole-block route of earlier builds (`ECO1_ROUTE_HELD=0`) rerouted 27,727 nets; this route reroutes about 240.

Figures from sign-off of the ECO configuration in the release checkout, against run full7; the SRAM figures are estimates. The release checkout is a clean checkout with an empty build folder, at eight threads: it built release 1.2 at 97e513e (`make gds`), ran `make signoff` at 5a9069a, whose base half passed and whose ECO half was stopped for a better route, and built the ECO with `make eco1-signoff` at ebf6d9c; the ECO's views from that build were committed at 69d40b7, at which `signoff run signoff/pyramid_scaler_eco1.toml --record` gave SIGNOFF PASS with 30 passed. No stage was copied in, and no commit after 97e513e changes an input of release 1.2's stages.

| Figure | Release 1.2 (full7) | ECO 1 |
| --- | --- | --- |
| Setup at SS, TT, FF | +11.0, +170.4, +240.0 ps | +10.7, +169.2, +243.1 ps |
| Hold at SS, TT, FF | +23.9, +15.2, +6.0 ps | +21.6, +11.3, +7.0 ps |
| Shift-mode setup at SS | +4.07 ns | +4.07 ns |
| Register clock slew at TT | 48.7 ps | 48.7 ps |
| Clock skew, port registers from the mean | 53.5, 26.6 ps | 53.5, 26.6 ps |
| Workload power (estimate) | 60.13 mW | 60.14 mW |
| Cells added, removed, resized, moved (goals 100, 4, 10, 0) | | 86, 2, 0, 0 |
| Nets rerouted (goal: at most 250) | | 239 |
| Layers unchanged | | M8 and M9 |
| Bench figures | 4.0, 1,370, 9 | 4.0, 1,370, 9 |

The ECO's project checks in the same checkout (`make eco1-signoff`) passed: the scan flush of every chain and its expected failure on a cut chain, the four-state reset checks on the patched RTL and the final netlist, the final reports (worst slack 10.6 ps on the flow's constraints) and the clock report.
The base configuration, in the same checkout, gave SIGNOFF PASS with 30 passed and its record check against release 1.2's figures, and every project check passed.

<img src="doc/images/layout_eco1.png" alt="Layout of ECO 1 with its cells marked" width="640">

*ECO 1 on release 1.2's layout, from the release checkout's build: cells coloured by unit, the ECO's cells marked.*

To rebuild release 1.2 and then release 1.3 from a clean checkout:

```sh
git checkout 9106251
ln -s /var/cache/pyramid_scaler/build build      # any empty folder outside the work tree
make gds THREADS=8                                 # release 1.2 to GDS, the ECO's start
make eco1-gds THREADS=8                            # ECO 1 on release 1.2's final database, to GDS
make signoff THREADS=8                             # both, with their views, sign-off and the project's checks
```

`make eco1-signoff` runs the ECO's half alone. The ECO's database, GDS and views land in `build/eco1/`, and its committed abstracts are in views/eco1/ (doc/integration.rst).
The ECO's sign-off configuration is signoff/pyramid_scaler_eco1.toml, and CI runs its lock, design and bench checks on the patched copy beside the base's.
After the release, `ref_framing` gained reads that wrap from 0xFFF to `STATUS` (commit c4d572a). A mutant that gives bit 1 only to replies that start at `STATUS` passed the earlier run and fails the new one. Release 1.3's own sign-off ran the earlier run, and `make signoff` at c4d572a ran the new one on the RTL and both of the ECO's netlists.

## Release 1.2

Release 1.2 is commit b499bb3, the commit that the release run checked.
Its flow is main's at 4b8fe93; the commits after it up to b499bb3 change only the committed views, signoff/pending and runs/signoff.csv.
Run full7 is main at 37292e0 built in a clean checkout at eight threads: `make gds` found synthesis, the floorplan, the grid, scan, placement, the clock stage and global route current by content, since trial gate_g had built them in the main checkout from the same files and settings, and built detailed routing and every stage after it.
`make signoff THREADS=8 SIGNOFF_ARGS=--record` on it passed every project check; its sign-off read SIGNOFF FAIL on `clocks` only because signoff/pending still listed the slew row that the build had closed, and the row was taken out at b499bb3.
`signoff run signoff/pyramid_scaler.toml --release` on the same build at b499bb3 gave the verdict below, and `make signoff THREADS=8` at b499bb3, which found every stage current, gave SIGNOFF PASS (30 checks, the record check against runs/signoff.csv among them) and passed every project check: the scan flush and its cut-chain failure, the reset check, the final reports, the floorplan check and `make clock-report`.

**SIGNOFF PASS**: 30 checks passed, among them `clocks` (10 of 10), `slack` (36 of 36), `equiv`, `rtl`, `gatesim` (22 of 22), `mutants` and the `record` check (17 of 17) against runs/signoff.csv, and frozen, antenna, levels and faults had nothing to judge (no frozen netlist, no antenna rules in the kit, no hardened sub-block, no planted faults).
The tag v1.2 marks b499bb3.

| Figure | Release 1.1 (run full5) | Run full6 | Release 1.2 (run full7) |
| --- | --- | --- | --- |
| Setup at SS | +2.0 ps | +5.6 ps | +11.0 ps |
| Hold at SS, TT, FF | +8.8, +7.2, +7.2 ps | +21.0, +10.0, +2.2 ps | +23.9, +15.2, +6.0 ps |
| Mean clock insertion, skew (`make clock-report`) | 404.1 ps, 71.4 ps | 298.5 ps, 47.7 ps | 303.1 ps, 53.5 ps |
| Port registers from the mean | 31.3 ps | 19.0 ps | 26.6 ps |
| Register clock slew at TT | 57.0 ps | 75.9 ps | 48.7 ps |
| Workload power at TT | 99.55 mW | 99.63 mW | 60.13 mW |
| SRAMs' Liberty power (and sign-off's 2 mW a macro) | 58.43 mW (+20) | 58.43 mW (+20) | 19.14 mW (+20) |
| Clock network power at TT | 4.61 mW | 4.84 mW | 4.66 mW |
| Hold buffers, final (power) | 2,170 (0.280 mW) | 558 (0.033 mW) | 599 (0.034 mW) |
| Clock gates | 102 | 263 | 372, and 20 at the SRAM ports |
| Placed cells | 58,397 | 56,084 | 56,262 |
| Static IR drop | 1.68% | 1.68% | 1.33% |
| Bench: samples a cycle, cycles a block, latency | 4.0, 1,370, 9 | 4.0, 1,370, 9 | 4.0, 1,370, 9 |

The die, the pins, the SLVT share (9.5%), the register fan-out and the stage balance hold.
Power rows come from sign-off's `power` check on the same workload in each run, and `scripts/power_by_kind.py` sums its instance report by kind.

Each SRAM's share of the workload with each enable high, and its Liberty power before (run full6) and after (run full7), from `scripts/sram_activity.py` (estimates on the abstract SRAMs):

| SRAM | Read share | Write share | Power, run full6 | Power, run full7 |
| --- | --- | --- | --- | --- |
| u_motion.u_store_even | 0.265 | 0.026 | 5.861 mW | 0.987 mW |
| u_motion.u_store_odd | 0.243 | 0.023 | 5.864 mW | 0.918 mW |
| u_octave1.level1.u_store_even | 0.865 | 0.865 | 5.840 mW | 5.071 mW |
| u_octave1.level1.u_store_odd | 0.865 | 0.865 | 5.840 mW | 5.071 mW |
| u_octave2.level2.u_store | 0.423 | 0.423 | 5.837 mW | 2.547 mW |
| u_octave3.level3.u_store | 0.101 | 0.101 | 5.840 mW | 0.713 mW |
| u_trim0.u_store_even | 0.181 | 0.301 | 5.847 mW | 1.516 mW |
| u_trim0.u_store_odd | 0.178 | 0.298 | 5.848 mW | 1.501 mW |
| u_trim1.u_store_even | 0.033 | 0.066 | 5.828 mW | 0.415 mW |
| u_trim1.u_store_odd | 0.031 | 0.063 | 5.828 mW | 0.402 mW |
| All ten | | | 58.43 mW | 19.14 mW |

To rebuild release 1.2 from a clean checkout:

```sh
git checkout b499bb3
ln -s /var/cache/pyramid_scaler/build build      # any empty folder outside the work tree
make gds THREADS=8                                 # synthesis to GDS
make -j3 views THREADS=4                           # GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC, reports
make signoff THREADS=8                             # all of the above, sign-off and the project's checks
```

The views land in `build/pyramid_scaler/views/`.
At eight threads, synthesis, placement, the clock stage and global routing have given the same figures in repeated builds, but detailed routing and the eco stage can differ, and sign-off's `record` check then shows by how much against runs/signoff.csv.
doc/integration.rst describes each view and what rests on the abstract SRAMs.

## Release 1.1

Release 1.1 is commit 976da4f, the commit that the release run checked.
Run full5 is run full4's build folder, built at commit 637660e with the eco stage and everything after it built again at 10190f8 (release 1.0), to which commits 250c3e8 and 109e8d6 added the vt swap stage; `make` found every stage up to the eco stage current by content and built the vt swap stage, the final stage, the GDS and the views again.
No commit since 50ddf46 changes a stage's inputs, so `make signoff` at 976da4f finds every stage current by content.
`signoff run signoff/pyramid_scaler.toml --release` on that build gave SIGNOFF PASS: 30 checks passed, among them the record check against runs/signoff.csv, and frozen, antenna, levels and faults had nothing to judge.
Release 1.0 (commit 0ba8d00, run full4) differs only in the ingress stage's 203 RVT cells, and its stage-balance report missed.

To rebuild every view from a clean checkout:

```sh
git checkout 976da4f
ln -s /var/cache/pyramid_scaler/build build      # any empty folder outside the work tree
make gds THREADS=8                                 # synthesis to GDS, 76 minutes in run full4
make -j3 views THREADS=4                           # GDS, LEF, Liberty at SS/TT/FF, netlist, SPEF, SDC, reports
make signoff THREADS=8                             # all of the above, sign-off and the project's checks
```

The views land in `build/pyramid_scaler/views/`.
At 976da4f, `make signoff` exits with an error after running every step, because the clock tree's skew (71.4 ps) misses its 60 ps target.
Run full6 (runs/full6_clock.rst), main's build between releases 1.1 and 1.2, was not a release: its workload power and its register clock slew missed.
At eight threads, synthesis, placement and the clock tree gave runs full3 and full4 the same figures, but global routing did not (runs/full4_release.rst), so a rebuild can differ from run full5 from global routing on, and sign-off's `record` check then shows by how much.
doc/integration.rst describes each view and what rests on the abstract SRAMs.

## RTL freeze

The RTL is frozen at commit 8f31edd, the last commit that changed rtl/.
That commit clocks each SRAM port through a gate enabled by the port's enable, because sign-off's power report of run full6 and the macros' Liberty showed that the ten macros drew their clock power on every cycle whatever their enables (runs/full7_sram_gating.rst).
The bench, coverage, mutants, the model tests and the four-state reset check were run again on it; equivalence, gate-level simulation and the scan flush ran in run full7's sign-off.
The RTL was frozen before it at 03a4f13, which releases 1.0 and 1.1 were built from.
A later RTL change needs a reason from a report or a failing test, named in its commit message, and reruns the bench, equivalence, coverage and mutants.

## Using the repository

Tools that the project needs: the `signoff` command (sign-off, version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout (its Python module, `$PYTHON_EXE`), GNU time, and Python 3.11 with numpy and pytest (requirements-dev.txt).

The test command is `make ci`, which CI runs through `.ci/run`.
It runs the model's unit tests, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement and scan stitching with `signoff run --early` on the stitched database, the floorplan check on a bad input, and the bus power report on a missing and a broken activity file.

| Command | What it does |
| --- | --- |
| `make vectors` | regenerates tests/cases/ from the reference model |
| `make model-test` | unit tests of the model |
| `make xcheck` | four-state reset check in Icarus, and its expected failure on a broken copy |
| `make xcheck-netlist` | the same check on the final netlist, and its expected failure on a copy with one register left unreset |
| `make function-check` | sign-off's lock, design, bench, coverage and mutant checks |
| `make synth`, `make floorplan`, `make pdn`, `make place` | the flow stages, each saving a database in build/pyramid_scaler/ |
| `make reports` | placed timing and the project's report scripts |
| `make flow-ci` | the flow through scan stitching with the CI checks |
| `make cts`, `make route`, `make eco`, `make vt_swap`, `make final`, `make gds` | clock tree (`CLOCK_STAGE=cts` for release 1.1's), routing, repair on the extracted routed block, RVT twins in the ingress stage's fan-in, fill and final reports, GDS |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, fan-out and stage-balance reports |
| `make feed-points` | writes the bump pads' feed points on the M9 straps into the sign-off configuration |
| `make bench-figures` | runs the bench on every case and prints its latency, throughput and search figures |
| `make clock-report` | insertion delay, skew and port-register skew against the tree's targets |
| `make scan-flush`, `make test-scan-flush` | scan shift simulation through every chain, and its expected failure on a cut chain |
| `make layout-picture` | draws doc/images/layout.png from the final database |
| `make bus-power`, `make test-bus-power` | data nets ranked by switching power with the north-edge buses' share (runs/bus_spacing.rst), and its failure test |
| `make signoff` | rebuilds to GDS and the views, runs the full sign-off command, then the project's own checks |

After `make signoff`, `python3 scripts/sram_activity.py build/signoff/pyramid_scaler` gives each SRAM's enable shares and Liberty power on the workload, and `python3 scripts/power_by_kind.py build/signoff/pyramid_scaler/power/instances.tsv` sums the workload power by kind of cell.

Keep `build/` as a link to a folder outside the work tree, so that a clean checkout starts empty.
`THREADS` sets the thread count of every stage (4 by default); the release run used 8, and a rebuild comes closest to it at the same count.

## Documents

- doc/spec.rst: the specification, with the data flow, the filters, the rendition schedule, the motion search, the latency budget and the size.
- doc/interface.rst: ports, stream formats, registers, reset and the order of requests that meet.
- doc/design_review.rst: the review findings with their fixes and tests.
- doc/flow.rst: the floorplan, the power grid, the placement trees, the clock tree and its targets, hold by class and the flow stages.
- doc/integration.rst: pins, supply pads, clock, port budgets, reset, scan and the hand-off views.
- runs/: the runs table and a record of each run that decided something.
