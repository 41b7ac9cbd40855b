# Pyramid scaler

The pyramid scaler is a flat ASAP7 hard macro for a video transcoder.
It takes one stream of stripes from the cluster's stream switch and returns, at four samples a cycle, a three-octave pyramid, two freely scaled renditions and lookahead statistics (8x8 variance at half scale and a 16x16 motion search at quarter scale).
It runs on one clock, `core_clk`, at 943 ps (1.06 GHz), with ten 1R1W SRAM macros and 58,397 standard cells in a die of 200.88 x 102.624 um, with every signal pin on the north edge.

<img src="doc/images/layout.png" alt="Layout of run full6 by unit" width="640">

*Run full6 (the build of main, second pass): standard cells coloured by unit, the ten SRAMs along the south edge and the pins on the north edge. Grey cells were added by the flow; taps are light grey.*

Release 1.1 is signed off.
Run full5 is the whole flow built from a clean checkout in an empty build folder (run full4), with the vt swap stage added after the eco stage and every stage after it built again. `make signoff` on it gave **SIGNOFF PASS**: 29 checks pass, and frozen, antenna, levels, faults and record have nothing to judge (no frozen netlist, no antenna rules in the kit, no hardened sub-block, no planted faults, and the run wrote the record).
`signoff run signoff/pyramid_scaler.toml --release` on the same build, at release commit 976da4f, gave **SIGNOFF PASS** with 30 checks passed, the record check among them.
At release, one of the project's own checks missed after three attempts: the clock tree's skew was 71.4 ps against the tree's own 60 ps target. Main's build meets it (run full6, 47.7 ps).
Release 1.2 (clock recovery) was not made, and release 1.1 stays the release: main's flow, which puts the clock gates at their registers and clocks the SRAMs ahead of them, was built from a clean checkout as run full6 and met setup (+5.6 ps), hold, the skew target (47.7 ps) and the insertion target (298.5 ps), but its workload power is 99.63 mW against release 1.1's 99.55 mW, and sign-off's clock slew check misses at TT (see Release 1.2).

## Targets and results

This table is release 1.1's. Main's build, run full6, which is not a release, is set against it under Release 1.2.

Figures come from run full5 (runs/full5_vt_swap.rst): the clean-checkout build of run full4 in an empty build folder at eight threads (runs/full4_release.rst), with the vt swap stage and everything after it built again (commits 250c3e8 and 109e8d6, see Release 1.1), and its `make signoff THREADS=8 SIGNOFF_ARGS=--record` run at 50ddf46.
Runs full4 and full5 share the placement, the clock tree and the wires, so the clock-tree rows hold for both.
Timing rows are sign-off's, in both modes at SS, TT and FF with extracted parasitics and 5% OCV.
Every figure that involves the SRAMs rests on their abstract models and is an estimate.
runs/signoff.csv now holds run full6's reference figures for sign-off's `record` check, since main builds run full6; run full5's are in the file at 976da4f.

