Run full4, the clean-checkout build of release 1.0
==================================================

Run full4 is the whole flow built from a clean clone of main, with ``build/`` linked to an empty
folder under ``/var/cache`` and eight threads (``make gds THREADS=8``, build folder
``build/pyramid_scaler``, so its views name run ``pyramid_scaler``). It started at commit
c465698 and ran every stage to GDS on the scripts of commit 637660e, which only adds the eco
stage's setup margin of 10 ps (the clone was brought forward before the eco stage started). The
flow is that of run full3 (runs/full3_eco_route.rst), with the changes of the closure trials
(runs/closure_trials.rst). ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` then found every stage
current by content, built the views and ran the sign-off command and the project's own checks.
That first sign-off failed on one register clock pin, so the eco stage gained a clock-leaf repair
(commit 10190f8), the eco stage and everything after it ran again in the same build folder, and
the second ``make signoff`` at commit 5052dc2 gave SIGNOFF PASS.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
   * - synthesis
     - 55,562 and 10 SRAMs
     - 54.1% at the floorplan
     -
     -
   * - detailed placement
     - 54,660 placed
     -
     - not timed
     - not timed
   * - clock tree
     - 61,990
     - 60.3%
     - -20.4 / -29
     - +10.8 / +6.1
   * - global route, after repair
     - 62,468
     - 60.5%
     - -26.7 / -103
     - +18.0 / +5.8
   * - eco, before repair (extracted)
     - 62,468
     - 60.5%
     - -2.0 / -2
     - -8.3 / +0.7
   * - eco, after the full route (extracted)
     - 62,557
     - 60.6%
     - +1.9 / 0
     - +10.3 / +6.8
   * - eco again, with the clock-leaf repair (extracted)
     - 62,558
     - 60.6%
     - +2.1 / 0
     - +8.8 / +7.2

Cell counts in the stage logs include the 4,161 taps. Without them the final block has 58,397
cells, which is sign-off's count.

Up to global route the run gave the figures of run full3 exactly, except global route, which
ended 7.8 ps worse at the worst endpoint and 51 ps better in total. Placement built trees on 395
nets with 1,671 buffers and cloned ``window_half`` into 32 copies. The clock tree's hold repair
found 968 endpoints and inserted 2,025 buffers (5,926 in run full2). Global routing cleared its
overflow in three extra iterations. Detailed routing took 21 minutes, with violations falling
from 19,034 through 3,186, 2,346, 85 and 9 to 0.

The eco stage read 2.0 ps of setup miss on one endpoint, 8.3 ps of hold miss at SS and two pins
over the slew limit from the extracted wires. Repair added 89 cells and resized 9. The whole
block was then routed again from its global route (58,702 nets, 20 minutes, violations from
19,034 to 0 in six iterations), and the stage took 28 minutes in all. After that route the block
met setup with 1.9 ps to spare at SS, hold with 10.3 ps at SS and 6.8 ps at FF, and every slew
and capacitance limit.

Hold by class
-------------

``reports/hold_classes.rpt`` counts the endpoints under the 8 ps hold margin after the clock
tree, before and after the scan reorder and after hold repair.

.. list-table::
   :header-rows: 1

   * - Class
     - Before the reorder, SS / FF
     - After the reorder, SS / FF
     - After repair
   * - scan shift (Q to SI)
     - 631 (-39.4 ps) / 965 (-37.6 ps)
     - 21 (-27.3 ps) / 59 (-27.8 ps)
     - 0
   * - input ports
     - 3 (-5.9 ps) / 10 (-12.8 ps)
     - 3 / 10
     - 0
   * - SRAM inputs
     - 151 (-28.5 ps) / 556 (-50.3 ps)
     - 155 (-30.1 ps) / 559 (-50.8 ps)
     - 0
   * - register to register
     - 0 / 52 (-9.4 ps)
     - 0 / 39 (-9.2 ps)
     - 0

The SRAM inputs are now most of what hold repair buffers. Their pins need about 50 ps of hold at
FF in the abstract model, so those buffers rest on the abstract SRAMs.

.. list-table:: Against run full2
   :header-rows: 1

   * - Figure
     - full2
     - full4
   * - hold buffers from the clock tree's repair
     - 5,926
     - 2,025
   * - final cells without taps
     - 63,922
     - 58,397
   * - workload power at TT (sign-off, estimate)
     - 104.0 mW
     - 99.6 mW

Clock tree
----------

``make clock-report`` on the final SPEF, after the clock-leaf repair::

   slow: insertion delay mean 404.1 ps, min 376.6 ps, max 448.0 ps, skew 71.4 ps
   slow: port registers from 385.0 to 435.4 ps, worst 31.3 ps from the mean at u_variance.accumulators[10].stored_square[14]$_DFF_P_/CLK, 0 of 397 outside 47.2 ps
   fast: insertion delay mean 237.9 ps, min 217.1 ps, max 261.6 ps, skew 44.4 ps
   fast: port registers from 223.4 to 253.6 ps, worst 15.7 ps from the mean at u_motion.u_loader.write_address[4]$_DFFE_PP_/CLK, 0 of 397 outside 47.2 ps
   clock report: skew 71.4 ps over 60 ps

The mean insertion delay fell from 442.2 ps in run full2 to 404.1 ps, inside the 420 ps target,
and the port registers stay inside sign-off's 47.15 ps window at every corner. The skew misses
the tree's own 60 ps target at SS, at 67.6 ps before the clock-leaf repair and 71.4 ps after it,
since the two upsized leaves now arrive about 9 ps earlier than the rest. The skew target is
listed in signoff/pending. Sign-off's ``clocks`` check, which holds the port window and the
register clock slew, passes.

Skew trials
~~~~~~~~~~~

Both the earliest and the latest registers of the final tree sit on gated branches of the
variance accumulators (accumulators 15 and 14, about 42 registers behind each clock gate). Three
trials ran the clock stage of run full4 again from its placed database with four threads, each
with one change, and were judged at the clock stage on placement estimates:

- b40: ``CLOCK_BALANCE_SINKS=40``, so that the clock stage also delays gated branches of 40
  registers or more toward the mean. It put delay buffers ahead of 15 accumulator gates.
- b40x2: the same with ``CLOCK_DELAY_BUFFER=BUFx2_ASAP7_75t_L``, a smaller delay step.
- g8: ``CLOCK_GATE_CLUSTER=8`` and ``CLOCK_GATE_DIAMETER_UM=60``, clock gates grouped by 8
  within 60 um instead of 16 within 120 um, so that the tree over the gates has fewer long arms.
  Trial g8 was also routed globally and in detail with eight threads and extracted as the eco
  stage does before its repair.

.. list-table:: Clock stage at SS (placement estimates)
   :header-rows: 1

   * - Figure
     - full4
     - b40
     - b40x2
     - g8
   * - insertion delay, mean / min / max (ps)
     - 410.1 / 384.9 / 443.5
     - 411.5 / 385.6 / 443.5
     - 409.9 / 381.4 / 443.5
     - 406.5 / 378.8 / 428.5
   * - skew (ps)
     - 58.6
     - 57.9
     - 62.1
     - 49.7
   * - setup WNS / TNS after repair (ps)
     - -20.4 / -29
     - -20.4 / -30
     - -20.4 / -35
     - -20.4 / -27
   * - hold repair cells
     - 2,025
     - 1,818
     - 1,854
     - 2,124

.. list-table:: Routed and extracted, before the eco stage's repair, at SS
   :header-rows: 1

   * - Figure
     - full4
     - g8
   * - skew (ps)
     - 71.2
     - 61.6
   * - port registers from the mean (ps)
     - 30.5
     - 19.7
   * - setup WNS / TNS (ps)
     - -2.0 / -2
     - -8.0 / -10
   * - hold WNS at FF (ps)
     - +0.7
     - +2.0
   * - router violations
     - 0
     - 0

Delaying branches did not help. One BUFx4 ahead of a gate adds about 28 ps, twice what most of
those branches were early by, so they went from early to late, and a BUFx2 did no better. The
late branches are beyond what delay buffers can mend. Smaller gate groups cut the latest arrival
by 15 ps and the skew by 8.9 ps at the clock stage. Routed and extracted, it is 9.6 ps below
run full4's, but at 61.6 ps still over the target, with setup 6 ps worse before repair. None of the three was carried
into the release. The target stays in signoff/pending with run full4's figure, and g8's
grouping is the best start for a later fix, which must leave about 12 ps for routing.

Trial g8 was later taken through the eco stage of commit 10190f8 as well (four threads, on its
routed database, in the session of release 1.1), to see what the eco stage's clock-leaf repair
and full reroute do to the grouped tree:

.. list-table:: Trial g8 after the eco stage, at SS
   :header-rows: 1

   * - Figure
     - full4 (final)
     - g8 (eco)
   * - skew (ps, target 60)
     - 71.4
     - 60.5
   * - insertion delay mean / min / max (ps)
     - 404.1 / 376.6 / 448.0
     - 401.1 / 378.7 / 439.1
   * - port registers from the mean (ps)
     - 31.3
     - 20.0
   * - setup WNS at SS (ps)
     - +2.1
     - +2.7
   * - hold WNS at SS / FF (ps)
     - +8.8 / +7.2
     - +17.5 / +6.8
   * - pins over the slew limit
     - 0
     - 1
   * - clock leaves upsized by the eco stage
     - 2
     - 1

The eco stage took the skew from 61.6 to 60.5 ps, still 0.5 ps over the target, and it left one
pin over the 320 ps slew limit that sign-off's electrical check would fail. In trial g8 the
latest registers are configuration words of engine 1 (``u_config.g_engine[1].g_hcoef[13]``,
each behind its own clock gate) and the earliest are variance accumulator 3. g8 is not carried
into a release: it misses the target by less than the spread that rebuilding from the clock
stage at eight threads brings (global routing does not repeat between runs, see Stages), and it
would need a fix of its own for the slew pin.

Sign-off
--------

The first ``make signoff`` gave SIGNOFF FAIL with 28 checks passed and one failed::

   FAIL  clocks       8 of 10 items passed, 537 s
           fail slew/func/TT: 64.259 ps (at most 60), u_config.e0_source$_SDFFE_PP0P__clone1/CLK; 1 of 8824 pins over

The pin sits on clock leaf 96, whose BUFx8 drove 24 registers spread 66 um wide: configuration
registers in the middle of the die and the two engine source clones that placement had put
beside the trim engines' coefficient selects. The edge at the far clone was wire-bound (77.9 ps
at SS against 73 ps or less at every other register pin). A trial on the final database in
OpenSTA with TT Liberty gave that pin 61.4 ps with an SLVT BUFx8, 59.6 ps with a BUFx10, 57.5 ps
with a BUFx12 and 56.2 ps with a BUFx12f. The eco stage now gives every clock leaf over 65 ps at
SS a BUFx12f before its repair. That took leaf 96 and leaf 2, which drives 16 clock gates of the
configuration registers at 79.2 ps. The stage was run again from the routed database, and the
pin then read 57.0 ps at TT.

The second ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` (commit 5052dc2)::

   PASS  slack        36 of 36 items passed, 318 s
   PASS  clocks       10 of 10 items passed, 580 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  drc          3 of 3 items passed, 982 s
   SIGNOFF PASS pyramid_scaler: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures of run full4 (power and drop are estimates on the abstract SRAMs)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, func (ps)
     - +2.1
     - +161.9
     - +223.2
   * - hold slack, func and shift (ps)
     - +8.8
     - +7.2
     - +7.2
   * - setup slack, shift (ns)
     - +4.06
     - +4.22
     - +4.28
   * - worst slew (ps, limit 320)
     - 319.5
     - 249.1
     - 243.7
   * - worst register clock slew (ps, limit 60 at TT)
     -
     - 57.0
     -

