Run full3, the first clean-checkout build, stopped in the eco stage
===================================================================

Run full3 was the whole flow built from a clean clone of main, with ``build/`` linked to an empty
folder under ``/var/cache`` and eight threads (``make gds THREADS=8``). It was the first run with
the changes of the closure trials (runs/closure_trials.rst): trees on every net over 24 loads,
the clone split that leaves room for the scan load, the feed buffer under the clock pin, the
tree's leaf and gate clustering, the scan reorder by clock leaf, and the fixed outline.

The clone was made at commit 1fba280 and brought forward while the run went on, each time before
the stage that the change touched had started. The floorplan stopped first on a variable that
the fixed outline had taken away (fixed in ea69303). The clock feed's wide-wire rule was dropped
(1bb3e62) before the clock tree started. The eco stage's route of only the changed nets failed
(below), and the stage was started again with the whole block routed (c465698). The machine was
shut down while that route was in its third optimization iteration, and the run's files were
lost with it. Run full4 (runs/full4_release.rst) is the same flow built again from a clean
checkout.

Stages
------

The figures are from the stage logs, read while the run went on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Utilization
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at SS / FF (ps)
   * - synthesis
     - 55,562
     - 54.1% at the floorplan
     -
     -
   * - detailed placement
     - 54,660 placed
     -
     - not kept
     - not timed
   * - clock tree
     - 61,990
     - 60.3%
     - -20.4 / -29
     - +10.8 / +6.1
   * - global route, after repair
     - 62,469
     - 60.5%
     - -18.9 / -154
     - +18.0 / +6.0
   * - eco, before repair (extracted)
     - 62,469
     - 60.5%
     - -6.1 / -11
     - -8.7 / +0.8

Placement cloned ``window_half`` into 32 copies (392 loads in groups of at most 23) and built
trees on 395 nets with 1,671 buffers. The placement report lists 55 nets reached over three or
more buffers in series, the longest the SRAM write masks. Before the scan reorder, 965 shift
paths were under the 8 ps hold margin at FF; after it, 59. The clock tree's hold repair added
2,025 cells, against 5,926 in run full2, and left no endpoint under the margin. Global routing
cleared its overflow in 4 extra iterations (53 s). Detailed routing took 2,879 s, with
violations falling from 19,184 through 2,964, 2,245, 97, 5 and 8 to 0.

The eco stage
-------------

Before repair the extracted block missed setup by 6.1 ps (TNS -11 ps), hold at SS by 8.7 ps, and
had two pins over the slew limit. Repair added 79 cells and resized one. Routing only the 161
changed nets then failed five times:

- twice on DRT-1231, a pin without an access point, at ``u_variance.square_block_row[7]$_DFF_P_/SE``
  and ``u_motion.u_lanes.sum_second[5]$_DFF_P_/SI``, pins of kept nets beside a change;
- three times on the same 103 violations, shorts and end-of-line spacing between new routes and
  kept wires in the north-west corner over the variance unit, after the 82 nets that they named
  had been routed from the start.

The router cannot move a kept wire, nor reach a pin that a kept wire blocks. The stage now
removes every signal wire after repair and routes the whole block from its global route
(c465698). That route had reached 2,351 violations in its third iteration, from 19,041 and
3,065, when the machine stopped.

Decision
--------

The eco stage routes the whole block again after every repair. Run full4 adds a setup margin of
10 ps to the eco stage's repair (637660e), since the new routes move the slack that the repair
reached.
