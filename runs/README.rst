Runs
====

Each run that decided something has a short record in this folder.
The table gives the stage each run reached and its figures at that stage.
Timing is at the slow corner (SS) with the ``func`` constraints, 5% OCV derates and 30 ps of setup uncertainty, unless the record says otherwise.
Figures that rest on the abstract SRAM models are estimates.
runs/signoff.csv holds sign-off's reference figures of run full7 (release 1.2), written by ``make signoff SIGNOFF_ARGS=--record``, against which sign-off's ``record`` check holds later runs. Release 1.1's, of run full5, are in the file at its commit, 976da4f, and run full6's at a166e3d.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial16 (runs/trial_synthesis.rst)
     - 61d5bca
     - synthesis
     -
     -
     -
     -
     -
     - 11,224 (61,621 cells)
   * - trial24 (runs/trial_synthesis.rst)
     - 61d5bca
     - synthesis
     -
     -
     -
     -
     -
     - 12,107 (66,897 cells)
   * - trial8 (runs/first_placement.rst)
     - 8c34d43
     - detailed placement
     - -76.1
     - -56.6
     - not measured
     -
     -
     - 10,388 after synthesis (56,894 cells)
   * - trial8, scan enable fixed (runs/first_placement.rst)
     - 8c34d43 with the flow SDC of 03a4f13
     - detailed placement
     - -60.5
     - -0.54
     - not measured
     -
     -
     - not recorded
   * - dev (runs/dev_placement.rst)
     - 03a4f13
     - detailed placement
     - -8.1
     - -0.12
     - +22.1 (ideal clock)
     -
     -
     - 8,542 cells and 2,762 macros (58,787 instances)
   * - be (runs/backend_first.rst)
     - 03a4f13
     - global route (detailed route lost)
     - -22.4
     - not recorded
     - clean at SS and FF
     - none
     - 0 (router, lost before saving)
     - not recorded
   * - be_c (runs/backend_first.rst)
     - 03a4f13 with the branch delays of 6f1a187
     - global route
     - -13.0
     - -0.18
     - +4.9 SS, -2.6 FF
     - none
     -
     - 66,318 cells, 62.3%
   * - route8 (runs/route8_signoff.rst)
     - 03a4f13, grid and clock tree of run be
     - GDS, first sign-off checks
     - -14.9
     - -0.05
     - -8.3 SS, -8.1 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 9,301 cells (66,540), 62.4%
   * - full1 (runs/full1_signoff.rst)
     - acbc0c6, eco and final stages of dd64c55
     - GDS, full sign-off
     - -12.7
     - -0.04
     - +9.9 SS, +2.6 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 9,303 cells (68,079), 63.1%
   * - full2 (runs/full2_signoff.rst)
     - 7001751, eco stage of d3a3a6b
     - GDS, make signoff
     - -6.7
     - -0.009
     - +12.0 SS, +5.9 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 9,308 cells (68,083), 63.1%
   * - e0 (runs/closure_trials.rst)
     - 7001751 placement on full2's stitched database
     - detailed placement
     - -8.1
     - -0.13
     - not measured
     -
     -
     - 58,905 instances
   * - e4 (runs/closure_trials.rst)
     - placement of 5ded5ed on full2's stitched database
     - detailed placement
     - -22.5
     - -0.08
     - not measured
     -
     -
     - 58,837 instances
   * - c3 (runs/closure_trials.rst)
     - clock tree of 5ded5ed on e4
     - clock tree
     - -22.7
     - -0.04
     - +11.1 SS, +6.4 FF
     -
     -
     - 63,841 cells, 61.4%
   * - v2 (runs/closure_trials.rst)
     - clock tree of 1fba280 on e4
     - global route
     - -50.5
     - -0.74
     - +10.4 SS, +4.8 FF
     - none after 48 extra iterations
     -
     - 62,430 cells, 60.5%
   * - full3 (runs/full3_eco_route.rst)
     - 1fba280 to c465698, clean checkout
     - eco, before repair (stopped in the eco route)
     - -6.1
     - -0.011
     - -8.7 SS, +0.8 FF
     - none
     - 0 (router)
     - 62,469 cells, 60.5%
   * - full4 (runs/full4_release.rst)
     - c465698 to 637660e, clean checkout
     - eco and sign-off (SIGNOFF FAIL on one clock pin)
     - +1.9
     - 0
     - +10.3 SS, +6.8 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 58,396 cells, 60.6%
   * - full4, eco again (runs/full4_release.rst)
     - 10190f8 (views of 5052dc2)
     - eco and sign-off (SIGNOFF PASS)
     - +2.1
     - 0
     - +8.8 SS, +7.2 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 58,397 cells, 60.6%
   * - bus4_ndr (runs/bus_spacing.rst)
     - 0ba8d00, bus rule on full4's clock tree
     - detailed route, extracted before repair
     - -15.5
     - -0.018
     - -8.9 SS, +0.2 FF
     - none
     - 0 (router)
     - 62,448 cells, 60.5%
   * - b40, b40x2, g8 (runs/full4_release.rst)
     - clock stage of d900521 on full4's placement, one setting each
     - clock tree (g8 also routed and extracted)
     - -20.4 (g8 routed: -8.0)
     - -0.030, -0.035, -0.027
     - +14.5, +14.4, +9.4 SS
     - none (g8)
     - 0 (g8, router)
     - skew at the clock stage 57.9, 62.1, 49.7 ps; g8 routed 61.6 ps
   * - g8 through the eco stage (runs/full4_release.rst)
     - eco stage of 10190f8 on g8's routed database, four threads
     - eco
     - +2.7
     - 0
     - +17.5 SS, +6.8 FF
     - none
     - 0 (router)
     - 62,638 cells, 60.6%; skew 60.5 ps, one pin over the slew limit
   * - rvt (runs/full4_release.rst)
     - OpenSTA on full4's final database
     - timing trial, not built
     - +2.0
     -
     -
     -
     -
     - ingress stage 40.9 ps below the worst
   * - full5 (runs/full5_vt_swap.rst)
     - full4 to the eco stage; 250c3e8 from the vt swap stage (views of 50ddf46)
     - vt swap and sign-off (SIGNOFF PASS)
     - +2.0
     - 0
     - +8.8 SS, +7.2 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 58,397 cells, 60.6%; 203 RVT; ingress stage 40.9 ps below the worst
   * - clk_a (runs/clock_trials.rst)
     - trial clock stage cts_gates, full4's placement
     - clock tree
     - -24.1
     - -0.026
     - +11.2 SS, +3.1 FF
     -
     -
     - 59,588 cells; 286 hold buffers; insertion 310.8 ps, skew 54.4 ps
   * - clk_c (runs/clock_trials.rst)
     - cts_gates, SRAM offsets 100 ps (motion 20), full4's placement
     - global route
     - -55.1 (clock stage -46.5)
     - -0.217
     - +17.1 SS, +3.2 FF
     - none
     -
     - 60,278 cells; 400 hold buffers at the clock stage; skew 44.0 ps at the clock stage
   * - clk_d (runs/clock_trials.rst)
     - cts_gates, SRAM offsets 60 ps (motion 20), full4's placement, six threads
     - global route
     - -34.6 (clock stage -26.5)
     - -0.160
     - +8.3 SS, -14.7 FF
     - none
     -
     - 60,246 cells; 456 hold buffers at the clock stage; insertion 327.4 ps, skew 48.6 ps
   * - clk_e, clk_f, clk_g (runs/clock_trials.rst)
     - cts_gates variants on full4's placement: gates to ICGx5 with 40 ps SRAM offsets; last
       gasp; balance window 20 ps
     - global route
     - -31.5, -34.6, -32.3
     - -0.111, -0.160, -0.097
     - +15.7, +8.3, +16.8 SS
     - none
     -
     - 372, 456, 490 hold buffers at the clock stage
   * - clk_h1 (runs/clock_trials.rst)
     - cts_gates of 90ce883 (SRAM taps on the root's net), full4's placement, four threads
     - global route
     - -18.3 (clock stage -23.8)
     - -0.050
     - +13.1 SS, -4.5 FF
     - none
     -
     - 60,069 cells; 266 hold buffers at the clock stage; insertion 332.4 ps, skew 49.8 ps
   * - clk_h2 (runs/clock_trials.rst)
     - clk_h1 with 40 ps SRAM offsets
     - global route
     - -32.1 (clock stage -23.8)
     - -0.148
     - +16.9 SS, +0.1 FF
     - none
     -
     - 352 hold buffers at the clock stage
   * - full6 (runs/full6_clock.rst)
     - clean checkout, 0e717cc (second pass) and 5ab7fd9 (fourth pass); full4's placement
     - make signoff (SIGNOFF FAIL on clocks: slew at TT)
     - +5.6
     - 0
     - +21.0 SS, +2.2 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 56,084 cells placed; insertion 298.5 ps, skew 47.7 ps; 558 hold buffers; 99.63 mW
   * - full6, third pass (runs/full6_clock.rst)
     - 009151d, eco stage with gate and leaf upsizing
     - views (failed on the stage balance)
     - +4.1
     - 0
     - +21.1 SS, -6.7 FF
     - none
     - 0 (router)
     - ingress stage 129.2 ps below the worst; not signed off
   * - gate_a (runs/full7_sram_gating.rst)
     - 8f31edd and 7a2f6c5, gated SRAM clocks, gate copies of 24 in 60 um
     - global route
     - -11.3 (clock stage -8.6)
     - -0.049
     - +11.7 SS, +0.1 FF
     - none
     -
     - 507 hold buffers at the clock stage; register clock slew 71.4 ps at TT
   * - gate_b, gate_c (runs/full7_sram_gating.rst)
     - gate_a with the placement's gate copies; gate_c also copies of 24 in 40 um
     - clock stage
     - -0.1 and -0.8
     - 0.000 and -0.001
     - +1.6 and +3.3 FF
     -
     -
     - stopped at the end of the clock stage (script edited during the run)
   * - gate_d (runs/full7_sram_gating.rst)
     - gate_c with BUFx12f leaves over the gates
     - global route
     - -5.2 (clock stage +0.2)
     - -0.030
     - +13.1 SS, +0.5 FF
     - none
     -
     - 339 hold buffers at the clock stage; register clock slew 71.9 ps at TT
   * - gate_e (runs/full7_sram_gating.rst)
     - gate_d with gate copies of 16 in 40 um
     - global route
     - -15.8 (clock stage +1.4)
     - -0.254
     - +21.2 SS, +6.5 FF
     - none
     -
     - 407 gates; register clock slew 51.3 ps at TT
   * - gate_f (runs/full7_sram_gating.rst)
     - gate_e with the tree builder's leaves over the gates
     - global route
     - -6.2 (clock stage -1.4)
     - -0.055
     - +18.9 SS, +4.4 FF
     - none
     -
     - 304 hold buffers at the clock stage; register clock slew 53.2 ps at TT
   * - gate_g (runs/full7_sram_gating.rst)
     - gate_d with gate copies of 20 in 40 um (main's default from 4b8fe93)
     - global route
     - -6.2 (clock stage -1.5)
     - -0.038
     - +19.1 SS, +5.4 FF
     - none
     -
     - 372 gates; 361 hold buffers at the clock stage; register clock slew 52.8 ps at TT
   * - full7 (runs/full7_sram_gating.rst)
     - clean checkout, 37292e0 (flow of 4b8fe93); gate_g's stages to global route
     - make signoff, and the release run at b499bb3
     - +11.0
     - 0
     - +23.9 SS, +6.0 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 56,262 cells placed; insertion 303.1 ps, skew 53.5 ps; 599 hold buffers; 60.13 mW
   * - eco1 trials, touched nets (runs/eco1_framing.rst)
     - main checkout from full7's final database, a0c60a7 and 7e53f93, 6 threads
     - ECO detailed route
     -
     -
     -
     -
     - DRT-1231 stop, then 125 router violations in every round
     - not finished
   * - eco1 (runs/eco1_framing.rst)
     - clean checkout, release 1.2 rebuilt at f291cf7, ECO stage at 7e53f93 with ECO1_ROUTE_ALL = 1, 8 threads
     - ECO final database and sign-off
     - +4.2
     - 0
     - +21.2 SS, +7.3 FF
     - none
     - 0 (router and the kit's DRC deck)
     - 56,346 cells placed; 86 added, 2 removed, 27,727 nets rerouted; 60.14 mW
   * - eco1 held-wire trials (runs/eco1_framing.rst)
     - main checkout on a clean rebuild of release 1.2 at 97e513e; 70cdd33 to ebf6d9c, 6 to 8 threads
     - ECO route with held wires, the router's check and the repair
     - +11.8 to +11.9
     - 0
     - +6.3 to +7.0 FF
     - none
     - 5 shorts and 45 corner-spacing markers without the repair; 0 in sign-off with it
     - 166 to 265 nets rerouted; the repair trial failed only goals (265)
   * - eco1 release checkout (runs/eco1_framing.rst)
     - clean checkout, release 1.2 built at 97e513e, ECO at ebf6d9c, views at 69d40b7, 8 threads
     - ECO final database, sign-off --record and --release
     - +10.7
     - 0
     - +21.6 SS, +7.0 FF
     - none
     - 5 router markers (corner spacing); 0 in sign-off
     - 86 added, 2 removed, 239 nets rerouted; 60.14 mW; SIGNOFF PASS
   * - rebuild of 23 December (runs/eco1_framing.rst)
     - clean checkout on a new machine, release 1.2 built at 91d1b84, ``make signoff`` at c4d572a, 8 threads
     - both final databases, views and sign-off
     - +11.0 base, +10.7 ECO
     - 0
     - +6.0 FF base, +7.0 FF ECO
     - none
     - 0 in sign-off; 5 router markers in the ECO (corner spacing)
     - figures equal to the release checkout's; SIGNOFF PASS in both configurations
