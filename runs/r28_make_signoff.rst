r28: make signoff at 0fac31f, the run of release 1.1
=====================================================

r28 is ``make signoff`` from a clean clone of commit 0fac31f, on eight
threads, started 09:41 UTC on 2026-12-25 and took 107 minutes. It is the
first level run with the delay cell before each window read clock's buffer,
the trim's early aim for those read clocks, and the clearance rule for the
rerouted nets near the trunk, with a route that leaves a net too close
refused. The flow's stages before the ECO are those of r20, and the ECO's
steps repeated the hand-run steps of :doc:`r26_trunk_clearance` figure for
figure (first round −9.0 ps, second round −15.3 ps, +1.0 ps after the swaps,
38 and 6 nets under the rule, no shape too close to the trunk in either
round, the 13 trunk nets unchanged).

Verdict
-------

::

    SIGNOFF FAIL pbs (not signed off): 25 passed; failed: routing, slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record
    fail pending/setup/func/SS: nothing fails under the pending row pbs:slack:setup/func/SS: remove the row
    fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row pbs:routing:rules/Metal_Spacing/M6: remove the row
    FAIL  rebuilt      0 of 3 items passed

The two failures under routing and slack are the open items of r20, which no
longer fail: setup at SS is met and the routing check finds no marker. The
views in views/ were still release 1.0's. Every other check passed. All 21
of the project's own steps passed (the clock report, the skew table, the scan
shift simulation on the routed netlist, the four-state simulation, the
targets check and the idle power check, each with its bad input), and the
level failed only on the sign-off step. ``make flow-eco-bad`` refused all
three damaged copies of the ECO's result, the new one with a wire drawn
0.064 um beside the trunk among them.

Against r20
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r28
   * - setup at SS (func)
     - −4.7 ps, 3 endpoints
     - +1.0 ps
   * - setup at TT / FF
     - +137.0 / +212.9 ps
     - +137.6 / +211.0 ps
   * - hold at SS / TT / FF
     - +23.1 / +14.7 / +4.8 ps
     - +24.0 / +13.7 / +4.8 ps
   * - routing markers
     - 1 (M6, beside the trunk)
     - 0
   * - insertion at SS / FF
     - 335.1 / 220.4 ps
     - 335.1 / 220.1 ps
   * - unscheduled skew at SS
     - 52.4 ps
     - 50.4 ps
   * - worst schedule error at SS
     - 12.2 ps
     - 11.5 ps
   * - clock pin slew at TT
     - 44.1 ps
     - 44.1 ps
   * - port skew
     - 30.9 ps
     - 30.4 ps
   * - IR drop VDD / VSS
     - 2.09 / 1.65%
     - 2.09 / 1.65%
   * - idle power
     - 6.57%
     - 6.57%
   * - SLVT share / hold buffers
     - 10.6% / 2.00%
     - 10.6% / 2.00%
   * - cells placed and routed
     - not read
     - 55,973

The window read clocks landed 9.2, 10.4, 10.9 and 11.5 ps early of their
intent at SS, where r20's were 1.1 to 10.4 ps early, and the read-merge-write
loop no longer fails. The worst setup path between two registers at SS
runs from ``u_path0.u_drive.u_weight_im_q.sum_row[5]`` to ``product[31]``,
with its capture register clocked 70.4 ps before its launch register (329.7
against 259.3 ps). It is not the worst setup path overall. In the sign-off
reports of r29 and r35, which rebuilt this layout from the same inputs and
gave the same +0.968 ps as r28, the worst runs from ``rdata_out[16]`` to
``wdata_in[20]`` of ``u_path0.gen_pass[0].u_pass.u_window_ram.u_macro``, the
read-merge-write loop of path 0, pass 0, and this path is third at +4.8 ps.
At FF four schedule rows are more than 15 ps off their intent,
the window read clock of ``u_path0.gen_pass[1]`` at +20.5 ps the most, where the clock
report applies its limit at SS only.

.. image:: r28_final.png
   :alt: r28's final layout, all layers, drawn by scripts/layout_picture.py from its GDS

What was not run
----------------

The ``lock`` check was not applicable, since the clone has no limits beside
it to compare; the committed limits in signoff/ were used. The deck ran on 46
of the die's 228 windows, as the command chooses them. TT is timed by the
command only for setup and hold figures; no view is written for it.
