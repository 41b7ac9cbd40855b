Physical flow
=============

The pyramid scaler is built as one ASAP7 hard macro. Its logic (55,562 cells after synthesis in
run full4) sits above a row of ten SRAM macros along the south edge, and every signal pin is on
the north edge. The flow synthesizes with ORFS and then runs its own OpenROAD stages, each of
which reads the database of the stage before it and saves its own under ``build/pyramid_scaler``.

Running the flow
----------------

You run the flow from the top of the work tree:

.. code-block:: sh

   make synth        # ORFS synthesis to build/pyramid_scaler/synth.v
   make floorplan    # die, rows, tracks, macros, pins and taps
   make pdn          # power grid
   make place        # scan swap, global placement, scan stitching, repair, legalization
   make reports      # placed timing and the report scripts
   make flow-ci      # through scan stitching, with the CI checks
   make cts          # clock tree, with setup and hold repair
   make route        # global route with repair, then detailed route
   make eco          # clock-leaf repair, repair on extracted parasitics, whole block routed again
   make final        # fill, netlist, extraction and the final timing reports
   make gds          # stream out with KLayout
   make signoff      # GDS and views, then the sign-off command and the project's checks

A stage is redone when the content of its inputs changes (scripts, settings, constraints or the
database before it), not when only their dates change. ``RUN=flowdev`` sends a run to the
scratch folder ``build/flowdev``. Every setting is in ``flow/config.mk``.

.. table:: Stages and databases

   ===============  ===========================  =============================================
   Stage            Database                     Work
   ===============  ===========================  =============================================
   floorplan        ``2_1_floorplan.odb``        die from the fixed core, rows, tracks, macros,
                                                 pins, taps
   pdn              ``2_2_pdn.odb``              core grid, SRAM grids
   scan swap        ``2_3_scan_swap.odb``        every flop to its SDFH twin
   global place     ``3_1_global_place.odb``     placement, register clones, gate copies
   scan stitch      ``3_2_scan_stitch.odb``      eight chains by location
   repair           ``3_3_repair_design.odb``    input buffers, fanout trees, slew and capacitance
   detail place     ``3_4_detail_place.odb``     setup repair, legalization
   clock tree       ``4_1_cts.odb``              feed and root buffers, tree, SRAM clock
                                                 buffers, scan reorder, repair
   global route     ``5_1_grt.odb``              routing estimate, repair, incremental route
   detailed route   ``5_2_route.odb``            M2 to M7, antenna check
   eco              ``5_3_eco.odb``              clock-leaf repair, repair on extracted
                                                 parasitics, full reroute
   vt swap          ``5_4_vt_swap.odb``          RVT twins in the ingress stage's fan-in
   final            ``6_final.odb``              fill, netlist, SPEF, timing reports
   gds              ``6_final.gds``              stream out
   ===============  ===========================  =============================================

Die size
--------

The core outline was fixed at RTL freeze (commit 03a4f13) and is given to the floorplan as
fixed numbers (``CORE_WIDTH_UM`` and ``CORE_HEIGHT_UM``), so that later repair raises the
utilization inside it and never moves it. It was derived once from the frozen netlist: the area
``A`` of every cell and macro in ``synth.v``, divided by a starting utilization of 54%, with the
core twice as wide as it is high and the long edge to the north.

.. math::

   W = \sqrt{2 A / 0.54}, \qquad H = W / 2

The width is rounded to 0.432 um (a whole number of placement sites and M3 and M5 tracks) and the
height to the 0.27 um row. A margin of 2.16 um surrounds the core, and the die is rounded up to
the 0.048 um pitch of M4 and M5 so that the pins lie on its edge. The die area is 20,615 um\ :sup:`2`,
within the specification's limit of 20,616 um\ :sup:`2` on the outline.

.. table:: Outline from the frozen netlist

   =======================  ====================
   Figure                   Value
   =======================  ====================
   Cell area (synthesis)    7,685 um\ :sup:`2`
   Macro area               2,762 um\ :sup:`2`
   Core                     196.56 x 98.28 um
   Die                      200.88 x 102.624 um
   =======================  ====================

The floorplan stage prints the utilization that the netlist in hand gives inside this outline,
and the floorplan check fails when the core differs from it.

Macro row
---------

