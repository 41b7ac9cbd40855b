Double spacing on the north-edge buses, runs bus_h and bus4_ndr
===============================================================

Every signal pin of the block is on M5 at the north edge, and the specification allows the north-edge buses to be promoted to upper layers with wider spacing.
This record tries that with the method of section 3.1 of "A New Wire Optimization Approach for Power Reduction in Advanced Technology Nodes", first on run full2 as far as global route (run bus_h), then on run full4 through detailed routing (run bus4_ndr).
The data nets are ranked by dynamic power after the clock tree, the nets that carry 80% of the data nets' power (at most 30% of the nets) are selected, those nets get a double-spacing rule, and the block is routed again and its timing recovered.
Here only the north-edge bus nets among the selected nets get the rule, on M6 and M7.
Run bus_h started from run full2's files, and run bus4_ndr from run full4's.

Ranking
-------

``make bus-power RUN=bus_h`` runs ``scripts/bus_power.tcl`` on copies of run full2's ``6_final.odb`` and ``6_final.spef``.
The ranking uses the final database rather than the clock-tree one, because the activity was recorded on that netlist and the SPEF gives each net its extracted wires.
The selected nets are then looked up by name in run full2's ``4_1_cts.odb``.

The activity is sign-off's own.
Its power check reads no VCD or SAIF. It builds the final netlist of run full2 with Verilator, runs the bench's ``workload`` test at 943 ps, counts every pin's toggles, and writes a toggle rate and a duty for each pin and port to ``build/signoff/pyramid_scaler/activity/activity.tcl``.
The script reads that table and stops on a line it cannot parse, a missing file, a net with no activity or a net without parasitics in the SPEF.
A later sign-off run rewrites the table for its own netlist.

Each net's switching power is 0.5 C V\ :sup:`2` times its toggle rate, with C the net's wire and pin capacitance at the corner, V the supply of the corner's Liberty (0.63 V at SS, 0.77 V at FF) and the rate of the net's driver.
A buffer or inverter passes on the rate of its input, so that repeaters added by a later repair take the rate of the signal they carry whatever their names.
Data nets are the signal nets outside the clock network.
The north-edge bus nets belong to the ports ``in_*``, ``ref_*``, ``pyr_*``, ``ren0_*``, ``ren1_*`` and ``stat_*``.
They are the nets from each input pin through its port buffer, hold buffers and logic to the first registers, the nets from the last registers through logic to each output pin, and the output nets of those 380 port registers with their buffers and inverters.
Clock, reset and scan pins are left out.

As a check of the method, sign-off's power check gives 8.08 mW of switching power at TT on the same database (``report.json`` of its last full run).
The totals below, scaled to 0.70 V, give 7.74 mW from the slow corner and 8.67 mW from the fast one.

.. list-table:: Run full2, final database and SPEF (slow corner, fast in parentheses)
   :header-rows: 1

   * - Nets
     - Count
     - Switching power (mW)
     - Share of data net power
   * - data nets
     - 62,505
     - 3.307 (5.557)
     - 100%
   * - clock nets
     - 1,380
     - 2.964 (4.928)
     -
   * - selected data nets
     - 11,425 (18.3%)
     - 2.646
     - 80.0%
   * - north-edge bus nets
     - 2,207
     - 0.207 (0.320)
     - 6.3%
   * - selected bus nets
     - 319
     - 0.185
     - 5.6%

The 80% share is reached at 18.3% of the nets, below the 30% cap.
The ingress bus carries the most (0.110 mW, 113 selected nets), then the reference bus (0.050 mW, 79), the pyramid port (0.018 mW, 79), the two rendition ports (0.018 and 0.010 mW) and the statistics port (0.002 mW).
In run full2's routing the 319 selected bus nets have 20.2 mm of wire, with 35.8% on M5, 25.1% on M4, 28.9% on M3, 2.5% on M6 and 4.9% on M7.
A rule on M6 and M7 therefore acts on about 1.5 mm of their wire.

Global route
------------

``make bus-route RUN=bus_h/base`` copies run full2's ``4_1_cts.odb`` and runs ``flow/scripts/global_route.tcl`` on it unchanged, with four threads.
``make bus-route RUN=bus_h/ndr BUS_NETS=build/bus_h/reports/bus_power/6_final_bus_selected.txt`` runs ``flow/scripts/bus_ndr.tcl`` instead.
That script creates a rule of twice the minimum spacing on M6 and M7 (0.064 um) at the minimum width, assigns it to the listed nets, and then does exactly what ``global_route.tcl`` does.
315 of the 319 nets exist in the clock-tree database and got the rule. The other four are nets that run full2's later repair created.
The signal layers stay M2 to M7.
``make bus-power`` then estimated both global routes (``BUS_POWER_STAGE=5_1_grt BUS_PARASITICS=global_route``), with the 315 nets as the listed nets.

Run bus_h/base gave run full2's global-route figures exactly, so run full2 is the reference.

