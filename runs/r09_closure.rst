r09: frozen outline, new grid, clock fixes and the timing ECO
=============================================================

The flow of commits 05cd0c2 to b965e0e was run from synthesis in its own
work folder (``WORK_HOME=build/flow5``), four threads to global routing and
eight for detailed routing, and the timing ECO (``make flow-eco`` with
``ECO_RESULTS`` on that folder) was run on the routed database. The fill,
final report and GDS followed, then ``make views`` and a full sign-off run on
a copy of the configuration that points at this folder. It was the pilot of
the clean ``make signoff`` of r10, whose thread counts differ, so its layout is
not the released one.

What changed from r08
---------------------

* The die is the frozen outline, 182.423 × 114.824 um (52.5% effective
  utilization at floorplan).
* The grid over the macro rows is the one derived in the specification
  (section Power grid). On the routed cells of r08, with the grid rebuilt over
  them, ``signoff run --only power,ir`` measured 1.79% on VDD and 1.63% on
  VSS, against 6.57% and 5.82%.
* ``scan_clk``'s functional input delay counts from the mean arrival, and the
  flow's metric reports are skipped (``SKIP_REPORT_METRICS = 1``).
* The pass balance delay goes in front of the root of the gate's own tree, no
  schedule buffer hangs on a tap or the trunk, and the macro pins are raised
  and trimmed only after the balance. Two attempts of the tree stage failed
  first: with the schedule's buffers allowed on the trunk, the balance took
  them for branches without registers and inserted about 100 delay cells
  before each (lookahead pins at +2,040 ps), and with the buffers on the taps
  the far quadrants ran 30 ps late.
* The scan chains are ordered by falling clock arrival once the tree is
  built (16 chains, 18 runs between lockup latches, 5,664 flops moved).
* The timing ECO runs on the routed database.

Tree, routing and ECO
---------------------

At the tree stage, on placement estimates, every macro pin but the four
boxcar read clocks landed within 15 ps of its intent::

    clock trim u_path1.gen_pass\[1\].u_pass.u_window_ram.u_macro/rclk  intent   -70 ps, now  -68.8 ps
    clock trim u_path1.gen_pass\[1\].u_pass.u_boxcar_ram.u_macro/rclk  intent   -35 ps, now  -18.1 ps

Global routing had no overflow, and its repair left setup at −12.5 ps on 13
endpoints (the running sums). Detailed routing ended with 0 violations in
18 min.

The ECO's extraction and timer agree with the sign-off command to 0.1 ps on
an unchanged database (checked on r08). On r09 it found the NW quadrant
16 ps late on extracted parasitics and balanced it::

    eco clock  branch clock_tap_nw  mean  330.2 ps to  310.4 ps (target  311.6), 2 delay cells
    eco clock  register mean 312.2 ps, insertion 345.8 ps, worst schedule error 13.2 ps

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
     - cells
   * - clock balance (SS)
     - setup −26.5 ps, 36 endpoints
     - setup −34.3 ps, 45 endpoints; schedule within 13.2 ps
     - delay cells moved and resized
   * - hold, func (FF alone)
     - −6.4 ps, 69 endpoints under 5 ps
     - +5.1 ps
     - 74
   * - hold, shift (FF alone)
     - +1.8 ps, 8 endpoints under 5 ps
     - +5.1 ps
     - 8
   * - setup, func (SS alone)
     - −34.8 ps, 41 endpoints
     - +5.0 ps
     - 4 added, others resized

Hold buffers were 1.90% of cell area after the ECO (4.07% in r08).

The ECO's routing step took three attempts. An incremental global route in
a new session gave the nets that the repair sessions made no guides, so 23
stayed unrouted. Keeping the old wires beside the rerouted ones then left 29
shorts against the trunk that the router did not clear, after one stop on
DRT-1231. The step now destroys every signal wire and routes the block from
new guides, which ended with 0 violations in 21 min.

Sign-off of the pilot
---------------------

The full sign-off run on this layout gave ``SIGNOFF FAIL``. Against r08 the
grid and the port delays were closed: static drop 2.40% on VDD and 1.63% on
VSS, and scan_clk counted from the mean arrival, so the rows for ir and sdc
were reported as stale. Timing was worse than the ECO's own figures:

.. list-table::
   :header-rows: 1

   * - item
     - ECO's timer before routing
     - sign-off after routing
   * - setup at SS
     - +5.0 ps
     - −30.2 ps, 79 endpoints
   * - hold at FF
     - +5.1 ps
     - −32.0 ps, 48 endpoints
   * - hold at TT / SS
     - not checked
     - −20.3 ps, 29 endpoints / −13.5 ps, 10 endpoints
   * - port skew at SS
     - not checked
     - 41.6 ps against 40.7 ps on one register
   * - slew at SS
     - not checked
     - 3 pins at 323 ps against 320 ps

The worst hold path shows the cause: the ECO had put three delay cells on the
trunk in front of the clock gate of pass 2 of path 1, and rerouting the whole
block moved every clock arrival from the extracted wires on which the repairs
were timed. The ECO was changed to leave the trunk branches alone, keep the
clock wires, route only the nets that it changed, and repair hold at TT and
SS too (commit 12d0dde), and that version is what r10 ran. The committed views
were still those of r08, so rebuilt failed as expected.
