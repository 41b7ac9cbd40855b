Run full7, gated SRAM clocks
============================

The fakeregfile macros' Liberty charges 1.345 pJ on each rise and each fall of ``rclk`` and of
``wclk``, with no ``when`` condition, so a macro clock pin draws 2.853 mW at 943 ps whether the
port reads, writes or idles. The wrapper (``rtl/sram_1r1w.sv``) now clocks each port through an
ICG enabled by the port's own enable, with ``scan_en`` as test enable, so that a port is
clocked only on the cycles that use it. ``ren_in`` and ``wen_in`` stay driven.

Measurement on run full6
------------------------

``scripts/sram_activity.py`` reads sign-off's workload activity (``activity/activity.tcl``) and
power report (``power/instances.tsv``) of run full6. For each macro it gives the share of the
workload with each enable high, the clock edges a cycle at each pin, the macro's Liberty power,
and that power with each pin clocked only on its enabled cycles::

   # clock power of one macro pin toggling every cycle: 2.853 mW
   # sram                               read  write   rclk   wclk  power_mw  gated_mw
   u_motion.u_store_even               0.265  0.026  1.000  1.000     5.861     0.988
   u_motion.u_store_odd                0.243  0.023  1.000  1.000     5.864     0.919
   u_octave1.level1.u_store_even       0.865  0.865  1.000  1.000     5.840     5.071
   u_octave1.level1.u_store_odd        0.865  0.865  1.000  1.000     5.840     5.072
   u_octave2.level2.u_store            0.423  0.423  1.000  1.000     5.837     2.547
   u_octave3.level3.u_store            0.101  0.101  1.000  1.000     5.840     0.713
   u_trim0.u_store_even                0.181  0.301  1.000  1.000     5.847     1.517
   u_trim0.u_store_odd                 0.178  0.298  1.000  1.000     5.848     1.502
   u_trim1.u_store_even                0.033  0.066  0.998  0.998     5.828     0.415
   u_trim1.u_store_odd                 0.031  0.063  0.998  0.998     5.828     0.402
   # all                                                             58.434    19.144
   sram_activity: 10 macros, 58.43 mW now, 19.14 mW with each port clocked on its enabled cycles, 39.29 mW less

The prediction is 39.3 mW less of the macros' Liberty power. Sign-off's ``macro_power_mw``
(78.43 mW in run full6) also holds the 2 mW a macro that the sign-off command adds for each
SRAM, which the gating does not change. The gates themselves add 20 ICGs, whose clock pins toggle
every cycle.

Trials
------

Each trial was built in the main checkout from the gated-SRAM netlist (commit 8f31edd), at four
to eight threads, and judged at the clock stage and at global route against run full6. Slack is
at SS after each stage's repair, hold at FF; the slew is the worst register clock pin at TT with
global-route parasitics on the global route stage's database (sign-off's limit is 60 ps once
routed, and the flow's bar is 55 ps, doc/flow.rst, Clock slew at the registers).

.. table:: Trials against run full6

   =========  ==============================================  ===============  =========  ================  =======  ==========
   Trial      Change                                          Clock stage      Hold bufs  Global route      Hold FF  Slew at TT
   =========  ==============================================  ===============  =========  ================  =======  ==========
   full6      release 1.1's netlist, copies of 24 in 60 um    -23.8 / -24.3    266        -18.3 / -49.8     -4.5     72.6
   gate_a     gated SRAM clocks, copies of 24 in 60 um        -8.6 / -13.9     507        -11.3 / -49.4     +0.1     71.4
   gate_b     gate_a and gate copies at placement             -0.1 / -0.1      506        not reached
   gate_c     gate_b, copies of 24 in 40 um                   -0.8 / -0.8      477        not reached
   gate_d     gate_c, BUFx12f leaves over the gates           +0.2 / 0.0       339        -5.2 / -30.3      +0.5     71.9
   gate_e     gate_d, copies of 16 in 40 um                   +1.4 / 0.0       360        -15.8 / -254.0    +6.5     51.3
   gate_f     gate_e, the tree builder's leaves over gates    -1.4 / -1.4      304        -6.2 / -54.8      +4.4     53.2
   gate_g     gate_d, copies of 20 in 40 um                   -1.5 / -3.3      361        -6.2 / -37.6      +5.4     52.8
   =========  ==============================================  ===============  =========  ================  =======  ==========

- gate_a: the SRAM gates' enables had 152 ps or more of setup slack at SS after repair
  (``reports/sram_slack.rpt``), so no enable is decided a cycle earlier. The tree builder left
  one clock gate of 263 unconnected, and its report counted 262 sinks; the stage now hangs such
  a sink on the nearest leaf net of its kind (it did so in every later trial, for the same gate).
  Three configuration gates of 24 registers read 63 to 71 ps at TT on the global route.
- gate_b adds the placement's gate copies (doc/flow.rst, Placement): 94 copies of 81 gates, and
  the clock stage went from -8.6 to -0.1 ps. gate_b and gate_c stopped at the end of the clock
  stage, because the stage script was edited while they ran (OpenROAD reads its script as it
  goes); their clock-stage figures stand.
- gate_d: 307 gates. The two worst nets were configuration gates with 24 registers in boxes of
  about 18 by 14 um (71.9 and 67.9 ps), so a smaller diameter alone does not serve.
