r12: the ECO's first round on the database of r11
=================================================

r11's ECO stopped in its second route, so its level judged the layout
without the ECO. In the same clone, advanced to commit 10d1aab (which keeps
the first round's result where the second does not route), the first
round's routed result was handed on by hand as that commit's recipe does,
and ``make flow-final``, ``make views``, ``make views-check`` and
``signoff run signoff/pbs.toml --record`` were run one by one. This is not a
full ``make signoff``, and the clock report, the skew table and the other own
checks were not run on it.

``SIGNOFF FAIL pbs (not signed off): 26 passed; failed: routing; open:
slack``. The views equal the committed ones (rebuilt passes). Hold passes at
every corner (+0.9 ps at FF), and setup misses at SS by 7.2 ps on 8
endpoints, in the window loop of pass 1, path 0. Three spacing markers
between the trunk and its neighbours remain (one on M6, two on M7), which
the ECO's fresh check of the rerouted clock nets' area did not find.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11 (no ECO)
     - r12
   * - setup at SS
     - −9.9 ps, 19 endpoints
     - −26.5 ps, 36 endpoints
     - −7.2 ps, 8 endpoints
   * - hold, worst corner
     - +0.9 ps
     - −12.5 ps
     - +0.9 ps
   * - routing markers
     - 3
     - 0
     - 3
   * - rebuilt views
     - fail
     - fail
     - pass
