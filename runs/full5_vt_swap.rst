Run full5, the ingress stage on RVT twins (release 1.1)
=======================================================

Run full5 is run full4 (runs/full4_release.rst) with a new stage, vt swap, between the eco stage
and the final stage. It ran in the same clean-checkout build folder as run full4
(``build/pyramid_scaler`` linked to an empty folder under ``/var/cache``, eight threads). ``make
gds views THREADS=8`` found every stage up to the eco stage current by content; it built the vt
swap stage, the final stage and the GDS on the scripts of commit 250c3e8 and the views on those
of commit 109e8d6 (the two fixes below). ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at
commit 50ddf46, which commits the new views, then found every stage and view current and ran
the sign-off command and the project's own checks. Its placement, clock tree and wires are run full4's.

Cause
-----

The stage-balance report of run full4 failed on the ingress stage (s1), 147.9 ps before the
worst stage at SS against 120 ps. Its worst path starts at ``in_tvalid`` 380 ps after the mean
clock arrival, as the port budget sets it, and reaches ``u_ingress.beat_plane[1]`` through about
350 ps of logic, while the other eight stages end within 60 ps of the worst. The plan's fix for
short stages is the choice of threshold voltage, and a timing trial on run full4's final database
(trial rvt, runs/full4_release.rst) had read 40.9 ps with every LVT and SLVT cell of the stage's
fan-in on its RVT twin.

Stage
-----

``flow/scripts/vt_swap.tcl`` reads the eco stage's database and SPEF at SS and FF, adds the RVT
cell LEF to the database, and swaps every logic cell in the fan-in of ``u_ingress.beat_*/D``
(``VT_SWAP_PINS``) to its RVT twin. Registers, clock gates and cells on clock nets are left
alone. Before each swap it compares the two masters' pins and obstructions on the routing and
cut layers, which are equal for every twin, so no cell moves and no wire changes. Any swapped
cell on a path that then ends below 10 ps of setup slack at SS would be put back, round by round,
and the stage stops if the swap adds a slew or capacitance violation. The XOR, XNOR and
half-adder cells are not swapped (``VT_SWAP_SKIP``): the kit's RVT FF Liberty of the SIMPLE group
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``, which the 211120 name links to) gives them arcs that
its SS file lacks (STA-1111), so a session with both corners would time them wrongly at FF.

From the stage's log::

   before the swap: slow setup WNS 2.1 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps
   before the swap: fast setup WNS 223.5 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
   before the swap: ingress stage worst arrival 1158.0 ps, all registers 1305.9 ps
   swapped 203 cells to RVT
   kept 203 of 203 cells as RVT
   after the swap: slow setup WNS 2.0 ps TNS 0.0 ps, hold WNS 8.8 ps TNS 0.0 ps
   after the swap: fast setup WNS 223.5 ps TNS 0.0 ps, hold WNS 7.2 ps TNS 0.0 ps
   after the swap: ingress stage worst arrival 1265.1 ps, all registers 1305.9 ps
   after the swap: 0 pins over the slew limit, 0 over the capacitance limit
   vt_swap: 110.09 s, 2157464 kB peak

The 203 cells are 51 AO21x1, 47 BUFx4 (the input port buffers of ``in_tdata``, ``in_tuser``,
``in_tlast`` and ``in_tvalid``), 34 NOR2x1, 20 INVx1, 12 AND2x2, 9 AND3x1 and 30 others; nine XOR2 and XNOR2 cells of the
cone stayed LVT. ``reports/5_4_vt_swap/swapped.tsv`` of the build folder lists them.

Three faults were met on the way and fixed before the run:

- In the stage's first trial on a copy of run full4's eco database, the twin comparison stopped
  on the first cell: ``INVx1_ASAP7_75t_R does not have the pin shapes and obstructions of
  INVx1_ASAP7_75t_L``. The twins' LEF obstructions differ on the threshold-voltage layers
  (RVTN and RVTP against LVTN and LVTP), so the stage now compares the routing and cut layers,
  where every twin is equal.

- The first attempt of the final stage stopped with ``[ERROR DPL-0050] No fillers found for
  RVTN``: the filler placement fills each gap with a filler of its neighbours' threshold-voltage
  layer, so the fill now adds the RVT fillers (``VT_SWAP_FILL_MASTERS``).
- The first ``make views`` stopped on its own log check, which searches for OpenSTA's warnings
  about names that match nothing and took STA-1111's 'timing group combinational not found in
  cell' for one. The check now passes STA-1111 lines, which name Liberty arcs, not design names.

Project checks
--------------

``make final-reports``::

   L       52316 cells   89.6 %
   R         203 cells    0.3 %
   SL       5878 cells   10.1 %
   SLVT share 10.1 %, limit 32 %: pass
   every register drives at most 24 loads: pass
   stage registers  worst ps below worst
       1        47    1265.0        40.9
       2        85    1288.4        17.5
       3        90    1305.9         0.0
       4       115    1252.2        53.7
       5       102    1302.2         3.7
       6       794    1295.3        10.6
       7       117    1299.1         6.8
       8       478    1298.1         7.8
       9        40    1246.8        59.1
   every stage within 120 ps of the worst arrival 1305.9 ps: pass
   floorplan check: pass

``make views`` wrote and read back every view, and both register reports pass; the netlist,
SPEF and SDC read together give setup +2.0 ps and hold +8.8 ps at SS. The largest setup arc of
the timing views is now ``in_tvalid``'s, 49.6 ps at SS (``core_rst_n``'s 19.9 ps in run full4),
since its paths into the ingress stage run on RVT cells. The scan flush passed all
eight chains, and the cut chain failed as it should; the bench figures, the four-state reset
check and their failure tests passed. ``make clock-report`` fails on the skew, 71.4 ps against
the tree's 60 ps target, as in run full4, since the tree is the same; insertion delay (404.1 ps)
and the port registers (31.3 ps from the mean) are met. ``make signoff`` therefore exits with
``failed: clock-report`` after every step.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 50ddf46, 14 minutes for the sign-off
command::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  slack        36 of 36 items passed, 283 s
   PASS  clocks       10 of 10 items passed, 618 s
   PASS  ir           2 of 2 items passed, 716 s
   PASS  drc          3 of 3 items passed, 784 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pyramid_scaler: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Sign-off figures, run full4 against run full5 (power is an estimate on the abstract SRAMs)
   :header-rows: 1

   * - Figure
     - full4
     - full5
   * - setup slack, func, SS / TT / FF (ps)
     - +2.1 / +161.9 / +223.2
     - +2.0 / +161.9 / +223.1
   * - hold slack, SS / TT / FF (ps)
     - +8.8 / +7.2 / +7.2
     - +8.8 / +7.2 / +7.2
   * - setup slack, shift, SS (ns)
     - +4.06
     - +4.06
   * - register clock slew at TT (ps, limit 60)
     - 57.0
     - 57.0
   * - static drop on VDD
     - 1.68%
     - 1.68%
   * - workload power at TT (mW)
     - 99.552
     - 99.547
   * - leakage at TT (mW)
     - 1.43617
     - 1.43597
   * - DRC markers of the kit's deck
     - 0
     - 0

The swap costs 0.1 ps of setup at SS, and the workload power falls by 5 uW, 0.2 uW of it in
leakage. The kit's DRC deck found no marker on the new threshold-voltage islands beside the LVT and SLVT cells.
``runs/signoff.csv`` now holds run full5's figures.
