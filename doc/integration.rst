Pyramid scaler integration
==========================

The pyramid scaler is delivered as one flat hard macro, 200.88 x 102.624 um, with every signal
pin on M5 along the north edge and its supply on the M9 straps of its own grid. Signals inside
the block use M1 to M7, so a top-level route may pass over it only on layers above M9. The block
has one clock, ``core_clk``, at 943 ps, and a synchronous active-low reset, ``core_rst_n``. The
interface specification gives the ports, stream formats and registers, and this page covers what
you need to place, supply, time and test the block.

Supply
------

VDD and VSS are the M9 straps of the block, 1.6 um wide on a 5.4 um pitch for each rail. Land
16 um bump pads on them as the specification's Power section gives them, eight a rail in two
rows at y = 25 and 75 um, alternating between the rails every 25 um along a row. The static drop
is signed off with the pads feeding every strap of their rail under them. A different bump map
needs a new drop analysis: change ``FEED_PADS_VDD`` and ``FEED_PADS_VSS`` in
``flow/config.mk``, run ``make feed-points`` and run sign-off's ``ir`` check again.

The SRAMs draw most of the power, in a strip along the south edge, so keep the pads of the
south row.

Clock and reset
---------------

``core_clk`` enters at the east end of the north edge and drives one BUFx24 at the die centre,
which feeds the block's clock tree. The SRAMs hang on the register tree. The insertion delay
from the pin to the registers is in the timing views (``core_clk`` minimum and maximum clock
tree path), and you balance the top-level clock to the block against it.

``core_rst_n`` is registered at its pin, so it may come from any register of the top level in
the ``core_clk`` domain. Hold it low for at least four cycles.

Port timing
-----------

Every port is timed against the mean clock arrival at the block's registers, with the budgets
below. The inputs see a BUFx2 driver and the outputs a 4 fF load. Every data and control input
has a BUFx4 at its pin inside the block, and every output is driven by a register.

.. table:: Port budgets in ``func`` mode (ps, after the mean clock arrival)

   ========  ===========  ===========
   Ports     Minimum      Maximum
   ========  ===========  ===========
   inputs    0            380
   outputs   0            420
   ========  ===========  ===========

Scan and modes
--------------

Scan is full, with eight chains from ``scan_in[i]`` to ``scan_out[i]`` and ``scan_en`` as the
shift enable of every scan flop and the test enable of every clock gate. The scan flop has only
an inverted output, so each chain inverts at every stage. In ``func`` mode ``scan_en`` must be
held at 0, and in ``shift`` mode at 1 with the clock at 5 ns. ``stat_tdata[55]`` to ``[63]`` are
always 0, and ``ref_tlast`` is not read.

Hand-off views
--------------

The pyramid scaler is handed to chip integration as one hard macro. Its views are written from
the final stage (``6_final.odb``, ``6_final.v``, ``6_final.spef`` and ``6_final.gds``) into
``build/pyramid_scaler/views`` and checked by one command:

.. code-block:: sh

   make views

The views are rewritten when the content of the final stage's files, of the constraints or of
``flow/scripts/views.tcl`` changes. Each OpenROAD session runs on 4 threads, and the whole
target takes about 8 minutes.

.. table:: Hand-off views

   ===========================  ================================================  ===========================
   File                         Contents                                          Written by
   ===========================  ================================================  ===========================
   ``pyramid_scaler.gds``       layout                                            copy of ``6_final.gds``
   ``pyramid_scaler.lef``       abstract with pins, supply straps, obstructions   ``write_abstract_lef``
   ``pyramid_scaler.v``         gate-level netlist without fill and tap cells     copy of ``6_final.v``
   ``pyramid_scaler.spef``      routed parasitics                                 copy of ``6_final.spef``
   ``pyramid_scaler_func.sdc``  functional-mode constraints as signed off         ``write_sdc``
   ``pyramid_scaler_ss.lib``    timing view at SS                                 ``write_timing_model``
   ``pyramid_scaler_tt.lib``    timing view at TT                                 ``write_timing_model``
   ``pyramid_scaler_ff.lib``    timing view at FF                                 ``write_timing_model``
   ===========================  ================================================  ===========================

Abstract
~~~~~~~~

The abstract is the size of the die, with every signal pin on M5 at the north edge. VDD and VSS
are the M9 straps of the core grid, and you connect the supply to these straps at the feed
points that the specification gives (section Power). The abstract is written with
``-bloat_occupied_layers``, so each layer from M1 to M9 carries one obstruction over the area
that the block uses, and no top-level wire on those layers may cross the block.

Timing views
~~~~~~~~~~~~

