Closure trials on run full2's placement
======================================

Run full2 missed setup by 6.7 ps on two endpoints, behind a chain of seven repair buffers, and
its clock-tree stage put in 5,926 hold buffers. These trials looked for the causes. Each one
started from a saved database of run full2 (commit 7001751 flow, RTL 03a4f13) and ran one stage
of the flow with a changed script, at 3 to 6 threads, so that only that stage differs. Placement
trials start from full2's ``3_2_scan_stitch.odb`` and stop after detailed placement; clock-tree
trials start from the placement of trial e4 and stop after the clock-tree stage or after global
route. Timing is at the placement or global-route estimate, not extracted.

Buffer chains at placement
--------------------------

``flow/scripts/buffer_chains.tcl`` lists every net whose driver reaches its loads over three or
more buffers in series. On run full2's placement it found 183 such nets. Every long one was
built by repair_design's slew repair, whose buffers are named ``load_slew`` and ``wire``:

::

   NET _008678_ driver u_reset.rst_unit\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L direct=12
    load_slew1462 BUFx6f_ASAP7_75t_L loads=9
     load_slew1461 BUFx6f_ASAP7_75t_L loads=13
      load_slew1460 BUFx6f_ASAP7_75t_L loads=18
       ...
   269    15     488.0     _008678_
   98     10     321.2     _002647_
   155    9      244.3     _000001_

Slew repair walks a net's route and drops a buffer wherever the slew runs out, so a net of many
loads spread over the die becomes one chain along its route. Each buffer drives 13 to 19 loads,
so a fan-out limit alone would not have changed it. Trial e1 tried ``repair_design
-pre_placement`` ahead of the normal repair and stopped with EST-0104 (inconsistent parasitics).
Trials e2 to e4 build a tree before repair instead: the loads of each net over the limit are
halved along the longer side of their spread until each group has at most the limit, each group
gets a BUFx6f at its centre, and the same is done to the driver's net until it is within the
limit.

