r14: make signoff at c277182
============================

``make signoff`` from a clean clone of commit c277182, on eight threads,
started 11:49 UTC and took 96 minutes. The clone was not advanced during the
run. Both ECO rounds routed, and this commit kept the second round whenever
it routed.

``SIGNOFF FAIL pbs (not signed off): 25 passed; failed: rebuilt; open:
routing, slack``. The level's own steps: 19 passed, 2 failed (the sign-off
command, and the clock report).

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r12
   * - setup at SS
     - −18.7 ps, 29 endpoints
     - −7.2 ps, 8 endpoints
   * - hold, worst corner
     - +5.0 ps (FF)
     - +0.9 ps (FF)
   * - routing markers beside the trunk
     - 3, the same as r12
     - 3
   * - static IR drop, VDD / VSS
     - 1.99% / 1.78%
     - 2.40% / 1.79%
   * - macro clock pins over 15 ps from intent at SS
     - 2 of 32 (18.8 and 18.9 ps, boxcar read clocks)
     - not measured
   * - insertion through the root gate at SS
     - 337.5 ps
     - not measured
   * - unscheduled skew at SS
     - 60.2 ps
     - not measured
   * - idle standard-cell power
     - 6.53% (1.60 against 24.48 mW)
     - not measured
   * - cells placed / cell area
     - 55,893 / 7,361.9 um²
     - 55,869 / 7,360.1 um²
   * - rebuilt views
     - fail (the committed views are r12's)
     - pass

The setup miss is the second round's: the same result as r13's, whose first
round gave −7.3 ps. Commit 60706cb keeps the better round. Figures from
``python3 scripts/integration_figures.py --level-log`` on the level's log.
