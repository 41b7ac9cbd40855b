ECO 1, reference framing error
==============================

ECO 1 adds ``STATUS`` bit 1 (doc/eco1.rst) as a layout stage on release 1.2's final database.
The clean checkout built release 1.2 again from an empty build folder at commit f291cf7, at
eight threads, and its final DEF came out byte for byte equal to run full7's. The ECO's stages
then ran in that checkout at later commits of main, each found current by content.

Cones and placement
-------------------

The patched RTL, synthesized with the frozen settings, gives 55,724 cells (release 1.2: 55,572).
``eco/cones.py`` takes the fan-in cones of the four changed registers from it::

   cones: 4 registers, 82 cone cells, 61 cone inputs

The stage creates them, three scan flops and one input buffer for ``ref_tlast``, and removes the
two cells of ``rb_word_q[1]``'s old cone that then drive nothing::

   eco1: 2 old cone cells removed: _082035_ _082034_
   eco1: u_motion.u_loader.framing_error$_SDFF_PP0_ clocked from clknet_leaf_13_clock_root_regs (25 sinks)
   eco1: 86 cells added, 0 resized, 0 moved, 2 removed, 153 nets to route

The port register takes the leaf of ``expect_first``, and the two new configuration registers the
nearest leaves of the ungated tree. Each new register is stitched in after a chained register on
its own leaf.

Routing
-------

Routing only the touched nets did not close. Each trial started from the same placed state.

.. table:: Routing trials

   =====================  ============================================  ====================================
   Trial                  Nets routed again                             Result
   =====================  ============================================  ====================================
   touched nets           the 153 (157 with the draft netlist) nets     stopped on DRT-1231 at
                          whose pins changed                            ``u_config.e1_origin_y_chroma[6]/SE``
   rounds, named nets     as above, then each round the nets on the     125 violations in rounds 2 and 3,
                          blocked pin's cell and the nets that the      the same markers each time (142 in
                          violations name                               the clean checkout)
   rounds, 2 um window    then every net whose global route comes       125 violations again after 4,258
                          within 2 um of a violation                    nets were freed
   whole block            every signal net, from the incremental        0 violations in one round
                          global route, as release 1.2's eco stage
   held wires             the 153 touched nets alone, in a session      13 violations after 30 iterations,
   (commit 2ff5c96)       from the placed DEF and their guides, every   16 minutes at 4 threads
                          other net special with its wires copied as
                          fixed special wires (``ECO1_ROUTE_HELD=1``)
   =====================  ============================================  ====================================

The held-wire trial ran in main's build folder on the final database of the clean rebuild below.
Of its 13 markers, 8 are shorts on M2 and 5 are one spacing and end-of-line place between
``eco1_ref_tlast`` and the held clock net ``_049203__tree1_2``. An earlier version of this record
took the short between ``_008522_`` and ``_038325_`` for one between two held nets; ``_008522_`` is a
touched net (it feeds two new cone cells), so every marker names a touched net.

