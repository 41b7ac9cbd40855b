Clock recovery trials: gates at their registers and early SRAM clocks
=====================================================================

These trials build the clock stage ``cts_gates`` (doc/flow.rst, Clock tree) on run full4's
detailed placement, and take it to the clock stage and global route. Each trial ran in its own
scratch build folder (``RUN=clk_a`` to ``RUN=clk_h2``) that holds a copy of the clean-checkout
build's databases up to ``3_4_detail_place.odb``, whose content is run full4's. Trials clk_a to
clk_c and clk_e ran at eight threads, clk_d at six, and clk_f to clk_h2 at four; clk_d and
clk_f, whose stages differ only in a repair flag that changed nothing, gave equal figures at
both stages, so the thread count did not change these stages. The figures are at SS with the
``func`` constraints of the flow SDC unless a column says otherwise; the clock figures are from
``make clock-report`` on the saved database of the stage. They rest on the abstract SRAM models
and are estimates.

Trial clk_h1 was the first to beat run full4 at global route, and its stage (commit 90ce883) is
the clock stage of run full6 (runs/full6_clock.rst).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Clock stage setup WNS / TNS (ps)
     - Hold buffers at the clock stage
     - Cells after the clock stage
     - Global route setup WNS / TNS (ps), after repair
     - Insertion mean / skew at the clock stage (ps)
   * - run full4 (reference)
     - release 1.1's stage
     - -20.4 / -29.2
     - 2,025
     - 61,990
     - -26.7 / -103.4
     - 404.1 / 71.4 (final database)
   * - clk_a
     - gates cloned and placed at their clusters (38 of 102 gates, 161 copies, 263 gates);
       gates sized up to ICGx5 for 50 ps of slew; balance window 40 ps; SRAMs 40 ps ahead of
       their registers, driven from a buffer at the pins
     - -24.1 / -26.0
     - 286
     - 59,588
     - not run
     - 310.8 / 54.4
   * - clk_b
     - clk_a with ICGx6p67DC and ICGx8DC allowed (slew 55 ps), balance window 30 ps, SRAM
       offsets 100 ps (20 ps for the motion store); the SRAM buffers joined top-level tree nets
       with 60 um wires
     - stopped: the wires loaded the top of the tree, the latest register moved from 337 to
       370 ps, and setup before repair read -247.5 ps
     - -
     - -
     - not run
     - -
   * - clk_c
     - clk_b with a tap cell (a BUFx4, or a copy of the SRAM's gate) at the tree net's nearest
       pin, and the SRAM buffer at the pins
     - -46.5 / -77.0
     - 400
     - 59,756
     - -55.1 / -216.6
     - 322.9 / 44.0
   * - clk_d
     - clk_c with SRAM offsets of 60 ps (20 ps for the motion store)
     - -26.5 / -31.1
     - 456
     - 59,758
     - -34.6 / -160.0 (FF hold -14.7 after repair)
     - 317.8 / 43.6; 327.4 / 48.6 at global route
   * - clk_e
     - clk_d with gates up to ICGx5 only and SRAM offsets of 40 ps
     - -24.5 / -30.3
     - 372
     - 59,693
     - -31.5 / -110.8
     - not read
   * - clk_f
     - clk_d with the last gasp of the setup repair after the tree
     - -26.5 / -31.1 (as clk_d)
     - 456
     - 59,758
     - -34.6 / -160.0 (as clk_d)
     - not read
   * - clk_g
     - clk_f with a balance window of 20 ps
     - -26.5 / -31.6
     - 490
     - 59,810
     - -32.3 / -97.0
     - not read
   * - clk_h1
     - clk_f with no SRAM tap on a net above more than an eighth of the registers, but the
       root's own net; BUFx8 taps
     - -23.8 / -24.3
     - 266
     - 59,588
     - -18.3 / -49.8 (FF hold -4.5 after repair, one endpoint)
     - 320.5 / 43.6; 332.4 / 49.8 at global route
   * - clk_h2
     - clk_h1 with SRAM offsets of 40 ps (20 ps for the motion store)
     - -23.8 / -24.3
     - 352
     - 59,681
     - -32.1 / -147.6
     - not read

Trial clk_a's SRAM gates were copied as ICGx1 cells that drove the macro pins directly, and its
trim SRAMs were clocked 237 ps after the mean (a fault of that trial's stage, fixed in clk_c by
the tap and buffer), so its global route was not run.

What the trials show
--------------------

- The gates at their registers take the hold repair at the clock stage from 2,025 buffers to
  286 to 456, and the insertion delay from 404 ps to 311 to 323 ps at the clock stage. The skew
  at the clock stage is 43.6 to 54.4 ps against the 60 ps target, and 48.6 ps at global route
  in clk_d. The gate copies pass sign-off's ``equiv`` check: ``signoff run --only equiv`` on
  clk_a's clock-stage database against the synthesized netlist passed (6 of 6 items, compared
  with scan_en = 0).