The worst setup path at SS runs from ``u_ingress.beat_valid`` into octave 1's second filter
stage. The static drop is 1.68% on VDD (11.8 mV at the octave 3 SRAM) and 1.51% on VSS, and the
workload draws 99.6 mW at TT, 78.4 mW of it in the SRAMs' Liberty power and the 2 mW a macro
that sign-off adds. The kit's DRC deck ran 258 rules with no marker, LVS found every port on
its net, and the final netlist was proved equal to the synthesized one with ``scan_en`` at 0.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make views``
     - every view written and read back; the netlist, SPEF and SDC together give +2.1 ps at SS; the
       step fails on the stage-balance report
   * - ``make scan-flush``, ``make test-scan-flush``
     - all eight chains of 1,103 flops flushed at 5 ns; the cut chain 3 failed as it should
   * - ``make bench-figures``, ``make test-bench-figures``
     - 11 of 11 runs pass, latency 9 cycles, 4.0 samples a cycle, 1,370 search cycles a block; the missing case failed as it should
   * - ``make xcheck``
     - no control output unknown after reset; the broken copy failed as it should
   * - ``make final-reports``
     - 60.6% utilization, 10.1% SLVT, the floorplan check and the fan-out report pass; the stage-balance report fails on s1
   * - ``make clock-report``
     - fails on the skew, 71.4 ps against 60 ps; insertion delay and port registers met

