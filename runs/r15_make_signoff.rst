r15: make signoff at 08a8658, release 1.0
=========================================

``make signoff`` from a clean clone of commit 08a8658, on eight threads,
started 14:11 UTC and took 109 minutes. The clone was not advanced during
the run. The ECO routed both rounds, timed them at SS, and kept the first
(−7.3 ps on 7 endpoints, against −18.6 ps on 29 for the second).

``SIGNOFF FAIL pbs (not signed off): 25 passed; failed: rebuilt; open:
routing, slack``. Rebuilt failed because views/ still held r12's views; the
release commit holds r15's. The level's own steps: 20 passed, 2 failed (the
sign-off command, and the clock report, whose schedule has 2 of 32 macro
pins 18.8 ps from intent at SS).

Figures (``python3 scripts/integration_figures.py --level-log`` on the level's
log):

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r14
   * - setup at SS
     - −7.3 ps, 7 endpoints
     - −18.7 ps, 29 endpoints
   * - setup at TT / FF
     - +131.0 / +206.9 ps
     - +132.0 / +207.8 ps
   * - hold at SS / TT / FF
     - +12.9 / +8.2 / +0.7 ps
     - +12.8 / +8.1 / +5.0 ps
   * - routing markers beside the trunk
     - 3
     - 3
   * - static IR drop, VDD / VSS
     - 1.99% / 1.78%
     - 1.99% / 1.78%
   * - macro clock pins over 15 ps from intent at SS
     - 2 of 32 (18.8 ps each)
     - 2 of 32 (18.8 and 18.9 ps)
   * - insertion / unscheduled skew at SS
     - 337.5 / 60.2 ps
     - 337.5 / 60.2 ps
   * - idle standard-cell power
     - 6.52%
     - 6.53%
   * - cells placed / cell area
     - 55,869 / 7,360.1 um²
     - 55,893 / 7,361.9 um²
   * - hold buffers / SLVT share
     - 1.92% / 10.4%
     - 1.94% / 10.4%

The worst setup path runs from the window macro's rdata_out to its wdata_in
in pass 1, path 0 (the read-merge-write loop). The layout picture
runs/r15_final.png is drawn from r15's 6_final.def by
``scripts/layout_picture.py --layers M1.OBS,M4.OBS,M8,M9``.
