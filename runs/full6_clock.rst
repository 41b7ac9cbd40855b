Run full6, gates at their registers and early SRAM clocks
=========================================================

Run full6 is the whole flow with the clock stage ``cts_gates`` and trial clk_h1's settings
(runs/clock_trials.rst). It ran in a clean checkout in ``/work/clean``, with ``build`` linked to
the clean-checkout build folder of runs full4 and full5 under ``/var/cache`` and eight threads.
``make gds views THREADS=8`` found synthesis, the floorplan, the grid, scan and placement
current by content, so their figures are run full4's, and built the clock stage and every stage
after it. The clock stage and global route gave exactly trial clk_h1's figures.

The run went through the back end three times from the same routed database; each time a
fault stopped it or sign-off failed, the fix went into the flow and the stages after it were
built again.

First pass (commit 90ce883)
---------------------------

- Clock stage: -23.8 / -24.3 ps at SS, 266 hold buffers, 59,588 cells, as in clk_h1. Global
  route: -18.3 / -49.8 ps after repair. Detailed route: no violation.
- The eco stage read +6.5 ps of setup at SS on the extracted routed block, and -12.3 ps of
  hold at FF (variance accumulators, register to register). After 166 hold buffers at the
  motion store's inputs and 18 macro-tree leaves upsized to BUFx12f, its incremental global
  route stopped on congestion (GRT-0116), although the stage routes the whole block again in
  detail from it and stops on any violation. Commit 0e717cc lets the incremental route end
  with congestion, and the eco stage then routed with no violation.

Second pass (commit 0e717cc)
----------------------------

- Flow figures on the final database: setup +5.6 ps at SS, hold +2.2 ps at FF, 60,245 cells;
  ``make clock-report``: insertion 298.5 ps, skew 47.7 ps at SS, port registers within
  19.0 ps; stage balance: the ingress stage 106.2 ps below the worst against 120 ps, with 204
  cells of its fan-in on RVT.
- ``make signoff THREADS=8 SIGNOFF_ARGS=--record``: SIGNOFF FAIL with 28 checks passed and
  ``clocks`` failed: 22 of 8,824 register clock pins over 60 ps at TT, the worst 75.869 ps at
  ``u_variance.accumulators[27].stored_sum[4]``. A TT session on the final database
  (the register clock pins' slew with the TT Liberty and the final SPEF; it read 57.0 ps on
  run full5, sign-off's figure) put the pins over 60 ps on four nets: the gate copies of
  ``u_variance.accumulators[27]`` (75.9 ps) and ``u_motion.store_clk_c1`` (63.2 ps), sized for
  55 ps at SS on placement, and the configuration registers' leaf
  ``clknet_leaf_96_clock_root_regs`` (66.1 ps behind the BUFx12f that the eco stage gave it;
  57.0 ps in run full5). The project's scan flush stopped with no model for ICGx8DC.
- Sign-off's power on the workload: 99.63 mW at TT, of which 4.84 mW clock network (run full5:
  99.55 and 4.61 mW).

Commits be83271, 59e75e2 and 009151d make the eco stage upsize a gate whose registers see more
than 58 ps at SS to ICGx8DC and a leaf from 75 ps at SS to BUFx24, and give the scan flush a
model of every ICG master.

Third pass (commit 009151d)
---------------------------

The eco stage upsized 20 clock gates to ICGx8DC and the configuration registers' leaf to
BUFx24. The gates' registers then arrived earlier, and the routed block missed hold at FF by
6.7 ps (TNS -26.9 ps; from ``u_trim1.octave1_s4_data[19]`` to ``s5``, and between the
coefficient gates' registers), with setup +4.1 ps at SS. The vt swap stage put 16 of its 203
cells back, and ``make views`` failed on the stage balance: the ingress stage ended 129.2 ps
before the worst against 120 ps. Sign-off was not run on this pass. Commit 5ab7fd9 takes the
upsizing out again, so the eco stage is 0e717cc's.

Fourth pass (commit 5ab7fd9)
----------------------------

The eco stage, the stages after it and the views were built again with the second pass's
scripts, and ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on them. Every stage gave the
second pass's figures, the views equalled those committed from it (sign-off's ``rebuilt``
check passed), and every sign-off figure equalled the second pass's; runs/signoff.csv holds
them. The configuration in that checkout still had the skew row in signoff/pending, so the
verdict read FAIL:

- SIGNOFF FAIL with 28 checks passed (lock, rebuilt, design, bench, coverage, mutants, size,
  structure, crossings, equiv, rtl, gatesim, placement, macros, grid, routing, lvs, drc, ir,
  power, parasitics, corners, slack, electrical, sdc, constrained, exceptions, goals), frozen,
  antenna, levels, faults and record not applicable, and ``clocks`` failed on the slew at TT
  as in the second pass (75.869 ps, 22 pins).
- The project's checks after it all passed: the scan flush of every chain and its failure on a
  cut chain, the clock report (insertion 298.5 ps, skew 47.7 ps, port registers within
  19.0 ps), the bench figures (4.0 samples a cycle, 1,370 cycles a block, latency 9), the final
  reports and the reset check.
- Sign-off's figures at SS unless named: setup +5.6 ps (TT +174.9, FF +230.3 ps), hold +21.0 ps
  (TT +10.0, FF +2.2 ps), shift setup +4.06 ns; clock insertion 298.5 ps, skew 47.7 ps, port
  registers 19.0 ps from the mean; static drop 1.68% on VDD; 56,084 placed cells, 8,675.5 um2;
  workload power 99.63 mW at TT, 4.84 mW of it in the clock network and 78.43 mW in the SRAMs.

With signoff/pending of commit 32d7c2e, which lists the clock slew, ``signoff run --only
clocks`` on the same build reads it as open.

Power and hold buffers
----------------------

Sign-off's power check runs the same workload on each final netlist and writes each
instance's power at TT to ``power/instances.tsv`` of its folder. Summed by kind from those
files (run full5's from its release build, run full6's from the second pass; estimates on the
abstract SRAMs):

.. table:: Workload power at TT by kind (mW)

   =======================  ==================  ==================
   Kind                     Run full5 (1.1)     Run full6
   =======================  ==================  ==================
   Total (sign-off)         99.55               99.63
   Clock network (sign-off) 4.61                4.84
   Tree buffers             3.979 (697 cells)   2.818 (178 cells)
   Clock gates              0.065 (102)         1.547 (263)
   SRAM clock cells         0.301 (10)          0.440 (43)
   Delay cells              0.209 (30)          0.015 (6)
   Hold buffers             0.280 (2,170)       0.033 (558)
   SRAMs                    78.43               78.43
   =======================  ==================  ==================

The clock cells together draw 4.820 mW against 4.554 mW, 0.27 mW more, and the hold buffers
0.25 mW less. The gates now drive the registers' clock pins, which the tree's leaf buffers
drove before, and their number and size (120 of them ICGx6p67DC or ICGx8DC for the 55 ps slew)
add about 0.4 mW of internal power; the tree above 263 gates spread over the die runs every
cycle, where release 1.1's 102 gates stopped whole subtrees. The SRAMs' taps on the root's
net and their delay cells add 0.14 mW. The total stays 0.08 mW over release 1.1's.
