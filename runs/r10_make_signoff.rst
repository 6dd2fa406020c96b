r10: first make signoff from a clean checkout
=============================================

``make signoff`` ran in a clean clone of commit b965e0e, with ``build/`` an
empty folder outside the checkout, eight threads, from 05:04 to 07:10 UTC.
The clone was advanced twice while the flow ran, and the record says so
because the run is then not strictly at one commit:

* to 12d0dde during detailed routing, before the ECO stage started. Only
  ``flow/eco.mk`` and ``flow/eco_*.tcl`` changed, which no earlier stage
  reads.
* to 06e8df6 before the sign-off step. Only ``signoff/pending`` changed.

The layout up to the ECO equals that of r09 (the same cell counts, slacks and
clock figures line by line in the ECO log), which shows that the flow repeats
exactly at these thread counts.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - flow to detailed routing
     - 0 router violations
     - 48 min
   * - timing ECO
     - see below
     - 18 min
   * - fill, final report, GDS
     - 6_final.gds
     - 3.5 min
   * - views, view checks and their bad case
     - pass
     - 4 min
   * - ``signoff run --record``
     - ``SIGNOFF FAIL``: routing, slack, rebuilt
     - 10 min
   * - clock report at SS and FF (and its bad case)
     - SS fails on one pin, FF passes
     - 1.5 min
   * - skew table, scan shift, four-state, targets, idle power, each with
       its bad case
     - pass
     - 10 min

The ECO
-------

On the routed database the ECO's timer read setup −26.5 ps (36 endpoints)
and hold −12.5 ps at SS before any change. It left the trunk branches as
routed and fitted the macro clock pins (worst error 13.4 ps on its own
parasitics), repaired hold at FF (110 buffers in ``func``, 8 in ``shift``),
setup at SS (−27.1 to +5.0 ps, 5 cells added), and checked hold at TT and SS
(+8.1 and +12.8 ps, nothing to repair). Only the 333 changed nets were routed
again, with 0 router violations in 11 min.

Sign-off
--------

``SIGNOFF FAIL pbs (not signed off): 25 passed; failed: routing, slack,
rebuilt``. Hold passes everywhere for the first time: +0.9 ps at FF, +8.2 ps
at TT and +12.9 ps at SS in both modes, so the four hold rows of the pending
list were reported as stale. IR drop passes at 2.40% (VDD, 15.1 mV) and
1.79% (VSS), and the port delays (sdc) pass with scan_clk counted from the
mean arrival. What failed:

* setup at SS, −9.9 ps on 19 endpoints (−76.7 ps in all), from the
  configuration weights into the drive stage's weight multipliers
  (``u_config.w_im[28]`` to ``u_path1.u_drive.u_weight_im_i.sum_row[18]``).
  The ECO had repaired to +5 ps, but its new nets had no wires when they were
  timed.
* routing: three spacing markers (one on M6, two on M7) between the trunk and
  two pass clock nets that the ECO had rerouted beside it. The router's own
  check during the incremental route did not report them.
* rebuilt: the committed views were still those of r08.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - setup at SS
     - −29.2 ps, 76 endpoints
     - −9.9 ps, 19 endpoints
   * - hold at FF / TT / SS
     - −14.7 / −3.0 / +15.3 ps
     - +0.9 / +8.2 / +12.9 ps
   * - static IR drop, VDD / VSS
     - 6.57% / 5.82%
     - 2.40% / 1.79%
   * - insertion at SS (clock report)
     - 338.2 ps
     - 337.6 ps
   * - skew among unscheduled registers at SS
     - 55.1 ps
     - 60.1 ps
   * - macro clock pins off their intent by more than 15 ps at SS
     - 17 of 32
     - 1 of 32 (boxcar read clock of pass 2, path 1, 19.1 ps)
   * - hold buffers
     - 4.07% of cell area
     - 1.92%
   * - cells, cell area
     - 58,076, 7,533 um²
     - 55,869, 7,360 um²
   * - power at SS
     - 186.7 mW
     - 185.9 mW

The loop register groups sit within 10.3 ps of the mean at SS (running sums
−10.3 ps, window merge −7.2 and −8.2 ps, input port registers +9.7 ps, output
port registers +1.5 and +2.6 ps). Port skew at SS is 30.5 ps against the
40.7 ps limit.

Own checks
----------

The scan shift simulation passed on the routed netlist (16 chains), as did
the four-state simulation, the SLVT share (10.4%), hold buffers (1.92%) and
utilization. Idle standard-cell power at SS is 6.51% of the workload's
(1.594 against 24.472 mW). Every bad case was refused.

Next
----

The ECO now times its result again once routed and clears markers around the
rerouted clock nets (commit 3af0907), which the second ``make signoff`` run
(r11) judges.
