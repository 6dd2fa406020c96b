r13: both ECO rounds on r11's database
======================================

A trial of commit c277182's ECO route (the trunk rule held to the LEF's
wide-wire spacing, a free site beside each new or changed cell, the fresh
check over the trunk's whole area). ``make flow-eco`` ran on a copy of r11's
routed database (5_2_route_noeco.odb) with ``ECO_ROUTE_THREADS=7``, then the
fill, final and GDS stages, and
``signoff run signoff/pbs.toml --only slack,routing,clocks`` at four threads.
The other checks were not run.

* Both rounds routed with no router violation, where r11's second round had
  stopped with six M2 and M3 markers at new cells' pins. Round 1 routed in
  727 s, round 2 in 594 s.
* The second round's setup repair reached +2.0 ps at SS on its own timer,
  before its new nets had wires. Routed, it gave −18.7 ps on 29 endpoints
  (worst path u_config.log_l[8] to u_path1.gen_pass[0].u_pass.floored[12],
  through the repair's clone14807, an INVx1 with seven loads and a 111 ps
  slew). The first round's routed result, timed the same way, gave −7.3 ps on
  7 endpoints.
* The three spacing markers beside the trunk (one on M6, two on M7) stayed at
  the same places as in r12, so raising the trunk rule's spacing did not
  remove them. A check with ``drt::check_drc`` in a 6 um box round each, in a
  session on the routed database, found none against the trunk, with the
  rule on the trunk and with it taken off. Sign-off's routing check finds
  them. Their cause is open.
* Clocks: 13 of 13 items passed.

From this, ``make flow-eco`` now times both routed rounds at SS on their own
extractions and keeps the better (commit 60706cb). On r13's results that
choice, ``make eco-judge-rounds``, read −7.3 ps for round 1 and −18.6 ps for
round 2, within 0.1 ps of sign-off's figure, and kept round 1.