| Target | Specification | Measured | Status | Source |
| --- | --- | --- | --- | --- |
| Clock, setup at SS | 943 ps, slack >= 0 | +2.0 ps; +161.9 ps at TT, +223.1 ps at FF | met | full5, sign-off `slack` |
| Hold at SS, TT and FF | slack >= 0 in both modes | +8.8 ps at SS, +7.2 ps at TT and FF | met | full5, sign-off `slack` |
| Shift mode at 5 ns | slack >= 0 | setup +4.06 ns, hold +7.2 ps | met | full5, sign-off `slack` |
| Port budgets | 380 ps in, 420 ps out, port registers within 47.15 ps of the mean | worst port register 31.3 ps from the mean at SS | met | full5, sign-off `clocks` |
| Clock slew at the registers | 60 ps at TT | 57.0 ps | met | full5, sign-off `clocks` |
| Clock tree targets | insertion 420 ps, skew 60 ps at SS | insertion 404.1 ps, skew 71.4 ps | skew open | full4 and full5, `make clock-report` |
| Electrical | Liberty's slew (320 ps) and capacitance, a buffer at each port | worst slew 319.5 ps at SS, 0 pins over, port buffers clean | met | full5, sign-off `electrical` |
| Routing | no violation, no overflow | 0 router violations, global route without overflow | met | full5, sign-off `routing` |
| DRC, LVS | the kit's deck, no error | 258 rules, no marker; every port on its net, no short or open | met | full5, sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail with 2 mW a macro, at the bump pads | VDD 1.68% (11.8 mV), VSS 1.51% (estimate) | met | full5, sign-off `ir` |
| Power | recorded | 99.5 mW at TT on the workload, 78.4 mW of it in the SRAMs (estimate) | recorded | full5, sign-off `power` |
| Equivalence | final netlist equals the synthesized netlist and the RTL | 8,827 registers, 178 outputs and 1,458 macro inputs proved equal | met | full5, sign-off `equiv`, `rtl` |
| Gate-level simulation | every run on the synthesized and final netlists | 22 of 22, from three random starts and all ones | met | full5, sign-off `gatesim` |
| Ingress throughput | 4.0 samples a cycle | 4.0 | met | full5, sign-off `goals` |
| Search rate | at most 1,536 cycles a block | 1,370 | met | full5, sign-off `goals` |
| Rendition latency | at most 19 cycles, equal for every ratio and phase | 9 in every run | met | full5, sign-off `goals` |
| Die area | at most 20,616 um2 | 20,615 um2, 200.88 x 102.624 um | met | full5, sign-off `goals` |
| Size | the count at `TRIM_PHASES` = 8 (doc/spec.rst), at most 100,000 | 55,562 after synthesis, 54,660 placed, 58,397 final | met | full5, sign-off `size`, `placement` |
| `TRIM_PHASES` | 8 to 24, nearest the planned count | 8 | set | runs/trial_synthesis.rst |
| SLVT share | at most 32% | 10.1% (RVT 0.3%) | met | full5, `make final-reports` |
| Register fan-out (phase, coef_sel, line_addr, window_half, engine sources) | at most 24 loads | at most 20, `window_half` copies 14, scan input counted | met | full5, `make final-reports` |
| Stage balance | every stage within 120 ps of the worst | s1 (ingress) 40.9 ps below the worst with 203 RVT cells in its fan-in (147.9 ps in run full4), the others within 60 ps | met | full5, `make final-reports` |
| Utilization | 54% at the floorplan | 54.1% at the floorplan, 60.6% final | met | full5 |
| Outline, pins, macros | 2:1, pins north in switch order, macros in facing pairs | 196.56 x 98.28 um core, 315 pins in order, five MY/R0 pairs | met | full5, floorplan check |
| Scan | full scan, eight chains | eight chains of 1,103 flops, every chain flushed at 5 ns | met | full5, `make scan-flush` |
| Bench | every run passes | 11 of 11 | met | full5, sign-off `bench` |
| Coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | met | full5, sign-off `coverage` |
| Mutants | 85% of 30 and 70% of 20 in control logic | 29 of 30 (96.7%) and 20 of 20 | met | full5, sign-off `mutants` |

The one surviving mutant of the 30 inverts bit 0 of octave 3's bottom-row vertical sum.
The stage rounds with `(sum + 8) >> 4`, whose result depends on bits 3 and up only, so no input can show that mutant at an output.

## What is closed and what is open

Closed:
- The specification (doc/spec.rst), the interface specification (doc/interface.rst), the review table (doc/design_review.rst) and the integration guide (doc/integration.rst).
- The bit-exact reference model (model/) and the eleven bench runs it generates (tests/cases/).
- The full RTL, frozen at 03a4f13, and the self-checking testbench, which passes every run on the RTL and on both netlists.
- The flow from synthesis to GDS, rebuilt from a clean checkout (run full4): fixed outline, power grid, scan, placement with fan-out trees, clock tree with its scan reorder, routing, the eco stage on the extracted routed block, the vt swap stage (run full5), fill and GDS.
- Sign-off of run full5: SIGNOFF PASS at 943 ps in both modes at SS, TT and FF, with DRC, LVS, equivalence, gate-level simulation and the static drop at the bump pads.
- Stage balance: the vt swap stage puts the 203 logic cells in the ingress stage's fan-in on RVT twins of the same footprint on the routed database, keeping 10 ps of setup slack on every path through them, and the ingress stage now ends 40.9 ps before the worst stage, against the 120 ps limit (147.9 ps in run full4). Setup at SS moved from +2.1 to +2.0 ps (runs/full5_vt_swap.rst).
- The hand-off views (`make views`) and the committed abstracts in views/, which sign-off's `rebuilt` check compares with every new build. The committed files are run full6's, the build of main; release 1.1's are at its commit.
- Clock skew on main's build: 47.7 ps at SS against the 60 ps target, with 298.5 ps of insertion against 360 ps (run full6, `make clock-report`). Release 1.1 keeps its 71.4 ps, which missed.
- Hold by class: the scan reorder took the shift paths under the hold margin at FF from 965 to 59, and the clock tree's hold buffers from 5,926 (run full2) to 2,025.
- The north-edge bus analysis by switching power (runs/bus_spacing.rst). The buses carry 6.2% of the data nets' switching power in run full4, and 301 of their nets are among those that carry 80% of it. Double spacing on M6 and M7 for those nets read 1.9% less power at global route but 4.9% more once routed and extracted, with setup 13.5 ps worse before repair, so the rule is not kept.