The violations were shorts and end-of-line spacing between rerouted nets and kept wires and pins,
for example ``_000797_`` (``ref_tready``'s register output, which gains loads) against pins of
``u_motion.read_data_odd[28]`` on M3. The router's own check on release 1.2's final database, with
nothing changed, already reports 238 markers of its spacing and end-of-line rules that the sign-off deck does
not flag. The whole-block route is now the default (``ECO1_ROUTE_ALL = 1``). It reroutes 27,727
nets against the ECO's own goal of 250, which signoff/pending lists.

Figures
-------

Sign-off of the ECO configuration on the routed ECO (``build/signoff/eco1_all``), against
release 1.2's run full7:

.. table:: Release 1.2 and ECO 1

   ================================  ===============  ===============
   Figure                            full7 (1.2)      ECO 1
   ================================  ===============  ===============
   setup at SS, TT, FF (ps)          +11.0, +170.4,   +4.2, +168.9,
                                     +240.0           +241.7
   hold at SS, TT, FF (ps)           +23.9, +15.2,    +21.2, +14.5,
                                     +6.0             +7.3
   shift setup at SS (ns)            4.07             4.06
   register clock slew at TT (ps)    48.7             52.3
   clock skew, port registers (ps)   53.5, 26.6       56.1, 27.5
   workload power (mW)               60.13            60.14
   static IR drop                    1.33%            1.33%
   placed cells                      56,262           56,346
   cells added, removed, resized,    -                86, 2, 0, 0
   moved
   nets rerouted                     -                27,727
   ================================  ===============  ===============

That run failed ``frozen`` on the two removed cells, which the configuration at the time did not
except, ``goals`` on the rerouted nets, and ``rebuilt`` and ``record``, which had no committed
views or recorded figures yet. Every other check passed, bench figures 4.0, 1,370 and 9 included.

Probe of the new logic
----------------------

Sign-off's mutant draw over the patched RTL put no mutant in the new logic. Eleven one-line
mutants of it were run by hand against ``ref_framing``: the ``STATUS`` decode dropped or widened
to 0x001, ``accept`` replaced by ``ref_tvalid`` or ``ref_tready``, the clear decoded from data
bit 0 or from any command, the clear winning over the set, no reset of ``framing_q``, only one
side of the comparison, and the set masked while the pulse is high. Four passed the first
version of the run. The run now holds a bad first beat while ``ref_tready`` is low across a read,
puts bad beats at c + 1 and c + 2 of one read, and reads three words from ``STATUS``, and all
eleven fail it.

Rebuild of 22 December
----------------------

On a new machine, the clean checkout at commit 62ba319 rebuilt release 1.2 from an empty build
folder (``make gds THREADS=8``, 55 minutes of stages), and ``make signoff THREADS=8
ECO1_SIGNOFF_ARGS=--record`` then gave, for the base configuration, SIGNOFF PASS (30 passed, the
record check against release 1.2's figures 17 of 17) with the scan flush, the reset checks, the
final reports and the clock report passing. ``make bench-figures`` failed there, because it ran
every case folder and so ECO 1's ``ref_framing`` on the frozen RTL; it now runs the design file's
cases (commit ff2b5e9), and passed its 11 runs with 9, 4.0 and 1,370. For the ECO configuration it
gave SIGNOFF FAIL: 28 passed, ``frozen`` among them, ``rebuilt`` failed because the ECO's views were
not yet committed (they are since commit 95f01f2), and ``goals`` open on 27,727 rerouted nets.
Setup at SS +4.2 ps, hold at SS +7.3 ps (sign-off's worst over its corners), power 60.14 mW; the
base's +11.0 ps, +6.0 ps and 60.13 mW. The ECO's scan flush of every chain, its reset checks on the
patched RTL and the final netlist, its final reports and clock report passed. runs/signoff.csv now
holds both configurations' rows from that run.

Held wires, check and repair
----------------------------

The held-wire route was taken further in main's build folder, on the final database of a clean
rebuild of release 1.2 (a clean checkout at 97e513e, ``make gds THREADS=8``), with every
stage at eight threads. Each step below ran on the same placed ECO (86 cells added, 2 removed, 153
nets to route).

.. table:: Held-wire trials

   ============================  ===========================================  ==========================================
   Trial (commit)                Change                                       Result
   ============================  ===========================================  ==========================================
   rounds, 0.5 um window         a second round frees the held nets that      round 2: 0 router violations with 177
                                 the markers name and those with a wire       nets freed (330 routed), but every held
                                 within 0.5 um of one                         net had lost its wire: the router
                                                                              destroys a special net's own wire
   rounds, 0 um window           held wires detached before the route and     166 nets, 0 router violations in round 2;
   (70cdd33)                     attached again after it, checked shape by    sign-off (``build/signoff/eco1_try``):
                                 shape; the flow's global connection rules    frozen, goals, slack, equiv, rtl, gatesim,
                                 given to the DEF session                     bench, power, ir passed, but routing,
                                                                              drc and lvs failed on 5 M2 shorts and
                                                                              45 corner-spacing markers
   rounds with the router's      after each round, ``check_drc`` on the       58, 47 and 44 markers on routed nets or
   check                         whole die with every net regular; markers    new cells after rounds 1 to 3 (153, 228,
                                 on routed nets or new cells free the held    282 nets); stopped as not converging
                                 nets that they name
   repair (5a9069a)              after round 2, ``detailed_route`` with       after one DRT-1231 stop (5 nets on
                                 every net regular and every net's global     ``u_config.e1_origin_y_chroma[6]`` freed),
                                 route as guide, 10 iterations                4 router violations left, 9 markers of
                                                                              the router's check on routed nets (47
                                                                              before); sign-off (``eco1_repair``): 30
                                                                              passed, routing, drc and lvs among them,
                                                                              goals failed on 265 nets rerouted
   patches held                  the held copies get the 101,299 patches      round 1: 13 router violations, 49
                                 of the placed DEF, which the wire path       markers (58 before); round 2 frees 74
                                 iterator leaves out                          held nets, 227 routed; after the repair
                                                                              263 nets differ from release 1.2's DEF,
                                                                              35 of them held nets that the repair
                                                                              gave a patch
   repair alone after round 1    no second round                              the repair stopped at 18 violations, 10
                                                                              of them shorts at the new registers and
                                                                              against held wires
   selective round 2 (ebf6d9c)   round 2 frees only the held nets that the    round 2: 41 held nets freed, 194 routed,
                                 router's markers, shorts and new cells       5 router violations, 41 markers; the
                                 name                                         scratch repair stopped when its script
                                                                              was edited under it; the release
                                                                              checkout's run is below
   ============================  ===========================================  ==========================================

The held-wire router takes no account of corner spacing and some end-of-line rules between the
nets that it routes and the held special wires, and none of a held wire over a new cell: the
first clean route's shorts were a touched net's via landing on a held M2 wire
(``_008522_`` on ``net329``) and held wires across the new registers
``u_config.framing_q`` and ``u_config.fetched_framing_q``. Each new round of held-wire routing
made new markers of the same kinds, so the rounds alone do not converge. With every net regular,
the router sees them; started from the held-wire result it changed only five wires. The router's
check on release 1.2's own final database reports 238 markers; the repair's check reports 247
in all.

The repair trials ran by hand in scratch sessions at six to eight threads; ``eco/eco1_repair.tcl``
is that session as a stage, at the stage's eight threads. The counts of nets that differ come
from the NETS sections of release 1.2's final DEF and the trial's, compared net by net, as
sign-off's ``frozen`` check reads them (265 there, for the ``eco1_repair`` trial). The path
iterator that the stage's own list uses gives no patches, so ``rerouted_nets.txt`` leaves out a
held net whose only change is a patch, and sign-off's figure is the one that counts.

Release checkout
----------------

A clean checkout with an empty build folder, at eight threads, built release 1.2 at 97e513e
(``make gds``) and ran ``make signoff`` at 5a9069a. Its base half gave SIGNOFF PASS (30 passed,
the record check against release 1.2's figures among them), and the scan flush and its expected
failure, ``make bench-figures`` (11 runs, 9, 4.0 and 1,370), the reset checks, the final reports
(worst slack 11.0 ps) and the clock report passed. Its ECO half was stopped at the route, since
that commit's second round freed every held net that a marker named (263 nets in trial). At
ebf6d9c, ``make eco1-signoff`` built the ECO on the same base::

   eco1: 86 cells added, 0 resized, 0 moved, 2 removed, 153 nets to route
   eco1 route: 101299 patches on 40762 nets in the placed DEF
   eco1 route: round 1 routed 153 nets and left 13 violations
   eco1 check: round 1, 293 markers of the router's check, 49 on routed nets or added cells
   eco1 route: round 2, 56854 nets held with 1221846 shapes, 153 changed and 41 freed nets to route
   eco1 route: round 2 routed 194 nets and left 5 violations
   eco1 check: round 2, 285 markers of the router's check, 41 on routed nets or added cells
   eco1 repair: 5 nets freed at blocked pins, 5 wires changed, 5 router violations left; 199 nets rerouted in all

The repair took 868 s. Its timing views moved by up to 4.3 ps against those committed from the
first held-wire build, so ``rebuilt`` would have failed; they were committed at 69d40b7, and the
sign-off command, which refuses ``--record`` beside ``--release``, ran on its own at 69d40b7 with
``--record``: SIGNOFF PASS, 30 passed, with ``frozen`` at 86 cells added, 2 removed, 0 resized, 0
moved and 239 nets rerouted (the goal is 250), M8 and M9 unchanged, and ``routing``, ``drc`` and
``lvs`` passing. Setup at SS, TT and FF +10.7, +169.2 and +243.1 ps; hold +21.6, +11.3 and
+7.0 ps; register clock slew 48.7 ps at TT; clock skew 53.5 ps and port registers within 26.6 ps
of the mean; workload power 60.14 mW (an estimate on the abstract SRAMs). The ECO's scan flush
and its expected failure, the reset checks on the patched RTL and the final netlist, the final
reports (worst slack 10.6 ps) and the clock report passed in the same ``make eco1-signoff``.

The router's five violations left after the repair are all corner spacing (the build's
``reports/eco1/drc_repair.rpt``); sign-off's ``routing`` check and its deck (which ran on 47
of the die's 231 windows, as it draws them) passed. Windows that the deck did not draw were not
checked by it. That the router's own figure is not zero is a weakness of
the stage: it does not fail on it, and leaves the judgement to sign-off.

Rebuild of 23 December
----------------------

On another new machine, a clean checkout with an empty build folder built release 1.2 at
91d1b84 (``make gds THREADS=8``, 60 minutes of stages, detailed route 20 minutes and the eco
stage 22), and ``make signoff THREADS=8`` then ran in one piece at c4d572a. Between the two
commits only documents, the ECO's model patch and the ``ref_framing`` vectors changed, so no
stage of release 1.2 was built again; the views, both sign-off runs, the ECO's build and every
project check ran in that one call, in 80 minutes::

   SIGNOFF PASS pyramid_scaler: 30 passed; not applicable: frozen, antenna, levels, faults
   eco1 repair: 5 nets freed at blocked pins, 5 wires changed, 5 router violations left; 199 nets rerouted in all
   SIGNOFF PASS pyramid_scaler_eco1: 31 passed; not applicable: antenna, levels, faults
   eco1-signoff: every step passed
   signoff: every step passed

``rebuilt`` passed in both configurations, so the views written on this machine equal the
committed ones in views/ and views/eco1/. Every figure equals the release checkout's of
22 December: base setup at SS +11.0 ps and hold at FF +6.0 ps; ECO setup at SS, TT and FF
+10.65, +169.2 and +243.1 ps, hold +21.6, +11.3 and +7.0 ps, 86 cells added, 2 removed, 239
nets rerouted, 60.14 mW, and ``record`` 17 of 17 in both. The ECO's ``gatesim`` ran 24 runs,
which include ``ref_framing`` with its reads that wrap from 0xFFF to ``STATUS`` (commit c4d572a),
on the ECO's synthesized and final netlists.

Not done
--------

The change is not metal-limited below M8: 239 nets are rerouted on M1 to M7. The release run
(``--release``) is recorded in the README's ECO 1 section.
