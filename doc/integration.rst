Pyramid scaler integration
==========================

The pyramid scaler is delivered as one flat hard macro, 200.88 x 102.624 um, with every signal
pin on M5 along the north edge and its supply on the M9 straps of its own grid. Signals inside
the block use M1 to M7, so a top-level route may pass over it only on layers above M9. The block
has one clock, ``core_clk``, at 943 ps, and a synchronous active-low reset, ``core_rst_n``. Ports,
stream formats and registers are given in the interface specification.

The abstract and timing views committed in ``views/`` are those of run full7, release 1.2
(runs/full7_sram_gating.rst), whose build folder was ``build/pyramid_scaler``. Run full7 is the
whole flow from a clean checkout, with each SRAM port clocked through its own gate, the clock
gates at their registers and the SRAMs clocked ahead of their registers. Release 1.1's views are
those committed at its commit, 976da4f. Every figure below names the run that it comes from.

Pins
----

The 315 signal pins are on M5 at the north edge of the die, each 0.024 um wide and 0.192 um
deep (y = 102.432 to 102.624 um), centred on the M5 tracks. From west to east they are grouped
by interface in the order of the interface specification's port table, and inside each bus
bit 0 comes first. The groups sit above the SRAM pairs that serve them, and the last stretch
holds the statistics, clock, reset and scan pins.

.. table:: Pin groups, west to east (pin centres in the committed abstract)

   ==========================  =====  ===================  ===========
   Pins                        Count  x (um)               Pitch (um)
   ==========================  =====  ===================  ===========
   ``in_*``                    48     2.508 to 34.572      0.672 to 0.72
   ``ref_*``                   72     35.148 to 67.452     0.432 to 0.48
   ``pyr_*``                   52     67.980 to 100.140    0.624 to 0.672
   ``ren0_*``                  28     101.004 to 132.636   1.152 to 1.2
   ``ren1_*``                  28     133.788 to 165.372   1.152 to 1.2
   ``stat_*``                  68     166.140 to 191.388   0.336 to 0.384
   ``core_clk``                1      191.772
   ``core_rst_n``              1      192.108
   ``scan_en``, ``scan_in``,   17     192.492 to 198.540   0.336 to 0.384
   ``scan_out``
   ==========================  =====  ===================  ===========

Some pins carry no function in the block. In release 1.2 ``ref_tlast`` is not read, although the
interface specification asks the switch to drive it; from release 1.3 on (ECO 1) a port register
samples it, and a beat whose ``ref_tlast`` disagrees with the block's length sets ``STATUS`` bit 1
(see the interface specification, section STATUS bits). ``stat_tdata[55]`` to ``[63]`` are 0 in every
record. ``scan_out[i]`` is driven by the last register of scan chain i, so it toggles with that
register in functional mode.

Supply
------

VDD and VSS are the vertical M9 straps of the block's grid, 1.6 um wide on a 5.4 um pitch for
each rail, with the two rails 2.7 um apart. They run from y = 2.151 to 100.449 um.

.. table:: M9 supply straps in the committed abstract

   ======  ======  ======================  =======  =======
   Rail    Straps  First centre x (um)     Pitch    Width
   ======  ======  ======================  =======  =======
   VDD     36      6.86                    5.4 um   1.6 um
   VSS     37      4.16                    5.4 um   1.6 um
   ======  ======  ======================  =======  =======

The static drop is signed off with 16 um bump pads landed on these straps, eight a rail, as the
specification's Power section gives them. The pads stand in two rows, 25 um apart along a row
and alternating between the rails. Their centres are set in ``flow/config.mk`` (``FEED_PADS_VDD``,
``FEED_PADS_VSS`` and ``FEED_PAD_UM``).