Each timing view is written by ``write_timing_model`` in an OpenROAD session of its own, with
only that corner's Liberty loaded: the LVT and SLVT cell libraries at SS, TT or FF, and the one
typical view of each SRAM. The session reads the final database, the routed SPEF and
``flow/constraints/func.sdc`` with the clock tree built and the clock propagated. Note that the
corners must not share a session. With several corners loaded, the FF view is given the SS
clock-to-output delays, which hides hold violations at the top level.

The views are timed with ``func.sdc`` less its ``set_driving_cell``. The session turns that one
command into a no-op while the constraints are read, so everything else in them applies. The
BUFx2 that ``func.sdc`` puts on ``core_clk`` would otherwise be counted into every arc. It drives
the whole clock input net and adds about 64 ps to every arc at SS. ``write_timing_model`` also
sets the port delays, port loads and derates of the constraints aside, so the views are nominal
and your own derates apply at the top level.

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
   ``ref_tlast``                       none, because the block does not read it
   ``stat_tdata[55]`` to ``[63]``      none, because they are tied low
   VDD, VSS                            none
   ==================================  =====================================================

VDD and VSS appear in the views as plain pins, because ``write_timing_model`` writes no
``pg_pin`` groups.

The figures below are from the views of run full2, at the smallest load in the tables and the
larger of rise and fall. ``make views`` writes the same figures for the current layout to
``reports/views/figures.rpt``, for the slowest clock-to-output arc at SS, the fastest at FF and the largest setup arc.

.. table:: Timing views of run full2 (ps)

   ======  =============  =============  ====================  ===================  ==============
   Corner  Insertion min  Insertion max  ``stat_tdata[51]``    ``ren0_tdata[3]``    ``ref_tvalid``
                                         clock-to-output       clock-to-output      setup
   ======  =============  =============  ====================  ===================  ==============
   SS      353.0          472.3          572.6                 456.3                43.3
   TT      256.8          339.5          440.9                 334.8                39.9
   FF      202.3          267.5          364.5                 264.5                39.4
   ======  =============  =============  ====================  ===================  ==============

Constraints
~~~~~~~~~~~

``pyramid_scaler_func.sdc`` is ``func.sdc`` as the block was signed off, written by ``write_sdc``
from a session with the SS, TT and FF Liberty and the routed SPEF loaded. It holds what
``func.sdc`` sets as plain commands: the 943 ps clock, propagated, with its uncertainty, the 5%
derates and 10% on the SRAMs, ``scan_en`` held at 0, the BUFx2 driver and 4 fF load on the ports,
and the port delays. The port delays count from the clock pin of one register
(``-reference_pin``), the one nearest the mean clock arrival at all three corners, so the file
is valid only with this netlist. It has no ``set_units`` line and must be read with libraries in
ps and fF, as the ASAP7 libraries are.

Checks
~~~~~~

``make views`` fails if any check below fails. The written views are read back in sessions of
their own.

.. table:: Checks on the views

   ====================  ==========================================================================
   Views                 Fails when
   ====================  ==========================================================================
   SPEF and SDC reads    a name in the SPEF or the SDC matches nothing in the design (OpenSTA
                         only warns about these, so the logs are searched for the warnings)
   abstract              it does not read with the ASAP7 technology LEF, is not a block, has no
                         VDD power pin or VSS ground pin, has a supply pin off M9 or a pin
                         without a shape, or lacks an obstruction on a layer from M1 to M9
   timing views          a view does not read, its pins differ from the abstract's, or a
                         clock-to-output delay or the maximum insertion delay is not largest at
                         SS and smallest at FF
   netlist, SPEF, SDC    the netlist has no module ``pyramid_scaler``, the SPEF is of another
                         design, or the three do not read together on the ASAP7 cells
   ====================  ==========================================================================

The slack that the netlist, SPEF and SDC give together at SS is written to
``reports/views/netlist.rpt``.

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

To renew the committed files, run ``make views`` on the signed-off run and copy the four files
from ``build/pyramid_scaler/views`` into ``views/``.

Sign-off's ``rebuilt`` check compares each committed file with the one just built in
``build/pyramid_scaler/views``, as the ``[[rebuilt]]`` entries of
``signoff/pyramid_scaler.toml`` list them. For another build folder, pass ``-D run=NAME`` to
``signoff run``. The LEF must be equal word for word, where only whitespace may differ, so its
first line counts as well. The Liberty files are read as Liberty, and every figure must agree
within 1%, or within 0.5 ps for a timing value. Comments and the date are not compared.
``make signoff`` builds the views before it runs the sign-off command, so a change to the layout
that moves the abstract or a figure beyond these bounds fails the check until you commit the new
files.

Note that the timing in the committed views rests on the kit's abstract SRAM models
(``fakeregfile_128x64`` and ``fakeregfile_64x64``), which have one typical Liberty view for
every corner. Every figure that depends on the SRAMs is an estimate, and the second line of each
Liberty file says so.