The ten macros stand upright along the south edge of the core, flush with it. They are placed
in facing pairs. The left macro of each pair is mirrored (MY), so the pin edges of both face a
12 um channel between them, and that channel holds the buffers that hold fixing needs at the
SRAM pins. From west to east the pairs are octave 1, the window store, octave 2 with octave 3,
trim 0 and trim 1.

The core's width is divided into six equal stretches, which also hold the pins on the north
edge. Each of the first five has one pair centered below it, and the sixth has no macro. The
pairs' lower edge is at 2.16 um, a multiple of the 0.048 um M4 pitch, so the M4 pins of every
macro land on the tracks. Rows are cut 1.08 um around
each macro, which is the keep-out for cells.

Pins
----

Every signal pin is on M5 on the north edge. The pins are ordered from west to east by
interface, then by field (tdata, tuser, tkeep, tlast, tvalid, tready), then by bit with the LSB
first. ``flow/scripts/pins.tcl`` finds the ports by name, so new ports need no change to it
unless they start a new interface or field.

.. table:: Pin stretches, west to east

   =========  ========================================  ==============
   Stretch    Pins                                      Above
   =========  ========================================  ==============
   1          ``in_*``                                  octave 1
   2          ``ref_*``                                 window store
   3          ``pyr_*``                                 octave 2 and 3
   4          ``ren0_*``                                trim 0
   5          ``ren1_*``                                trim 1
   6          ``stat_*``, clock, reset, scan            no macro
   =========  ========================================  ==============

Power grid
----------

The grid is built by ``flow/scripts/pdn.tcl``. Signals route on M2 to M7, and M8 and M9 carry
supply only. The M9 straps are the block's supply pins.

.. table:: Core grid

   =======  ================  ========  ========================================
   Layer    Width             Pitch     Use
   =======  ================  ========  ========================================
   M1, M2   0.018 um          0.54 um   rails on the rows
   M5       0.12 um           2.7 um    straps
   M6       0.288 um          5.4 um    straps
   M7       0.544 um          5.4 um    straps
   M8, M9   1.6 um            5.4 um    mesh, M9 straps are the block's pins
   =======  ================  ========  ========================================

Each SRAM has its own grid of M5 straps across its horizontal M4 supply bars, which join the
core's M6 straps. The straps are 0.12 um wide at a 2.16 um pitch, four pairs over each macro.
The row is sized for 8 mW a macro (11.4 mA at 0.7 V). The static drop limit is 3% of 0.7 V
(21 mV).

Chip integration feeds the block through 16 um bump pads on its M9 straps, eight a rail, as the
specification's Power section gives them. ``make feed-points`` reads the M9 straps of the grid
and writes, for each pad, points 2 um apart along every strap of the pad's rail that lies wholly
under it into ``[power]`` of the sign-off configuration. Rerun it whenever the M9 straps move.

Most of the drop is in the top mesh, which spreads each pad's current over the block. The SRAMs
draw about three quarters of the power in the south strip, so the worst point sits at a macro
between two pads of the south row. Run route8, with the M8 and M9 straps on a 10.8 um pitch and
one feed point a bump, dropped 6.01% on VDD at the octave 3 SRAM. The mesh now has twice the
straps, and the pads feed along the straps that they cover. M8 and M9 allow no wider strap than
2 um, so the pitch was halved instead of the width doubled. Run full4 dropped 1.68% on VDD
(11.8 mV at the octave 3 SRAM) and 1.51% on VSS at the bump pads, estimates on the abstract
SRAMs.

The pitches below M8 were chosen from OpenROAD's drop analysis of the placed design, fed on
every M9 strap, with every macro at 8 mW and the logic at the default activity (about 70 mW).
That analysis understates the drop at the bump pads, but it ranks the lower layers. The drop
there comes from the logic in the channel of the middle pair, which the M5 straps reach only
once at a 5.4 um pitch.

.. table:: Worst static drop on VDD at placement, fed on every M9 strap (estimates)

   ===================================================  ==========
   Grid (M5, M7, M8 and M9 pitch)                       Drop
   ===================================================  ==========
   5.4, 10.8, 21.6 and 21.6 um (first netlist)          4.00%
   5.4, 10.8, 10.8 and 10.8 um (first netlist)          3.31%
   5.4, 5.4, 10.8 and 10.8 um (first netlist)           2.96%
   5.4, 5.4, 10.8 and 10.8 um                           3.46%
   2.7, 5.4, 10.8 and 10.8 um                           1.90%
   ===================================================  ==========

