Release 1.1
===========

Release 1.1 hands the block to chip integration, signed off: the release run
of the sign-off command at the release commit 119ab89 gives
``SIGNOFF PASS``, and signoff/pending is empty.

Changes since release 1.0
-------------------------

The RTL is the one frozen at commit 96bbffe. From then on an RTL change
needs a reason from a report, a review or a failing test, and the run record
that gives it. The frozen RTL synthesized to 52,346 cells (r06), from which
the specification derives the outline ("Size and outline"). The limits hold
that outline, and the layout uses it from r09 on.

Since release 1.0 the timing ECO fits each macro clock pin into a window of
the skew schedule, keeps a delay cell before each window read clock's buffer,
and trims the pins by threshold-voltage swaps with the window read clocks
aimed at the early bound of their windows (:doc:`r16_clock_trim`). It also
splits the long clock leaf that broke the slew limit at TT, keeps the trunk's
wire through its route (:doc:`r20_make_signoff`), and spaces the rerouted
nets near the trunk from it (:doc:`r26_trunk_clearance`).

Timing ECO
----------

The flow repairs timing on estimated parasitics with both corners in one
session, which left hold and setup misses at sign-off. ``make flow-eco``
keeps the router's database as ``5_2_route_noeco.odb`` and runs each step in
its own session. It extracts the database as sign-off does, fits the macro
clock pins into the windows of the skew schedule by buffer size and threshold
voltage, repairs hold with SS, TT and FF loaded together, repairs setup at
SS, and routes only the nets that it changed, with a free site beside each
new or changed cell.

The detailed router rips up and reroutes kept wires in its search and
repair. In r19, with the trunk rule's spacing widened for the route, it left
the trunk open that way, so the rule is now widened only where the trunk
itself is routed again. The router reads the kept trunk at the layer's
width. Each rerouted net whose pins' bounding box comes within 2 um of the
trunk therefore gets a rule for the route that spaces it by 0.104 um on M6
and M7 (the LEF's 0.072 um beside the trunk's width, plus the 0.032 um
between the real edge and the outline that the router reads). Given to every
rerouted net, that rule cost 11 ps of setup (:doc:`r26_trunk_clearance`).
The ECO refuses a route that leaves any shape within the LEF's spacing of the
trunk, and a result in which any trunk-rule net's wire differs from its wire
before the route. It also copies those nets as special wires for the route,
which the router most likely does not see (:doc:`r20_make_signoff`).

The ECO then extracts its own result, repairs and routes once more, times
both routed rounds at SS on their own extractions and keeps the better. On
the kept round it trims the macro clock pins again by threshold-voltage swaps
alone, with each window read clock aimed 1 ps inside the early bound of its
window, since the read-merge-write loop that it launches gains all that it
lands early. It then swaps the cells of the last failing paths one threshold
voltage faster, and keeps those swaps only where a session of their own
times them better. Swaps keep every wire, so nothing is routed after it is
judged. Fill, the final report and the GDS are rebuilt from its output. In
r28 the first round read −9.0 ps and the second −15.3 ps at SS in the ECO's
own timing, the first was kept, and the trim and swaps brought it to
+1.0 ps.

What was run
------------

* ``make signoff`` (run r28) from a clean clone of commit 0fac31f, on eight
  threads, started 09:41 UTC on 2026-12-25 and took 107 minutes. The clone
  was not advanced during the run. Its sign-off step gave ``SIGNOFF FAIL pbs
  (not signed off): 25 passed; failed: routing, slack, rebuilt``, where the
  routing and slack failures were the two open items of r20, which no longer
  failed, and rebuilt compared release 1.0's views. All 21 of the level's own
  steps passed, and the level failed only on the sign-off step
  (:doc:`r28_make_signoff`).