- gate_e: 407 gates. The slew was met, but global route lost 10 ps against gate_d: the first
  level of the tree over the gates drove 14 BUFx12f leaves with 66.8 fF and an 85 ps slew, and
  the worst path (``u_octave2.octave_row_start`` to ``u_trim1.u_position.third_q[21]``) was
  captured 65 ps before its launch.
- gate_f and gate_g both met the slew and read -6.2 ps at global route; gate_g, with 372 gates
  and BUFx12f leaves over the gates, had the smaller TNS and the better hold, and leaves the
  eco stage nothing to upsize above the gates. Its settings became main's default (commit
  4b8fe93).

Run full7
---------

Run full7 is main at 37292e0 (the flow of 4b8fe93 and the views of run full7) in a clean
checkout in ``/work/clean``, with ``build`` linked to a clean-checkout build folder under
``/var/cache`` and eight threads. Trial gate_g's synthesis, floorplan, grid, scan, placement,
clock stage and global route were copied into it, and ``make gds`` found each of them current by
content and built detailed routing and every stage after it.

- Detailed route: 0 violations after eight iterations, 21.5 minutes.
- Eco stage, on the extracted routed block before repair: setup +4.8 ps at SS, hold +23.0 ps at
  SS and +2.2 ps at FF, 10 pins over the slew limit. Its clock-leaf rule upsized no leaf: six
  leaves of the tree over the gates read 70.8 to 87.0 ps at SS and were already BUFx12f. After
  120 cells added and 7 resized, and the whole block routed again without violations: setup
  +11.0 ps at SS, hold +6.0 ps at FF, no pin over the slew or capacitance limit.
- Vt swap: 224 cells of the ingress stage's fan-in to RVT, which then ends 101.7 ps before the
  worst stage.
- ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: every project check passed (scan flush and
  its cut-chain failure, reset check, final reports, floorplan check, ``make clock-report`` with
  303.1 ps of insertion and 53.5 ps of skew at SS, port registers within 26.6 ps). Sign-off read
  28 checks passed and ``clocks`` failed only on its pending row: the register clock slew had
  passed (48.7 ps at TT), and sign-off asks for a row that nothing fails under to be removed.
  Commit b499bb3 emptied signoff/pending and took the run's figures into runs/signoff.csv.
- ``signoff run signoff/pyramid_scaler.toml --release`` at b499bb3: SIGNOFF PASS, 30 checks
  passed, the record check among them (17 of 17). ``make signoff THREADS=8`` at b499bb3 on the
  same build then found every stage current and gave SIGNOFF PASS and "signoff: every step
  passed".

Power on the workload at TT, from sign-off's ``power`` check of each run and
``scripts/power_by_kind.py`` on its instance report (estimates on the abstract SRAMs):

.. table:: Workload power at TT by kind (mW)

   =========================  ================  ================  ================
   Kind                       Run full5 (1.1)   Run full6         Run full7 (1.2)
   =========================  ================  ================  ================
   Total (sign-off)           99.55             99.63             60.13
   SRAMs, Liberty             58.43             58.43             19.14
   SRAMs, sign-off's 2 mW     20.00             20.00             20.00
   Clock network (sign-off)   4.61              4.84              4.66
   Clock gates                0.065 (102)       1.547 (263)       1.513 (372)
   SRAM clock cells           0.301 (10)        0.440 (43)        0.335 (56)
   Hold buffers               0.280 (2,170)     0.033 (558)       0.034 (599)
   Registers                  9.63              9.68              9.67
   =========================  ================  ================  ================

Each macro's Liberty power in run full7 equals the prediction from run full6's activity to the
microwatt (19.141 against 19.144 mW in all), because the workload and the enables are the same
and the macro charges a fixed energy per clock edge. The 20 SRAM port gates and their taps and
delay cells draw 0.335 mW together.

The clock stage of run full7 (trial gate_g's) gave each SRAM port gate ICGx6p67DC for the
macro pin's 25 fF, and ``reports/sram_slack.rpt`` after repair reads, at SS (ps)::

   # sram                                 clock_ps regs_ps offset_ps read_ps write_ps in_hold read_hold read_ena write_ena
   u_motion.u_store_even                     308.1   318.3      10.2   445.3     12.7    66.6     125.9    159.1     578.0
   u_motion.u_store_odd                      304.4   319.4      15.0   455.6     72.9    63.7     123.0    171.5     599.6
   u_octave1.level1.u_store_even             246.1   315.8      69.7    48.0    235.5    71.1      84.3    184.0     558.9
   u_octave1.level1.u_store_odd              265.9   316.8      50.9    22.6    482.3    68.3     124.8    398.9     560.0
   u_octave2.level2.u_store                  250.2   311.7      61.5    46.4    444.1    64.3     110.2    430.4     570.2
   u_octave3.level3.u_store                  252.9   310.7      57.8    41.0    410.5    63.5     107.9    335.8     578.2
   u_trim0.u_store_even                      239.7   309.6      70.0    31.4    386.8    65.2     172.6    566.5     560.2
   u_trim0.u_store_odd                       221.4   309.7      88.2    61.6    376.8    83.5     151.8    529.1     540.3
   u_trim1.u_store_even                      231.0   308.9      77.9    46.3    361.6    82.3     133.0    538.8     540.8
   u_trim1.u_store_odd                       237.1   309.0      71.9    45.0    350.0    69.6     135.3    528.2     549.6

Every enable reaches its gate with 159 ps or more to spare, so the gating costs no cycle. The
worst register clock slew at TT was 52.8 ps on the global route and 48.7 ps in sign-off on the
routed, extracted block.