Note that the M5 pitch of 2.7 um doubles the via stacks from M2 to M5, which take M3 and M4
tracks. Routing congestion must be checked at global routing.

Note that pdngen's default via arrays break the spacing rules above M6, so the M6 to M7 vias are
spaced at 0.078 um and the M8 to M9 vias at 0.114 um. The platform gives M8 and M9 no
resistance, and the flow sets them to 8.4e-3 and 8.9e-3 ohm/um.

Scan
----

Synthesis maps every flop to DFFHQN, since DFFHQx4 is barred and has no scan twin. After the
grid is built each flop is replaced by the SDFH of the same drive and Vt, under its own name,
with SE on ``scan_en``. SDFH has only QN, so the chains invert at every flop. After global
placement the flops are cut into eight vertical slices of equal count, and each slice is
stitched from ``scan_in[i]`` to ``scan_out[i]`` in a snake of 5.4 um bands. The tie cell that
held the scan outputs low is removed.

Placement
---------

ABC's buffer chains are removed before global placement, so that repair builds trees from the
placement. After placement every register named ``phase``, ``coef_sel``, ``line_addr``,
``window_half``, ``e0_source`` or ``e1_source`` with more than 23 loads is cloned, with its loads
split into groups of at most 23 by location, since scan stitching later adds the next flop's SI
to each copy. Clock wires are estimated on M5 until the clock tree is built.

Logic gates are then copied to their far loads. Global placement charges a gate nothing for
where it sits inside its loads' box, so a gate whose loads lie in two places can land with the
smaller group. In run full6, octave 1's ``first_beat`` inverter and NAND sat beside the line
stores at x = 18 um with 9 and 22 loads there, while 51 and 26 of their loads were the lane 1
filter's tap muxes at x = 76 to 98 um; the worst setup path at global route (-18.3 ps) ran from
``beat_valid`` west to them and back east to the filter. Each gate's loads are cut at their widest
gaps into groups at most ``GATE_CLONE_SPAN_UM`` (30 um) across, and every group of at least
``GATE_CLONE_LOADS`` (8) loads whose centre lies more than ``GATE_CLONE_REACH_UM`` (40 um) from the
gate gets its own copy there, fed from the nearest copy of each of its drivers. A gate with no
load left near it moves to its first far group instead.

Every data and control input gets a BUFx4 at its pin before repair, so that no port drives
logic directly and the wire to the port registers has a strong driver. ``core_clk`` feeds the
clock tree, and ``scan_en`` gets a fanout tree like any other wide net.

Wide nets are built as trees before repair. Every signal net with more than 24 loads, clocks
and tie cells aside, has its loads split into groups of at most 24 by location (halving the set
along its longer side), and each group gets a BUFx6f at its centre, level by level until the
driver has at most 24 loads. Repair then only sizes the tree. Left to repair, such a net was
strung into one chain of buffers along its route, since slew repair walks the route and drops a
buffer wherever the slew runs out. In run full2, 183 nets at placement had three or more buffers
in series, up to 15 (a reset fan-out of 269 loads, 488 ps from the driver to the last buffer),
and both setup misses of that run came from such a chain on the select of trim engine 1's
coefficients. A fan-out limit in the SDC would also have built trees, but repair then builds
them from the smallest buffer, and a limit tried earlier on every net cost more than it saved.

.. table:: Buffer chains at placement from the same scan-stitched database (3 or more in series)

   ====================================  ======  ===============  ============  ===========
   Placement                             Nets    Longest chain    Worst delay   Slow WNS
   ====================================  ======  ===============  ============  ===========
   repair only (run full2)               183     15 buffers       488 ps        -8.1 ps
   trees of at most 24 loads (trial e4)  55      7 buffers        202 ps        -22.5 ps
   ====================================  ======  ===============  ============  ===========

The chains that remain drive the SRAMs' write masks, whose inputs are large, over 9 loads along
a macro's pin edge. Those paths have more than 390 ps of slack. The placement stage writes
``reports/buffer_chains.rpt`` with every net reached over three or more buffers in series.

Clock tree
----------