- The worst setup path at both stages is the same one as in run full4, from
  ``u_ingress.beat_valid`` to ``u_octave1.level1.filter_s2_sample[0][19]``, a path across the die
  whose last gate (an AOI211x1) drives a 12.8 fF wire with a 198 ps slew. Its launch and capture
  clocks share only the feed and root, and the 5% derates on the other 250 ps of each take about
  25 ps (clk_d, clock stage: launch 329.9 ps late, capture 289.3 ps early). The trials lower the
  insertion delay by 80 to 90 ps, which is worth about 8 ps on such a path, less than the spread
  that the placement of the two leaves gives it.
- Earlier SRAM clocks move the read paths as expected: in clk_c, the six SRAMs that reached 86
  to 134 ps of offset gained 56 to 138 ps of read slack over run full5 (run full4's tree). But
  taps on the top nets of the tree load them: in clk_d, four taps on
  ``clknet_0_clock_root_regs`` raised that buffer's fan-out from 2 to 6 and its output slew
  from 30.7 to 43.6 ps (run full4 against clk_d at global route), and the next buffer on the
  worst path's launch side took 50.3 ps against 42.8 ps. In clk_c the balancing then delayed
  the other half of the tree (``clkbuf_1_1_0_clock_root_regs``, 30 ps), and the worst path read
  20 ps worse than in clk_d. Trial clk_h1 taps only the root's own net, whose load slows every
  register alike, and nets above at most an eighth of the registers; every SRAM then took the
  root's net with one to four delay cells, and the worst path recovered.
- Global route spreads more than the clock stage between close settings: clk_h1 and clk_h2
  read the same at the clock stage (-23.8 / -24.3 ps) and -18.3 against -32.1 ps at global
  route. The routed run is the judge of clk_h1's margin.
- The motion store SRAMs have the tight write side: 16.6 ps of write setup at SS in run full5
  (after hold buffers), -77.9 ps before repair in clk_a at a 45 ps offset (the read address
  ``raddr_in[5]``). Their offset stays small (20 ps).

SRAM slack per macro
--------------------

Run full5's final database (SPEF of the final stage; ``report_sram_clocks`` of
``flow/scripts/clock_build.tcl``), the reference of the derivation in doc/flow.rst (SRAM
clocks). The offset is the mean clock arrival of the registers that launch into or capture from
the SRAM, less the SRAM's own clock arrival (negative: the SRAM is clocked later).

.. code-block:: text

   sram                       corner  clock_ps regs_ps offset_ps read_ps write_ps in_hold read_hold
   u_motion.u_store_even      slow       433.7   399.1    -34.6    379.6    16.6    67.8    159.3
   u_motion.u_store_even      fast       256.4   232.5    -23.8    504.6   404.0     9.6    176.3
   u_octave1...u_store_even   slow       433.7   409.3    -24.3     18.1   347.1    62.0    219.8
   u_octave1...u_store_even   fast       258.0   247.2    -10.8    318.4   571.5     8.6    200.2
   u_octave2.level2.u_store   slow       434.4   410.7    -23.7     16.8   450.7    62.6    235.4
   u_trim0.u_store_even       slow       421.8   394.4    -27.5      7.4   459.4    63.9    181.1
   u_trim0.u_store_even       fast       244.4   230.4    -14.0    291.1   589.8     9.5    160.8
   u_trim1.u_store_even       slow       413.6   390.9    -22.7      9.6   475.3    60.5    179.9

Trial clk_d after the clock stage's repair (``reports/sram_slack.rpt`` of the trial's build
folder), with the SRAMs clocked ahead of their registers:

.. code-block:: text

   sram                       corner  clock_ps regs_ps offset_ps read_ps write_ps in_hold read_hold
   u_motion.u_store_even      slow       300.6   317.6     17.0    442.6     4.1    57.9    116.9
   u_octave1...u_store_even   slow       298.6   312.1     13.5      0.5   293.0    60.7    163.2
   u_octave2.level2.u_store   slow       237.2   314.5     77.2     55.2   454.8    81.7    119.4
   u_octave2.level2.u_store   fast       139.3   189.0     49.7    356.2   637.9    23.7    141.4
   u_trim0.u_store_even       slow       261.0   322.5     61.6     32.7   377.1    72.4    180.4
   u_trim0.u_store_even       fast       152.5   187.6     35.1    309.2   592.4    11.6    159.9
   u_trim1.u_store_odd        slow       273.6   329.5     56.0     35.8   391.6    63.0    178.7

Choice
------

Trial clk_h1 beats run full4 at global route on both figures (-18.3 / -49.8 ps against -26.7 /
-103.4 ps) and at the clock stage on TNS and hold buffers (-24.3 against -29.2 ps, 266 against
2,025), and misses its WNS by 3.4 ps on the one path that the clock does not reach (the
AOI211x1 above). Its settings became the flow's defaults in commit 90ce883 and were routed as
run full6. The octave 1 even SRAM reached its 60 ps offset in clk_h1 (72.7 ps), with 55.3 ps of
read slack after the clock stage's repair.