.. list-table:: Global route after repair (power at the slow corner, fast in parentheses)
   :header-rows: 1

   * - Figure
     - full2 (and bus_h/base)
     - bus_h/ndr
   * - overflow
     - 0
     - 0
   * - wire length
     - 423,026 um
     - 423,264 um
   * - cells
     - 67,880
     - 67,825
   * - setup WNS / TNS at SS (ps)
     - -19.6 / -180.6
     - -13.4 / -80.5
   * - setup WNS at FF (ps)
     - +214.7
     - +220.2
   * - hold WNS at SS / FF (ps)
     - +5.8 / +4.4
     - +7.9 / +3.2
   * - switching power of the 315 nets (mW)
     - 0.208 (0.318)
     - 0.204 (0.313)
   * - data net switching power (mW)
     - 3.568 (5.945)
     - 3.561 (5.936)
   * - all nets (mW)
     - 6.789 (11.257)
     - 6.783 (11.248)

The global-route estimate gives each layer one capacitance per micron, so it cannot show what the spacing saves.
It shows only what the rule does to the routes and to the repair that follows.
The rule moved demand from the upper layers to the lower ones (M3 from 39.6% to 40.9% of its resources, M5 from 8.8% to 7.3%, M7 from 2.8% to 2.4%).
Before repair the two runs time alike (-44.7 and -44.8 ps at SS), so the better setup figures after repair come from repair taking another path, not from the rule.
The 315 nets read 3.4 uW (1.6%) lower, and in the estimate that can come only from their routes and layers (M3 has 0.154 fF/um against 0.172 to 0.189 fF/um on M4 to M6).
The rest of the 7 uW between the data net totals lies on other nets, which repair buffered differently.
There was no overflow and no timing cost, and the estimate does not rule out a saving, so the rule was to be judged after detailed routing.
Run bus_h/ndr's detailed route did not finish, because the machine was shut down while it ran, and its files were lost with run full2's.
The trial was therefore repeated on run full4, the release build.


Run full4 through detailed routing
----------------------------------

The ranking was made again on run full4's final database and SPEF (the build before the eco
stage's clock-leaf repair), with activity from ``signoff run signoff/pyramid_scaler.toml --only
power`` on that database. The 80% share is reached at 11,056 nets (19.0%), and 301 of them are
north-edge bus nets, carrying 0.184 mW at SS (7.0% of the selection). ``make bus-route RUN=bus4_ndr`` gave 300 of them
the rule on run full4's clock-tree database (the other is a net of the eco stage), and ``make
bus-detail-route`` routed the result and extracted it as the eco stage does before its repair,
with eight threads like run full4. Run full4's own global and detailed route, unchanged, is the
reference. ``make bus-power`` then read both at both stages, with the 300 nets as the listed
nets and the same activity.

.. list-table:: Run full4 against run bus4_ndr (power at SS, FF in parentheses)
   :header-rows: 1

   * - Figure
     - full4
     - bus4_ndr
   * - global route: overflow
     - 0
     - 0
   * - global route after repair: setup WNS / TNS at SS (ps)
     - -26.7 / -103
     - -33.4 / -205
   * - global route after repair: hold WNS at SS / FF (ps)
     - +18.0 / +5.8
     - +9.9 / +5.1
   * - global route estimate: the 300 nets (mW)
     - 0.206 (0.316)
     - 0.202 (0.309)
   * - detailed route: violations, by iteration
     - 19,034 to 0 in six
     - 19,618 to 0 in six
   * - detailed route: time with eight threads
     - 21.8 min
     - 81.2 min, on a shared machine
   * - wire length (um)
     - 338,000
     - 340,669
   * - extracted, before repair: setup WNS / TNS at SS (ps)
     - -2.0 / -2
     - -15.5 / -18
   * - extracted, before repair: hold WNS at SS / FF (ps)
     - -8.3 / +0.7
     - -8.9 / +0.2
   * - extracted, before repair: pins over the slew limit
     - 2
     - 1
   * - extracted: the 300 nets (mW)
     - 0.183 (0.281)
     - 0.192 (0.294)
   * - extracted: data nets (mW)
     - 3.283 (5.514)
     - 3.293 (5.528)
   * - extracted: all nets (mW)
     - 5.662 (9.426)
     - 5.673 (9.443)

At global route the rule read 1.9% lower on the listed nets, as on run full2. Routed and
extracted, the same nets draw 4.9% more, and the block's data nets 0.3% more. The rule moved
wire off the upper layers: M5 lost 3,408 um, M6 902 um and M7 966 um, while M3 gained 4,655 um
and M2 1,598 um, and the total grew by 2,669 um. The bus nets leave the M5 pins and took longer
routes on the crowded lower layers rather than the wider spacing above, so the saving that the
spacing gives on M6 and M7 is lost to the length added below. Setup before repair came out
13.5 ps worse.

Decision
--------

The rule is not kept. It saves no power on the routed block, and it costs setup and router time.
No part of it is in the flow. ``make bus-power`` stays, to rank the nets of any later run.

Estimates and gaps
------------------

Every power figure here is an estimate.
It rests on the abstract SRAM models, whose pins load the nets that reach the macros, and on one workload run of sign-off's activity.
The comparison at global route rests on the router's estimate, which does not model spacing.
Each routed comparison is one route of each database at one thread count, so a part of each difference is the router's own variation, which was not measured.
The rule was tried only on M6 and M7, as the specification allows, and not with the buses promoted to those layers first, which is the other half of the specification's allowance and was not run.
The detailed route of run bus4_ndr shared the machine with the eco stage and the sign-off runs of run full4, so its time is no measure of the rule's cost.