The fan-out report passes with every load counted, the scan input included: the 32
``window_half`` copies drive at most 14 loads, and no watched register more than 20.

The stage-balance report fails on the ingress stage::

   stage registers  worst ps below worst
       1        47    1158.0       147.9
       2        85    1288.4        17.5
       3        90    1305.9         0.0
       4       115    1252.2        53.7
       9        40    1246.8        59.1
   FAIL: 1 stages end more than 120 ps before the worst: s1

Its worst path starts at ``in_tvalid`` 380 ps after the mean clock arrival, as the port budget
sets it, and reaches ``u_ingress.beat_plane[1]`` through the port's BUFx4, an OR3x1 that drives
24 loads and three more gates, 346 ps in all. In run full2 the same
stage lay 104.7 ps below the worst.

The design review's fix for short stages is a slower Vt. A trial in OpenSTA on the final database
and SPEF at SS (trial rvt, not built) read the RVT Liberty and LEF beside the flow's LVT and SLVT,
and swapped every LVT and SLVT cell in the fan-in of the ingress stage's registers to its RVT
twin, 212 of the cone's 279 cells. The twins have the same footprint, so no cell moves and no
wire changes:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - full4
     - trial rvt
   * - worst arrival at the ingress stage (ps)
     - 1158.0
     - 1265.0
   * - below the worst stage (ps, limit 120)
     - 147.9
     - 40.9
   * - worst slack at the ingress stage (ps)
     - +118.6
     - +11.3
   * - block setup WNS (ps)
     - +2.1 (final stage)
     - +2.0
   * - pins over the slew or capacitance limit
     - 0
     - 0

That would meet the balance limit with its timing intact. It was not built into release 1.0,
because every reader of the final database (the final stage, the views, the GDS merge, the
scan flush and the reports) reads only the Vts in ``ASAP7_USE_VT``, and adding RVT there reruns
the whole flow. The next step is a stage after the eco stage that makes this swap, with RVT added
only for the stages after it, and then sign-off of the result at FF and TT as well. Note that
the kit has two RVT FF Liberty files of the SIMPLE group (dated 211120 and 250407), where every
other group and Vt has one, so the view writer, which stops on more than one, must be told
which to read.

Release
-------

``signoff run signoff/pyramid_scaler.toml --release`` on the same build, after runs/signoff.csv
had been committed (commit 0ba8d00, the release commit)::

   SIGNOFF PASS pyramid_scaler: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with runs/signoff.csv and passed. The project's own
checks that ``make signoff`` runs after the sign-off command passed except three: ``make views``
and ``make final-reports`` fail on the stage-balance report, and ``make clock-report`` on the
skew target. signoff/pending lists both misses.