.. list-table:: Placement trials from the same stitched database (slow corner, placement estimate)
   :header-rows: 1

   * - Trial
     - Change
     - WNS (ps)
     - TNS (ps)
     - Instances
     - Chained nets
     - Longest chain
   * - e0
     - none (run full2's flow)
     - -8.1
     - -125.8
     - 58,905
     - 183
     - 15 buffers, 488 ps
   * - e1
     - ``repair_design -pre_placement`` first
     - stopped (EST-0104)
     -
     -
     -
     -
   * - e2
     - trees over 24 loads
     - -22.5
     - -79.7
     - 59,299
     - 55
     - 7 buffers, 202 ps
   * - e3
     - trees over 32 loads
     - -51.8
     - -144.1
     - 58,844
     - 65
     - 7 buffers, 202 ps
   * - e4
     - trees over 24 loads, clocks left out
     - -22.5
     - -78.1
     - 58,837
     - 55
     - 7 buffers, 202 ps

Trials e2 and e3 also built trees on 438 gated clock nets, which are signal nets until the clock
tree is built. The tree builder then balanced those buffers with 306 delay buffers. Trial e4
leaves out every net that reaches a clock pin, and its trees cover 402 nets with 1,685 buffers.
Its longest chains are the SRAM write masks (9 loads over 7 buffers along a macro's pin edge,
which have more than 390 ps of slack); the longest elsewhere is the reset fan-out, 4 levels and
157 ps where it was 15 buffers and 488 ps. The worst slack at placement is 14 ps worse than e0
on other paths, which the clock-tree stage's setup repair takes up; TNS is 38% lower. The flow
takes e4 (commit 5ded5ed).

Hold classes and the scan order
-------------------------------

``flow/scripts/hold_classes.tcl`` sorts the hold endpoints under the 8 ps margin by the ends of
their worst path. On run full2's own clock tree, before repair:

::

   # before repair: hold endpoints under 8 ps of slack, by class
   corner   class        endpoints     worst_ps
   slow     scan_shift        766        -55.2
   slow     sram_input        245        -64.5
   fast     scan_shift       1018        -44.0
   fast     input_port         12        -16.5
   fast     sram_input        706        -71.7
   fast     register           85        -27.3

The shift paths are a flop's QN wired straight to the next flop's SI, with no logic between. The
chains were stitched by location before the clock tree existed, so neighbours in a chain often
sit on different leaves of the tree, and where the capturing leaf is later the path fails hold.
The clock-tree stage now reorders each chain by leaf. A first version sorted the leaves strictly
by arrival (trial r1): shift endpoints under the margin fell from 1,018 to 4, but the chains
jumped across their slice and setup before repair fell from -79.0 to -114.6 ps. Leaves in 10 ps
bins of arrival with a nearest-neighbour walk inside each bin (trial c3) left 59 endpoints and
-75.1 ps, and the chains grow by about 8 mm (from 18.9 to 26.8 mm of QN to SI distance).

The SRAM inputs need about 50 ps of hold by their Liberty, and their clock arrives one buffer
after the registers that feed them (up to 47 ps at SS in run full2). That lateness feeds the
read paths, the tightest in the block (1.6 to 17.1 ps of setup slack at SS for the octave and
trim SRAMs in run full2), so the SRAM inputs stay with hold repair.

Clock tree
----------

In run full2 every ungated register's clock passed six BUFx8 delay buffers (174 ps) that the tree
builder inserted to balance the 3,040 ungated registers against the 5,776 behind clock gates:

::

        1   20.19  134.41   67.80   67.80 ^ core_clk (in)
        2    3.65   19.17   50.76  118.56 ^ clock_root_buffer/Y (BUFx24_ASAP7_75t_L)
        1    1.31   11.19   27.27  145.83 ^ delaybuf_32_core_clk/Y (BUFx8_ASAP7_75t_L)
        ...
        1    1.28   11.10   24.47  292.90 ^ clkbuf_regs_0_core_clk/Y (BUFx8_ASAP7_75t_L)
        2   11.09   26.72   31.69  324.59 ^ clkbuf_0_clock_root_regs/Y (BUFx8_ASAP7_75t_L)

The feed from the pin took 68 ps with a 134 ps slew, since the port's BUFx2 drove the 20 fF route
to the centre and the BUFx24 root. The register tree had five H-tree levels over 341 leaves of
10 registers. Trial c3 adds the buffer under the pin; trial v2 also clusters leaves of up to 24
registers within 60 um and clock gates by up to 16 within 120 um; trial v3 tries 32 within 80 um
and 24 within 160 um.

.. list-table:: Clock-tree trials on placement e4 (slow corner, placement estimate)
   :header-rows: 1

   * - Trial
     - Delay buffers
     - Insertion (ps)
     - Skew (ps)
     - Hold repair cells
     - Cells after the stage
     - WNS (ps)
     - TNS (ps)
   * - c3
     - 37
     - 428.4
     - 69.3
     - 2,607
     - 63,841
     - -22.7
     - -36.8
   * - v2
     - 24
     - 409.7
     - 58.6
     - 1,971
     - 61,948
     - -17.0
     - -22.5
   * - v3
     - not read
     - stopped
     - stopped
     - stopped
     - stopped
     - -120.6 before repair (v2: -88.9)
     -

The flow takes v2 (commit 1fba280). Its global route needed about 48 extra iterations to clear
the overflow (9 min 27 s, against 43 s and 4 iterations in run full2) and ended with none, at
434 mm of wire against 423 mm. Before repair there it read -36.2 ps WNS and -3.0 ns TNS, against
-44.7 ps and -4.2 ns in run full2, and no hold endpoint under zero. After repair and the
incremental route it read -50.5 ps WNS and -0.74 ns TNS, against -19.6 ps and -0.18 ns in run
full2: setup repair had reached -19.0 ps, and legalization and the rerouted nets lost the rest,
with the fast corner's setup WNS falling from 222 to 166 ps.

A first pass of the global router with no extra iterations (``-allow_congestion
-congestion_iterations 0``) on v2's clock tree showed where the congestion was:

::

   violation type: Horizontal congestion
   	srcs: net:clock_feed
   	comment: capacity:18 usage:200 overflow:182
   	bbox = (112.2900, 51.3000) - (112.8600, 51.8700) on Layer -

The new feed net from the buffer under the pin to the root kept the double width and spacing
rule that the port's net had in run full2, and between two cell pins the router counted 200
tracks for it in each cell along its route. Without the rule the same pass leaves 23 congested
cells instead of 70, each with an overflow of 1 to 7 (the rest sit over the variance unit's
wide nets near the north edge and at an SRAM's pin edge). The flow routes the feed without the
rule (commit 1bb3e62). The clean-checkout run that follows is the first with it.