* Commit d882135 takes in only what r28 built: the LEF and the two Liberty
  views in views/, runs/signoff.csv (written by r28's ``--record``), the
  skew schedule (r28's ``make skew-table``), the layout picture, and
  an empty signoff/pending. The release commit 119ab89 adds the README's and
  the integration notes' figures, the review rows and the run records.
  Between 0fac31f and 119ab89 no flow, constraint, RTL or script input
  changed.
* ``signoff run signoff/pbs.toml --release --out build/signoff/release -j 8``
  at 119ab89, in a clone whose build/ is r28's:
  ``SIGNOFF PASS pbs: 29 passed; not applicable: lock, frozen, antenna,
  levels, faults``, with rebuilt (3 of 3 items) and record (22 of 22)
  passing. The lock check is not applicable in a clone outside the
  project's workspace.
* ``signoff lock`` in the project's workspace at 119ab89: ``LOCK PASS``.
* After the release, r29 ran ``make signoff`` from a clean clone of 5cfafbc
  (release 1.1 with this record) and took 123 minutes. It gives
  ``SIGNOFF PASS pbs: 28 passed`` by itself, every own step passes, its views
  equal the committed ones and every figure equals r28's
  (:doc:`r29_make_signoff`). r35, ``make signoff`` of release 1.2's commit
  c308676, rebuilt r29's routed database byte for byte and read the same
  figures again (:doc:`r35_make_signoff`).

The views in views/ are r28's, and the release run's rebuilt check found
them equal to the rebuilt ones.

Figures
-------

The integration notes quote r28's figures, as
``python3 scripts/integration_figures.py --level-log`` prints them from the
run's outputs. r29 and r35 read the same figures on the same layout.

.. list-table::
   :header-rows: 1

   * - figure
     - r28
   * - throughput (bench ``workload``)
     - 2.0 samples per cycle
   * - setup at SS / TT / FF (func)
     - +1.0 / +137.6 / +211.0 ps
   * - setup at SS (shift)
     - +4,708.8 ps
   * - hold at SS / TT / FF
     - +24.0 / +13.7 / +4.8 ps
   * - cells synthesized / placed and routed
     - 52,330 / 55,973, with 16 macros
   * - die
     - 182.423 × 114.824 um, 20,947 um², aspect 1.589
   * - utilization at floorplan
     - 52.7%
   * - scan
     - 16 chains of 357 and 358 flops, 2 lockup latches, shift simulation
       on the routed netlist passes
   * - routing markers
     - 0
   * - insertion at SS / FF
     - 335.1 / 220.1 ps
   * - unscheduled skew at SS
     - 50.4 ps
   * - macro pins over 15 ps from intent at SS
     - 0 of 32, worst 11.5 ps
   * - clock pin slew at TT
     - 44.1 ps
   * - port register skew at SS
     - 30.4 ps
   * - IR drop VDD / VSS
     - 2.09% / 1.65%
   * - idle standard-cell power
     - 6.57% (1.61 against 24.52 mW)
   * - power at SS / macros
     - 186.1 / 160.2 mW
   * - SLVT share / hold buffers
     - 10.6% / 2.00%
   * - mutants, all / control
     - 29 of 30, 19 of 20
   * - coverage lines / branches
     - 100.0% / 100.0%

Weaknesses
----------

* The setup margin at SS is 1.0 ps. In the sign-off reports of r29 and r35,
  which rebuilt r28's layout, the worst setup path at SS (func) runs from
  ``rdata_out[16]`` to ``wdata_in[20]`` of
  ``u_path0.gen_pass[0].u_pass.u_window_ram.u_macro``, the read-merge-write
  loop of path 0, pass 0, at +0.968 ps. r28's record names the drive-stage
  multiplier path from ``u_path0.u_drive.u_weight_im_q.sum_row[5]`` to
  ``product[31]``, whose capture register is clocked 70.4 ps before its
  launch register. That path is the worst between two registers, and the
  third worst in r35's report at +4.8 ps.
* The window read clocks land 9.2 to 11.5 ps early of their intent at SS,
  within 3.5 ps of the 15 ps limit, and four schedule rows are 16.6 to
  20.5 ps off their intent at FF, where no limit applies.
* The views leave out part of the 5% on-chip variation at the ports, as the
  integration notes say (30.3 ps for setup and 60.4 ps for hold at SS).
* The ECO keeps the trunk clear of rerouted nets by a rule on the nets whose
  pins' bounding box comes within 2 um of it, and refuses a route that leaves
  a net too close. It cannot repair such a route itself, as the design
  review records.

What was not run
----------------

* A second ``make signoff`` at the release commit itself. The release run
  used r28's build, whose layout the release commit's inputs rebuild, since
  no input changed after 0fac31f and the flow repeats exactly at a fixed
  thread count: r28's routed database before the ECO is byte for byte r20's,
  and its ECO's repaired database before the first route is byte for byte
  that of the hand-run ECO experiment.
* LVS with the flow's ``make lvs``, which fails as installed; the sign-off
  command's lvs check ran.
* Metal density fill: the flow's ASAP7 platform has no fill rules.
* The macros' layouts: the fakeregfiles are empty cells in the GDS, and their
  timing and power views are typical only, so figures through them are
  estimates.
* Timing at the chip level with the views: the views-check compares them
  with the block's own timing only.
* The deck ran on 46 of the die's 228 windows, as the command chooses them.

Release 1.1 is commit 119ab89. The status lines of the release run are in
runs/release_1.1_signoff.txt.