Open (signoff/pending lists each with its figure and cause):
- Release 1.2, clock recovery (runs/full6_clock.rst). Main's build, run full6, misses two of the release's bars: the workload power at TT is 99.63 mW against release 1.1's 99.55 mW (the clock cells draw 0.27 mW more and the hold buffers 0.25 mW less), and sign-off's `clocks` check finds 22 of 8,824 register clock pins over 60 ps at TT, the worst 75.9 ps behind a clock gate that the clock stage sized on placement. An eco-stage upsizing of the gates (third pass) broke hold at FF and the stage balance and was taken out. signoff/pending lists both.

## Release 1.2

Release 1.2 was to recover insertion delay, skew, hold repair and power from the clock tree, with the RTL frozen, on one clean-checkout build.
It was not made, and release 1.1 (commit 976da4f) stays the release.

Trials clk_a to clk_g of the new clock stage `cts_gates` (doc/flow.rst, Clock tree) did not beat run full4 at global route or were stopped before it, and clk_h1 did (-18.3 / -49.8 ps against -26.7 / -103.4 ps), so its settings became main's default (runs/clock_trials.rst).
Run full6 built main from a clean checkout at eight threads, reusing the build folder's synthesis and placement, which are release 1.1's by content (runs/full6_clock.rst).
Its second pass (commit 0e717cc, the flow that main builds) and the fourth, which rebuilt it from the eco stage at 5ab7fd9, give these figures; sign-off's, at SS unless named:

| Figure | Release 1.1 (run full5) | Run full6 |
| --- | --- | --- |
| Mean clock insertion | 404.1 ps | 298.5 ps |
| Skew (`make clock-report`) | 71.4 ps, missed | 47.7 ps, met |
| Port registers from the mean | 31.3 ps | 19.0 ps |
| Setup | +2.0 ps | +5.6 ps |
| Hold at SS, TT, FF | +8.8, +7.2, +7.2 ps | +21.0, +10.0, +2.2 ps |
| Hold buffers, final (power) | 2,170 (0.280 mW) | 558 (0.033 mW) |
| Clock network power at TT | 4.61 mW | 4.84 mW |
| Workload power at TT | 99.55 mW | 99.63 mW, over |
| Register clock slew at TT | 57.0 ps | 75.9 ps, over 60 ps on 22 pins |
| Placed cells | 58,397 | 56,084 |
| Bench: samples a cycle, cycles a block, latency | 4.0, 1,370, 9 | 4.0, 1,370, 9 |

The die, the pins and the cell ceiling are unchanged.
The release's bars that run full6 misses are the power, by 0.08 mW, and the clock slew; runs/full6_clock.rst gives the causes.
Run full6's fourth pass read SIGNOFF FAIL on the clock slew alone, because its checkout still listed the old skew row in signoff/pending, and every project check passed; `signoff run --only clocks` on the same build with main's signoff/pending read the slew as open. The whole command was not run again with main's signoff/pending.

To rebuild release 1.1, check out 976da4f and follow the steps under Release 1.1.
To rebuild run full6, run the same steps on main; `CLOCK_STAGE=cts` on main gives release 1.1's clock stage, with the same content hash as release 1.1's, on main's later stages.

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
`make signoff` exits with an error while the project check listed under Open still misses, after running every step.
At eight threads, synthesis, placement and the clock tree gave runs full3 and full4 the same figures, but global routing did not (runs/full4_release.rst), so a rebuild can differ from run full5 from global routing on, and sign-off's `record` check then shows by how much.
doc/integration.rst describes each view and what rests on the abstract SRAMs.

## RTL freeze

The RTL is frozen at commit 03a4f13, the last commit that changed rtl/.
Every run since then has taken its netlist from that RTL.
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

Keep `build/` as a link to a folder outside the work tree, so that a clean checkout starts empty.
`THREADS` sets the thread count of every stage (4 by default); the release run used 8, and a rebuild comes closest to it at the same count.

## Documents

- doc/spec.rst: the specification, with the data flow, the filters, the rendition schedule, the motion search, the latency budget and the size.
- doc/interface.rst: ports, stream formats, registers, reset and the order of requests that meet.
- doc/design_review.rst: the review findings with their fixes and tests.
- doc/flow.rst: the floorplan, the power grid, the placement trees, the clock tree and its targets, hold by class and the flow stages.
- doc/integration.rst: pins, supply pads, clock, port budgets, reset, scan and the hand-off views.
- runs/: the runs table and a record of each run that decided something.