``CLOCK_STAGE=cts_gates``, the default since run full6, builds the clock stage
with ``flow/scripts/cts_gates.tcl``, whose procedures are in ``flow/scripts/clock_build.tcl``.
``CLOCK_STAGE=cts`` builds release 1.1's tree (Clock tree of release 1.1, below), and its
clock stage keeps release 1.1's content hash; the eco stage after it differs from release 1.1's
since commit 0e717cc. The feed buffer under
the pin and the root buffer at the die centre are the same in both.

The gated path of release 1.1's tree is feed and root, two levels over about 100 gates, the
gate, and up to four levels below it (the trim engines' gates drive 1,322 registers each). In
``cts_gates``:

1. Every gate whose registers span more than one cluster (``CLOCK_GATE_COPY_SINKS``, 20
   registers, within ``CLOCK_GATE_COPY_DIAMETER_UM``, 40 um, half perimeter) gets a copy for
   each cluster, with the same clock, enable and test enable, placed at the centre of its
   cluster. The clusters come from halving the registers across the longer side of their box,
   in proportion to the number of clusters. Run full6 took the tree's own leaf settings (24
   registers within 60 um) and missed sign-off's clock slew (Clock slew at the registers,
   below). ``reports/clock_gates.rpt`` names every gate and the fan-out of each copy.
2. The tree builder is given only the root's net (``-clk_nets clock_root``), so it builds the
   H-trees to the gates and to the ungated registers, and no tree below a gate: below each gate
   the clock is one net. The builder can leave a sink unconnected (one gate of 263 in trial
   gate_a, while its report counted 262 sinks), so the stage hangs any such sink on the nearest
   leaf net with sinks of its kind and says so in its log. Each leaf of the tree over the gates
   then takes ``CLOCK_GATE_LEAF_BUFFER`` (BUFx12f): such a leaf drives up to 16 gates over up to
   120 um, and in run full6 their gates' clock pins read 125 to 183 ps at SS once routed, until
   the eco stage upsized 17 of the 18 leaves.
3. Each gate then takes the weakest master of ``CLOCK_GATE_MASTERS`` whose output slew at SS is
   at most ``CLOCK_GATE_SLEW_PS`` (55 ps). In trial clk_a, ICGx5 gave 63 to 80 ps on 24
   registers; on one such gate ICGx6p67DC and ICGx8DC gave 57 and 49 ps.
4. The tree is balanced top-down: a subtree whose earliest register arrives more than
   ``CLOCK_BALANCE_WINDOW_PS`` (30 ps) before the latest register of the clock gets BUFx4 delay
   cells ahead of its top cell, while its own latest register stays no later than the clock's
   latest. A delay shared by a subtree therefore sits as high as it can.
5. The SRAMs are hung on the tree with their offset (SRAM clocks, below), and the tree is
   balanced again.
6. As in release 1.1, the scan chains are reordered by clock leaf, and setup is repaired at SS
   and hold at both corners with the 8 ps margin. ``reports/sram_slack.rpt`` gives each SRAM's
   slack before and after that repair.

The trials that led to these settings are in runs/clock_trials.rst and
runs/full7_sram_gating.rst.

Clock slew at the registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds every register clock pin to 60 ps at TT on the routed, extracted block. In run
full6, 22 pins on three nets missed it (75.9, 66.1 and 63.2 ps), and on each of them the slew
grew along the wire: the drivers' own output pins read 30 to 37 ps at TT. Run full6's
databases give these ratios over its 391 gate and register-leaf nets (worst slew at the net's
loads):

.. table:: Register clock slew in run full6, by parasitics and corner

   ==========================================  ======  =====
   Ratio                                       Median  Worst
   ==========================================  ======  =====
   Global route at SS to placement at SS       1.10    1.61
   Global route at TT to global route at SS    0.72    0.87
   Routed at TT to global route at TT          0.94    1.09
   ==========================================  ======  =====

Placement parasitics, on which the gates are sized, read the worst net (the gate of
``u_variance.accumulators[27]``) at 51.6 ps against 83.3 ps on the global route, and no gate
master brought it under 60 ps at TT on that route (ICGx8DC read 69.6 ps). The fix is therefore a shorter, lighter net, not a stronger driver: the gate copies take
clusters of 20 registers within 40 um instead of the tree's 24 within 60 um. The measure of a
build is the worst register clock slew at TT on its global route, which must stay under 55 ps
(60 ps over the worst ratio of 1.09). Within 40 um alone (trial gate_d), two configuration
gates of 24 registers in boxes of about 18 by 14 um still read 71.9 and 67.9 ps; with 20
registers (trial gate_g) the worst register clock pin read 52.8 ps at TT on the global route,
and 48.7 ps in sign-off once routed as run full7 (runs/full7_sram_gating.rst).