.. table:: Bump pad centres (x in um, from the die's lower left corner)

   ======  ===============================  ===============================
   Rail    Row at y = 25 um                 Row at y = 75 um
   ======  ===============================  ===============================
   VDD     12.5, 62.5, 112.5, 162.5         37.5, 87.5, 137.5, 187.5
   VSS     37.5, 87.5, 137.5, 187.5         12.5, 62.5, 112.5, 162.5
   ======  ===============================  ===============================

A pad feeds every strap of its rail that lies wholly under it. ``make feed-points`` turns the pads
into points 2 um apart along those straps and writes them into ``[power]`` of
``signoff/pyramid_scaler.toml``, where sign-off's ``ir`` check reads them. If your bump map
differs, change the pad settings, run ``make feed-points`` and then
``signoff run signoff/pyramid_scaler.toml --only ir``, because the drop below holds only for
these pads.

.. table:: Static drop and power of run full7 (estimates on the abstract SRAMs)

   =======================  ===========================  ==================
   Figure                   Run full7                    Limit
   =======================  ===========================  ==================
   Static drop, worst rail  1.33% (9.3 mV)               3% of 0.7 V
   Power on the workload    60.1 mW at TT                recorded
   =======================  ===========================  ==================

The ten SRAMs stand in a strip along the south edge and draw about two thirds of the power,
2 mW a macro of it added by sign-off, so the worst drop is at a macro between two pads of the
south row. Keep those pads.

Clock
-----

``core_clk`` enters at x = 191.772 um on the north edge. A BUFx12 sits under the pin at the top
of the core, so the pin drives one small input. The BUFx12 drives the feed net on M6 and M7 to a
BUFx8 root buffer at the die centre, and the feed has no wide-wire rule. Below the root, OpenROAD
builds two H-trees from BUFx4, BUFx8 and BUFx12 in LVT: one to the ungated registers, with
leaves of up to 24 registers within 60 um, and one to the clock gates, grouped by up to 16
within 120 um, whose leaves are BUFx12f. Each clock gate sits at its registers: a gate whose
registers span more than one cluster of 20 within 40 um has a copy for each cluster, and each
gate drives its 20 registers or fewer on one net, sized for 55 ps of slew at SS (doc/flow.rst,
Clock tree).

Each SRAM port is clocked by its own clock gate beside its clock pin, enabled by the port's
read or write enable, so that the macro sees a clock edge only on the cycles that use the port.
Both gates of an SRAM are fed from a tap on the root's net, with delay cells, so that the octave
and trim SRAMs are clocked about 60 ps and the motion store SRAMs about 20 ps ahead of the
registers that they talk to (doc/flow.rst, SRAM clocks).

The port budgets count from the mean clock arrival at the block's registers (see `Port timing`_),
so you balance the top-level clock against that arrival. ``make clock-report`` prints the mean
insertion delay, the skew and each port register's distance from the mean at SS and FF, and fails
when the tree misses a target. The minimum and maximum insertion delay from the pin are also arcs
of the timing views (see `Timing views`_).

.. table:: Clock tree targets and the tree of run full7

   ==================================  ============  =================  =================
   Figure                              Target (SS)   Run full7, SS      Run full7, FF
   ==================================  ============  =================  =================
   Mean insertion delay                360 ps        303.1 ps           184.0 ps
   Skew                                60 ps         53.5 ps            45.5 ps
   Port registers from the mean        47.15 ps      26.6 ps            20.8 ps
   ==================================  ============  =================  =================

The mean insertion delay is about 101 ps shorter than release 1.1's (404.1 ps at SS in run
full5), so a top level that was balanced against release 1.1 must be balanced again. The timing
views give ``core_clk`` the BUFx12's input capacitance (1.42 fF at SS).

Reset
-----

``core_rst_n`` is synchronous in both directions. It reaches only register inputs, through the
BUFx4 at its pin, and it is timed with the input budget like any other input. Drive it from a
register of the top level in the ``core_clk`` domain. The shortest low time and the behaviour of
the ports around reset are given in the interface specification (section Reset).

Port timing
-----------

Every port is timed against the mean clock arrival at the block's registers, the SRAMs aside.
The constraints take as reference the clock pin of the one register that lies nearest that mean
at every corner (``-reference_pin``). An input delay of 380 ps means that the input arrives at
most 380 ps after the clock reaches that register, which leaves the block 563 ps of the period
less the setup uncertainty. An output delay of 420 ps leaves your logic 420 ps before the next
edge at that arrival. The minimum of 0 ps means that an input must be held until that arrival,
and that no output changes before it. Every register on a port path lies within 47.15 ps (5% of
the period) of the mean at every corner, which sign-off's ``clocks`` check holds.

.. table:: Port budgets (ps, after the mean clock arrival)

   =======  ==========  ==============  ==============  ===============  ===============
   Mode     Period      Input minimum   Input maximum   Output minimum   Output maximum
   =======  ==========  ==============  ==============  ===============  ===============
   func     943 ps      0               380             0                420
   shift    5 ns        0               380             0                420
   =======  ==========  ==============  ==============  ===============  ===============

The constraints drive every input with a BUFx2 and load every output with 4 fF. Every input
except ``core_clk`` and ``scan_en`` has a BUFx4 at its pin inside the block, and ``scan_en``
drives a tree of BUFx6f buffers. Every output is driven by a register with no logic between
them. A ``scan_out`` pin whose chain-end register also drives logic has a BUFx4 of its own.

Scan
----

