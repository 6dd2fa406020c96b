r26: the clearance rule's cost, and a rule for the nets near the trunk
======================================================================

r26 was ``make signoff`` at fa18a53, the first level run with the delay cell
before each window read clock, the clearance rule on every rerouted net and
the trim's early aim. The flow's own stages are those of r20, and the ECO's
steps before its route are unchanged since the ECO experiment on r20's
database, so the same steps were run by hand on that experiment's
``3_hold.odb`` at the level run's thread counts while r26 was in the flow.
They showed where r26's ECO would end, and r26 was stopped in the flow's
detailed route.

Cost of the rule on every net
-----------------------------

The route step alone routed clean in 790 s with 278 nets under the rule, the
13 kept trunk nets unchanged and no shape within 0.072 um of the trunk. The
repairs after it then timed far worse than without the rule:

.. list-table::
   :header-rows: 1

   * - ECO's own timing at SS
     - no rule (ECO experiment)
     - rule on all 278 nets
   * - first round, routed
     - −6.0 ps, 4 endpoints
     - −17.2 ps, 16 endpoints
   * - second round, routed
     - −17.8 ps
     - −14.0 ps, 9 endpoints (kept)
   * - after the trim and swaps
     - +2.5 ps, 0 endpoints
     - −14.0 ps, 8 endpoints
   * - shapes within 0.072 um of the trunk
     - 3 (one via pad of ``clknet_0_clock_tap_se_net``)
     - 0

The worst path runs from ``u_path0.u_drive.u_weight_im_q.sum_row[5]`` to
``product[31]``, with the same cells, loads and clock arrivals in both. Its
data arrival is 18.9 ps later with the rule, 2 to 4 ps on each of its first
15 stages, and eight of its 18 nets are longer. Reserving 0.104 um on M6 and M7
for every rerouted net crowds the layers below, and the router's search and
repair moves kept neighbours too.

The rule for nets near the trunk
--------------------------------

The violation that the rule prevents can only come from a net routed beside
the trunk. The ECO now gives the rule only to rerouted nets whose pins' bounding box
comes within 2 um of a wide trunk shape, and after the route it checks every
routed net's wire and via shapes against the trunk's wide shapes on the same
layer, against the LEF's spacing for the trunk's width (b89cc2a, with the
check's outcome changed as below). The route step on the same ``3_hold.odb`` at eight
threads:

.. list-table::
   :header-rows: 1

   * - route step
     - nets under the rule
     - time
     - router violations
     - shapes too close after the route
     - first round, routed, at SS
   * - no rule
     - 0
     - 542 s
     - 0
     - 3
     - −6.0 ps, 4 endpoints
   * - rule on every net
     - 278
     - 790 s
     - 0
     - 0
     - −17.2 ps, 16 endpoints
   * - rule near the trunk
     - 38
     - 614 s
     - 0
     - 0
     - −9.0 ps, 4 endpoints

No sign-off ran on any of these databases.

The rest of the ECO on that route, at the same thread counts as
``make flow-eco``:

.. list-table::
   :header-rows: 1

   * - ECO's own timing at SS
     - rule near the trunk
   * - first round, routed
     - −9.0 ps, 4 endpoints (kept)
   * - second round, routed (6 of 61 nets under the rule)
     - −15.3 ps, 5 endpoints
   * - after the trim
     - −1.2 ps, 1 endpoint
   * - after the swaps (kept)
     - +1.0 ps, 0 endpoints

In r20 the ECO's last figure (−4.70 ps on 3 endpoints) equalled sign-off's.

A second try of the route step ran with the 2 um test switched off, so that
only the check after the route could act. It found
``clknet_0_clock_tap_se_net`` too close, as in r20, routed it again with the
rule, and found it too close again after each of the two rounds: the router
does not take a rule set after pin access in the same session. The step took
1,280 s and ended with that net noted as left too close. The reroute after
the check did not help, so it is removed: a net left too close now stops the
route step, and the 2 um test is what keeps the trunk clear. ``make
flow-eco-bad`` draws a wire 0.064 um beside the trunk in a copy of the ECO's
result, which the check must refuse; on this route's database it refused it,
and passed the database itself.