SRAM clocks
~~~~~~~~~~~

Release 1.1 clocks each SRAM from a BUFx8 beside its pins, fed from the net above the nearest
register leaf, so the macro is clocked 22 to 35 ps after the mean of its own registers at SS
(run full5, runs/clock_trials.rst). For each SRAM the clock stage reports, at SS and FF, the
read-path setup slack (from its clock pin), the write-side setup slack and the input hold slack
(to its input pins), and the read-path hold slack. Clocking an SRAM earlier by d moves those
figures by +d, -d, +d and -d at SS, and by about 0.6 d at FF, where every delay is about 0.6
times its SS value (run full5: 256 against 434 ps at the SRAM clock pins).

The offset of an SRAM against its registers follows from the three figures of run full5:

- Octave and trim SRAMs: read setup 7 to 22 ps, write setup 347 to 483 ps, input hold at FF
  -50.8 ps before repair (the class's worst, run full4) and 7 to 12 ps after 2,025 hold
  buffers, read hold at FF 157 ps or more. The read side binds and the write side has over
  340 ps, so the clock moves earlier. Input hold at FF needs about 59 ps more (50.8 ps and the
  8 ps margin), or about 100 ps at SS, which is an offset of about 75 ps from run full5's -25
  ps. The read hold bounds the move at about 150 ps at FF (250 ps at SS), and the write side at
  about 340 ps. The stage takes 60 ps (``SRAM_CLOCK_OFFSETS``): in the trials, 60 ps already
  took the clock stage's hold buffers from 2,025 to 266, and the taps of trial clk_c that
  reached 86 to 134 ps loaded the top of the tree.
- Motion store SRAMs: read setup 380 to 390 ps, write setup 17 ps at SS after hold buffers,
  and -77.9 ps before repair at a 45 ps offset (trial clk_a, read address). The write side
  binds, so the offset stays at 20 ps.

Each SRAM port is clocked through its own ICG in the RTL (``u_read_gate`` and ``u_write_gate``
in the wrapper), enabled by the port's enable, because the macro's Liberty charges its clock
power on every edge of ``rclk`` and ``wclk`` whatever the enables (runs/full7_sram_gating.rst).
The clock stage takes these gates, not the macro pins, off the clock before the tree is built,
places each beside its pin, sizes it like the other gates, and feeds both from a tap cell (a
BUFx8, or for an SRAM on a gated clock a copy of its gate) at the pin of a free-clock net nearest
to the SRAM. The offset is measured at the macro pins, so it holds the gates' delay.
``reports/sram_slack.rpt`` adds the setup slack of each gate's enable at SS and FF; in trial
gate_a it was 152 ps or more at SS after repair, so no enable needed an earlier decision in the
RTL.
A tap on a net that many registers hang from slows them against the rest: in trial
clk_d four taps on the register tree's first net raised its buffer's slew from 31 to 44 ps and
made one half of the tree 7 ps later. So the taps take the root's own net, whose load slows every
register alike, at any distance, or a net above at most an eighth of the registers
(``SRAM_TAP_MAX_SHARE``) within ``SRAM_CLOCK_REACH_UM`` (60 um). The net is the latest one whose
arrival brings the SRAM's pins to the mean of its registers less the offset: the stage measures
the delay from the tap to the pins on the latest net, predicts the others with 0.25 ps for each
um of tap wire, tries them in order and keeps the first within 10 ps of the target; BUFx4 cells
ahead of the tap make up an early result. ``reports/sram_clocks.rpt`` lists each SRAM's target,
its clock, its net and its delay cells. In trial clk_h1 every SRAM took the root's net, with one
to four delay cells.

Targets
~~~~~~~

.. table:: Targets of the tree at SS, held by ``make clock-report``

   ======================  ===========  ================================================
   Figure                  Target       Reason
   ======================  ===========  ================================================
   Insertion delay (mean)  360 ps       derate pessimism on paths across the die
   Skew                    60 ps        port window and hold repair
   Port registers          47.15 ps     sign-off's port window, at every corner
   ======================  ===========  ================================================

The gated path is now feed and root (about 100 ps), the H-tree over the gates (three levels to
17 leaf buffers; the gates' clock pins at 243 to 275 ps in trial clk_a), the gate (37 to 58 ps)
and one net; the ungated registers have four to five levels and a leaf below the root. Trial
clk_h1 read 320.5 ps of mean insertion at the clock stage and 332.4 ps at global route. The
target of 360 ps leaves about 25 ps for the extracted wires, and keeps the 5% derates on the part of the tree that a path
across the die does not share within 36 ps, against 42 ps at release 1.1's 420 ps. The skew
target stays 60 ps, for the same two reasons as before (below): it keeps every register within
the port window when the mean sits near the middle of the spread, and it bounds the hold repair
on register paths. Trial clk_h1 read 43.6 ps at the clock stage and 49.8 ps at global route,
with every port register within 23.4 ps of the mean.

Clock tree of release 1.1
-------------------------

``CLOCK_STAGE=cts`` builds the tree of release 1.1 (runs full4 and full5), described here.

``core_clk`` enters at the east end of the north edge. ``flow/scripts/cts.tcl`` puts a BUFx12
under the pin, which drives a route on M6 and M7 to a BUFx8 root buffer at the die centre. The
port's own driver then sees one small input. In run full2 the port drove that 20 fF route into a
BUFx24 root directly, which took 68 ps and gave the root a 134 ps slew. The feed has no
wide-wire rule. Between two cell pins, a rule of double width and spacing made the global router
count 200 tracks for the feed in every cell along its route, and clearing that overflow took 48
extra iterations in trial v2. The tree below the root is built by OpenROAD from BUFx4, BUFx8 and BUFx12 in LVT,
the flops' own Vt, and its trunk nets are routed and estimated on M6 and M7.

The tree builder clusters the register clock pins into leaves and the clock gates into groups,
and builds an H-tree over each. In run full2, of the 8,816 registers, 3,040 were ungated and
5,776 sat behind about 100 clock gates, two of which (the trim engines') gated 1,322 registers
each. The gated path is the longer one: root, the tree over the gates, the gate, and a tree below
it. The builder balances the ungated registers against it with delay buffers. With its own clustering
(10 registers within 50 um) the ungated tree had five H-tree levels and took 38 delay buffers,
six of them in series (174 ps) ahead of every ungated register in run full2. Leaves of up to
24 registers within 60 um and gate groups of up to 16 within 120 um take a level off both
trees, and 24 delay buffers then balance them (trial v2). Larger leaves (32 registers within
80 um, trial v3) made setup worse by about 32 ps before repair and were not taken.

The SRAM clock pins are taken off the clock before the tree is built, because the tree builder
would otherwise give the macros a tree of their own that arrives long before the registers. Each
SRAM then gets a BUFx8 beside its pins, driven from the net above the register leaf nearest to
it, so the macro is clocked about one buffer after the registers around it. The SRAMs' read
paths into the registers were the block's tightest in run full2 (under 20 ps of slack at SS), and
that late clock is part of their budget.

The tree builder leaves large gated branches early. Every branch of 500 or more registers behind
a clock gate is delayed toward the mean arrival by BUFx4 cells ahead of its gate, each measured
as it goes in. That keeps the port registers inside sign-off's port-skew window of 5% of the
period (47.15 ps).

.. table:: Targets of the tree at SS, held by ``make clock-report``

   ======================  ===========  ================================================
   Figure                  Target       Reason
   ======================  ===========  ================================================
   Insertion delay (mean)  420 ps       derate pessimism on paths across the die
   Skew                    60 ps        port window and hold repair
   Port registers          47.15 ps     sign-off's port window, at every corner
   ======================  ===========  ================================================

The 5% early and late derates apply to the clock paths as well. Only the part of the tree that
launch and capture do not share counts, but for a path across the die that is nearly all of
it, so every 100 ps of insertion takes up to 10 ps from the 943 ps period. At 420 ps that is
42 ps, about as much again as the setup uncertainty, and the gated path needs about that much
(feed and root 70 ps, two levels over the gates 70 ps, the gate 45 ps, four levels below the
largest gate 160 ps, and wire). The skew target keeps every register within 47 ps of the mean
when the mean sits within 17 ps of the middle of the spread, and it bounds the hold repair on
register paths, which needed 92 endpoints mended at the fast corner with 69 ps of skew and 27
with 59 ps. ``make clock-report`` prints the insertion delay, the skew and each port register's
distance from the mean at both corners, and fails when a target is missed.

In run full4 the tree met the insertion delay (404.1 ps) and the port window (31.3 ps at SS), but
not the skew, which was 67.6 ps at SS before the eco stage's clock-leaf repair and 71.4 ps after
it, because the two upsized leaves arrive about 9 ps before the rest. ``make clock-report``
therefore fails on run full4, and signoff/pending lists the miss. Sign-off's own ``clocks`` check,
which holds the port window and the register clock slew, passes.

After the tree is built, the scan chains are reordered by clock leaf (``flow/scripts/
scan_reorder.tcl``). The flops of each chain keep their chain and its two ends, and in between
they are grouped by the leaf net that clocks them. The leaves go in bins of 10 ps of fast-corner
arrival, latest bin first, and by a nearest-neighbour walk inside a bin. A shift path inside a
leaf sees almost no skew, and one between bins is launched later than it is captured, so hold
needs almost no buffers on shift paths. Stitched by location alone in run full2, 1,018 shift
paths were under the hold margin at the fast corner before repair. The reorder adds about 8 mm
of wire to the chains (27 mm in all), so repair_design runs once more before setup repair.

Setup is then repaired at the slow corner and hold at both, with a hold margin of 8 ps. The
stage writes ``reports/hold_classes.rpt``, which counts the hold endpoints under the margin by
class, before the reorder, before repair and after it.

.. table:: Hold endpoints under the 8 ps margin at FF before repair, on placement e4 (worst slack)

   ===========================  ==============  ===================  ===================
   Class                        Stock leaves    Stock leaves,        Leaves of 24,
                                                reordered (c3)       reordered (v2)
   ===========================  ==============  ===================  ===================
   Scan shift (Q to SI)         994 (-42.7 ps)  59 (-41.4 ps)        61 (-42.1 ps)
   Input port                   11 (-15.5 ps)   11 (-15.5 ps)        10 (-14.2 ps)
   SRAM input                   623 (-71.6 ps)  622 (-71.6 ps)       550 (-50.2 ps)
   Register to register         97 (-26.8 ps)   92 (-26.8 ps)        27 (-8.4 ps)
   Hold repair cells            not run         2,607                1,971
   ===========================  ==============  ===================  ===================

The SRAM inputs are what hold repair is left with. The macros' Liberty asks for about 50 ps of
hold at their inputs, and their clock arrives after the registers that feed them. Clocking them
earlier would move the same time out of the read paths, which have none to spare. Run full2 put
5,926 hold buffers in at this stage, and run full4 put in 2,025.

Routing
-------

Global routing holds back 25% of every signal layer and then times the design on its estimate.
Repair runs there with a slew margin of 10% below the 320 ps limit, then setup and hold repair,
and the changed nets are routed again incrementally. Detailed routing uses M2 to M7, and the
stage stops on any violation or unrouted net. The kit's technology file has no antenna rules, so
the antenna check finds nothing and no diodes are added.

The eco stage (``flow/scripts/eco.tcl``) extracts the routed design and reads the parasitics into
each corner on its own, then reads the constraints again, because the port delays follow the
extracted clock arrivals. It repairs what the extracted wires show. A clock leaf whose sinks see
an edge slower than 65 ps at SS gets a BUFx12f driver first, because sign-off holds register
clock pins to 60 ps at TT and these wire-bound edges read about 1.2 times slower at SS. In run
full4 one leaf reached 64.3 ps at TT, since it gathered the engine source clones with
configuration registers 66 um away, and the repair took that leaf and one other. Slew repair
builds its buffer trees on Steiner estimates. Setup repair only sizes, swaps pins and clones, and
it is timed on the global route's estimate, which reads slower than the routed wires. It works to a
setup margin of 10 ps on top of that, because the whole block is routed again afterwards and new
routes move each path's slack by a few picoseconds either way. Hold repair inserts delay buffers
with the 8 ps margin. Every unchanged cell is locked while the new and resized cells are
legalized. The changed nets are routed globally, and then every signal wire is removed and the
whole block is routed again from its global route. The incremental global route may end with
overflow, since the detailed route that follows stops the stage on any violation: in run full6
it stopped on congestion (GRT-0116) after 166 hold buffers at the motion store's inputs and 18
upsized macro-tree leaves, and the detailed route then finished with none. The clock-leaf repair
upsizes any leaf whose name marks it as a tree leaf, so in ``cts_gates`` it also takes the
leaves that drive clock gates; it does not touch the gates themselves. If repair changed nothing, the routed
database passes through unchanged. Routing only the changed nets kept every other wire, and the
router can neither move a kept wire nor reach a pin behind one. In run full3 it stopped twice
on DRT-1231 at kept nets beside a change, and then three times on the same 103 violations
against kept wires in the crowded north-west corner.

Threshold-voltage swap
----------------------

The plan balances the pipeline stages within 120 ps of the worst stage at SS, and lets the
choice of threshold voltage balance what the stage split leaves. The ingress stage (s1) is the
short one: its paths start with the 380 ps input delay of the port budget and then carry about
350 ps of logic to the ``u_ingress.beat_*`` registers, and in run full4 it ended 147.9 ps before
the worst stage. The vt swap stage (``flow/scripts/vt_swap.tcl``) reads the eco stage's database
and parasitics and puts every logic cell in the fan-in of those registers' data pins on its RVT
twin. Clock-tree cells, registers and clock gates are left alone. A twin has the same size, pins and
obstructions on the routing and cut layers (the stage compares them and stops on a difference),
so no cell moves and no wire changes; only the threshold-voltage layers and the delays change.
Any swapped cell on a path that then ends below 10 ps of setup slack at SS is put back, round by
round, and the stage stops if the swap adds a slew or capacitance violation. The kit's RVT FF
Liberty of the SIMPLE group gives the XOR, XNOR and half-adder cells arcs that its SS file lacks,
so a session with both corners loaded would time those cells wrongly at FF; those cells keep
their own threshold voltage. Every stage and report after the swap reads the LVT, SLVT and RVT
libraries (``FINAL_VT``), and the final fill adds RVT fillers, because the filler placement
fills each gap with a filler of its neighbours' threshold-voltage layer.

In run full5 the stage swapped 203 cells (47 BUFx4 among them, most of the rest AO21, NOR2 and
INV) and put none back. The ingress stage moved from 147.9 to 40.9 ps below the worst stage,
setup at SS from +2.1 to +2.0 ps, and hold did not change (runs/full5_vt_swap.rst).

The final stage then fills the rows, writes the netlist, extracts again, reads the constraints
again and reports setup and hold at each corner.

Checks
------

``make reports`` prints the placed worst slack at the slow corner with the flow SDC and runs
the report scripts. The placed database comes before the vt swap stage, so its stage-balance
report shows the ingress stage on its LVT and SLVT cells.

.. table:: Report scripts

   ===============================  ================================================
   Script                           Holds
   ===============================  ================================================
   ``scripts/utilization.py``       cell and macro area over the core
   ``scripts/slvt_share.py``        SLVT at most 32% of the logic cells
   ``scripts/register_fanout.py``   at most 24 loads on each watched register
   ``scripts/stage_balance.py``     every pipeline stage within 120 ps of the worst
   ``scripts/floorplan_check.py``   outline, macros, keep-outs, pins, chains, layers
   ===============================  ================================================

``make final-reports`` runs the same scripts on the final database, and ``make signoff`` runs it
after the sign-off command. In run full4 the stage-balance script failed there and in
``make views``: the ingress stage (s1) ended 147.9 ps before the worst stage at SS, against
120 ps, because its worst path is 380 ps of input delay and then about 350 ps of logic to
``u_ingress.beat_plane[1]``, shorter than the other stages. Run full5 added the vt swap stage
(see `Threshold-voltage swap`_), and every script passes there, the stage-balance report with
the ingress stage 40.9 ps below the worst (runs/full5_vt_swap.rst).

``make flow-ci`` reads each SDC on the stitched design and fails on an unconstrained endpoint,
a name that matches nothing, a macro that is not fixed inside the core or overlaps another, and
a supply pin off its net. It then runs the floorplan check and the sign-off tool's early run
(``signoff run signoff/pyramid_scaler.toml --early``) on the same database. ``make test-floorplan-check`` runs the floorplan check on the small
bad design in ``tests/cases/floorplan_bad``, which must fail.

Note that OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so in shift
mode the gated registers have no clock in the flow's own timing. Shift timing is judged at
sign-off only.