Scan is full. After the floorplan every flip-flop is replaced by the SDFH of the same drive and
Vt, which has only an inverted output, and after global placement the flops are stitched into
eight chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` is the shift enable of every
scan flop and the test enable of every clock gate, so every gated register shifts.

The chains are cut as eight vertical slices of equal flop count, chain 0 in the west, and each
is stitched as a snake of 5.4 um bands. After the clock tree is built, the flops inside each
chain are reordered by the clock leaf that drives them, which cuts the hold repair on shift
paths. The reorder keeps each chain's flops, its first and last flop and its length, so the scan
ports keep their nets. The chains differ in length by at most one flop. In run full4 each held
1,103 flops. Scan stitching writes the chains of the current layout with their lengths and end
flops into ``reports/scan_chains.txt`` of the build folder.

Every flop inverts, so a pattern comes back at ``scan_out[i]`` after exactly the chain's length
in cycles, inverted when that length is odd. ``make scan-flush`` shifts patterns through every
chain of the final netlist at 5 ns and checks this, and ``make test-scan-flush`` shows that it
fails on a cut chain.

.. table:: Scan modes

   ========  ============  ==============  ====================================================
   Mode      ``scan_en``   Clock period    Constraints
   ========  ============  ==============  ====================================================
   func      0             943 ps          ``func.sdc``, ``pyramid_scaler_func.sdc`` in the views
   shift     1             5 ns            ``shift.sdc``, ``pyramid_scaler_shift.sdc`` in the views
   ========  ============  ==============  ====================================================

A capture cycle is a functional cycle, timed in ``func`` at 943 ps. Each mode holds ``scan_en`` at a
constant, so a change of ``scan_en`` is not timed in either mode. Switch it only while
``core_clk`` is stopped. In run full4 shift met setup by 4.06 ns at SS, and the two modes
together met hold by 7.2 ps.

Hand-off views
--------------

The views are written from the final stage of a build folder (``6_final.odb``, ``6_final.v``,
``6_final.spef`` and ``6_final.gds``) into ``build/RUN/views`` (``build/pyramid_scaler/views`` by
default) and checked by one command, which first runs every stage of the flow that is missing
or whose inputs have changed:

.. code-block:: sh

   make views

The views are rewritten when the content of one of their inputs changes. These are the final
stage's files, ``func.sdc``, ``shift.sdc``, ``flow.sdc``, ``flow/scripts/views.tcl`` and the
settings ``FINAL_VT`` (the threshold voltages in the final database) and ``VIEW_RUN``. The two
register reports are written again on every run. Each OpenROAD session runs on ``THREADS``
threads (4 unless you set it).

.. table:: Hand-off views

   ======================================  ================================================  ===========================
   File                                    Contents                                          Written by
   ======================================  ================================================  ===========================
   ``pyramid_scaler.gds``                  layout                                            copy of ``6_final.gds``
   ``pyramid_scaler.lef``                  abstract with pins, supply straps, obstructions   ``write_abstract_lef``
   ``pyramid_scaler.v``                    gate-level netlist without fill and tap cells     copy of ``6_final.v``
   ``pyramid_scaler.spef``                 routed parasitics, for every corner               copy of ``6_final.spef``
   ``pyramid_scaler_func.sdc``             functional-mode constraints as signed off         ``write_sdc``
   ``pyramid_scaler_shift.sdc``            shift-mode constraints as signed off              ``write_sdc``
   ``pyramid_scaler_ss.lib``               timing view at SS                                 ``write_timing_model``
   ``pyramid_scaler_tt.lib``               timing view at TT                                 ``write_timing_model``
   ``pyramid_scaler_ff.lib``               timing view at FF                                 ``write_timing_model``
   ``pyramid_scaler_register_fanout.rpt``  loads of every watched control register           ``scripts/register_fanout.py``
   ``pyramid_scaler_stage_balance.rpt``    worst arrival of each pipeline stage              ``scripts/stage_balance.py``
   ======================================  ================================================  ===========================

The kit has one set of extraction rules, so the one SPEF serves every corner.

Abstract
~~~~~~~~

The abstract is the size of the die, with every signal pin on M5 at the north edge. VDD and VSS
are the M9 straps of the core grid, where you land the bump pads (see `Supply`_). The abstract is
written with ``-bloat_occupied_layers``, so each layer from M1 to M9 carries one obstruction over
the area that the block uses, and no top-level wire on those layers may cross the block.

Timing views
~~~~~~~~~~~~

Each timing view is written by ``write_timing_model`` in an OpenROAD session of its own, with
only that corner's Liberty loaded: the LVT, SLVT and RVT cell libraries at SS, TT or FF, and the
one typical view of each SRAM. The session reads the final database, the routed SPEF and
``flow/constraints/func.sdc`` with the clock tree built and the clock propagated. Note that the
corners must not share a session. With several corners loaded, the FF view is given the SS
clock-to-output delays, which hides hold violations at the top level.

The views are timed with ``func.sdc`` less its ``set_driving_cell``. The session turns that one
command into a no-op while the constraints are read, so everything else in them applies. The
BUFx2 that ``func.sdc`` puts on ``core_clk`` would otherwise be counted into every arc, where your
own clock driver belongs. In run full2 it drove the whole clock input net and added about 64 ps
to every arc at SS. ``write_timing_model`` also sets the port delays, port loads and derates of
the constraints aside, so the views are nominal and your own derates apply at the top level.

Every arc is taken from the ``core_clk`` port, so it contains the block's clock insertion delay.
Times are in ps and capacitances in fF.

.. table:: Arcs in the timing views

   ==================================  =====================================================
   Pin                                 Arcs
   ==================================  =====================================================
   ``core_clk``                        minimum and maximum clock tree path (insertion
                                       delay), scalar
   inputs                              setup and hold against the rising edge of
                                       ``core_clk``, scalar
   outputs                             delay and transition from the rising edge of
                                       ``core_clk``, tables over a load of 0.72 to 46.08 fF
   ``scan_en``                         none, because ``func.sdc`` holds it low
   ``ref_tlast``                       release 1.2: none, because the block does not read it;
                                       release 1.3: setup and hold against the rising edge of
                                       ``core_clk``, scalar, like the other inputs
   ``stat_tdata[55]`` to ``[63]``      none, because they are tied low
   VDD, VSS                            none
   ==================================  =====================================================

VDD and VSS appear in the views as plain pins, because ``write_timing_model`` writes no
``pg_pin`` groups.

The figures below are from the views of run full7, at the smallest load in the tables and the
larger of rise and fall. ``make views`` writes the same figures for the layout in hand to
``reports/views/figures.rpt`` of the build folder, for the slowest clock-to-output arc at SS, the
fastest at FF and the largest setup arc.

.. table:: Timing views of run full7 (ps)

   ======  =============  =============  ====================  ===================  ===============
   Corner  Insertion min  Insertion max  ``scan_out[4]``       ``ren0_tuser[0]``    ``in_tuser[0]``
                                         clock-to-output       clock-to-output      setup
   ======  =============  =============  ====================  ===================  ===============
   SS      204.4          348.5          530.8                 392.8                159.6
   TT      151.6          266.9          389.7                 282.9                92.8
   FF      121.3          221.9          313.3                 221.4                59.3
   ======  =============  =============  ====================  ===================  ===============

The ports keep their budgets, which count from the mean clock arrival inside the block; the arcs
count from the pin.

Constraints
~~~~~~~~~~~

``pyramid_scaler_func.sdc`` is ``func.sdc`` as the block was signed off, written by ``write_sdc``
from a session with the SS, TT and FF Liberty and the routed SPEF loaded. It holds what
``func.sdc`` sets as plain commands: the 943 ps clock, propagated, with 30 ps of setup and 8 ps of
hold uncertainty, the 5% derates and 10% on the SRAMs, ``scan_en`` held at 0, the BUFx2 driver
and 4 fF load on the ports, and the port delays. ``pyramid_scaler_shift.sdc`` is written the same
way from ``shift.sdc``, with the clock at 5 ns and ``scan_en`` held at 1. The port delays count
from the clock pin of one register (see `Port timing`_), so each file is valid only with this
netlist. Neither file has a ``set_units`` line, so you must read them with libraries in ps and
fF, as the ASAP7 libraries are.

Checks
~~~~~~

``make views`` fails if any check below fails. The written views are read back in sessions of
their own.

.. table:: Checks on the views

   ====================  ==========================================================================
   Views                 Fails when
   ====================  ==========================================================================
   SPEF and SDC reads    a name in the SPEF or in either SDC matches nothing in the design (OpenSTA
                         only warns about these, so the logs are searched for the warnings)
   abstract              it does not read with the ASAP7 technology LEF, is not a block, has no
                         VDD power pin or VSS ground pin, has a supply pin off M9 or a pin
                         without a shape, or lacks an obstruction on a layer from M1 to M9
   timing views          a view does not read, its pins differ from the abstract's, or a
                         clock-to-output delay or the maximum insertion delay is not largest at
                         SS and smallest at FF
   netlist, SPEF, SDC    the netlist has no module ``pyramid_scaler``, the SPEF is of another
                         design, or the three do not read together on the ASAP7 cells
   register reports      a report gives no verdict, or a watched register drives more than 24
                         loads, or a pipeline stage lies more than 120 ps from the worst
   ====================  ==========================================================================

A register report that misses its limit is kept in the views folder, so that you can see what
missed. In run full7 both reports pass: no watched register drives more than 24 loads, and
every pipeline stage ends within 120 ps of the worst, the ingress stage 101.8 ps below it with
224 cells of its fan-in on RVT (in run full5 it was 40.9 ps below, and in run full4, without the
RVT cells, 147.9 ps below, when ``make views`` failed on it).

The slack that the netlist, SPEF and functional SDC give together at SS is written to
``reports/views/netlist.rpt`` of the build folder.

Committed abstracts
-------------------

The abstract and the three timing views are also committed in the repository, so that you can
place and time the block without running the flow.

.. table:: Committed abstracts

   ===================================  ==================================================
   File                                 Contents
   ===================================  ==================================================
   ``views/pyramid_scaler.lef``         abstract with pins, supply straps, obstructions
   ``views/pyramid_scaler_ss.lib``      timing view at SS
   ``views/pyramid_scaler_tt.lib``      timing view at TT
   ``views/pyramid_scaler_ff.lib``      timing view at FF
   ===================================  ==================================================

The first line of each file names its generator, ``make views`` with ``flow/scripts/views.tcl``,
and the run that it was written from. The build writes this line itself, so a new build of the
same layout gives each committed file back byte for byte. The run on that line is the build
folder's name (``RUN``, ``pyramid_scaler`` by default). Set ``VIEW_RUN`` only when the build
folder holds a copy of another run's final stage.

The files in ``views/`` are those of run full7. To renew them after a change to the layout, run
``make views`` on the new build and copy the four files from ``build/pyramid_scaler/views`` into
``views/``.

The views of ECO 1 (release 1.3) are committed in ``views/eco1/``, with the same four files,
written by ``make eco1-views`` from ``build/eco1`` (run ``eco1``). The abstract's geometry is
release 1.2's: the ECO moves no pin and adds no obstruction, and only the order of the pins in
the file differs, VDD and VSS now coming first. The timing views differ in the arcs through the
changed registers and in ``ref_tlast``, which gains a setup and a hold arc against the rising
edge of ``core_clk`` and a pin capacitance of 2.39 fF at SS, 2.42 fF at TT and 2.47 fF at FF
(about 0.7 fF on the other inputs, whose buffers stand about 2.4 um below their pins: the
ECO placed ``ref_tlast``'s buffer in the nearest free sites, 18.6 um below the pin). In the
views committed at 70cdd33 its setup value at SS is -187.7 ps and its hold value 228.0 ps; the
arcs count from the pin, and the port keeps the input budget of the other reference ports.

Sign-off's ``rebuilt`` check compares each committed file with the one just built in
``build/pyramid_scaler/views``, as the ``[[rebuilt]]`` entries of
``signoff/pyramid_scaler.toml`` list them. For another build folder, pass ``-D run=NAME`` to
``signoff run``. The LEF must be equal word for word, where only whitespace may differ, so its
first line counts as well. The Liberty files are read as Liberty, and every figure must agree
within 1%, or within 0.5 ps for a timing value. Comments and the date are not compared.
``make signoff`` builds the views before it runs the sign-off command, so a change to the layout
that moves the abstract or a figure beyond these bounds fails the check until you commit the new
files.

Abstract SRAMs
--------------

The ten SRAMs are the kit's ``fakeregfile_128x64`` (nine) and ``fakeregfile_64x64`` (one, in
octave 3). The kit gives them a LEF, one typical Liberty view and no layout. Everything in the
table below rests on these models, so every figure that depends on the SRAMs is an estimate.

.. table:: What rests on the abstract SRAMs

   ========================  ====================================================================
   Item                      How it depends on the SRAM models
   ========================  ====================================================================
   Layout                    the block's GDS holds an empty cell for each SRAM
   Timing                    the one typical view serves SS, TT and FF, with a 10% derate either
                             way in the constraints. The SRAM read paths were the tightest in the
                             block in run full2 (under 20 ps of slack at SS), and the SRAM inputs
                             ask for about 50 ps of hold
   Timing views              every arc through an SRAM, as the second line of each Liberty file
                             says
   Power and drop            each SRAM's Liberty energy (1.345 pJ for every clock edge on each of
                             its two clock pins, which are gated by the port enables) plus 2 mW
                             that sign-off adds, against a grid sized for 8 mW a macro
   Simulation                the bench and the gate-level runs use the behavioural models in
                             ``tb/models/``
   ========================  ====================================================================
