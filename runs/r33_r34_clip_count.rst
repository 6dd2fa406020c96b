r33 and r34: the clip-count ECO with the main flags split
=========================================================

Both are ``make eco-clip-count`` in one clean clone of the ECO's scripts,
on r29's final database and synthesis (linked as build/flow), eight threads
for routing and four for the other steps. They follow r32
(:doc:`r32_clip_count`) with these changes:

* the RTL patch registers the main I and Q clip flags apart beside
  ``main_round`` and joins them on the next edge (6f679b7), so that the new
  logic in ``main_round``'s cycle is one compare, as sat() already makes;
* new registers are pulled only by the cells that drive their inputs;
* setup repair holds the start cells while it sizes new cells and adds
  buffers, and then swaps threshold voltage only;
* the swept gates are listed under ``frozen.except``.

r33
---

r33 ran at 6f679b7. The patch copied 484 cells (442 gates and 42
registers) and swept 232. The first route left 7 nets within the LEF's
spacing of the trunk, and the second, with the clearance rule on those 7,
left one more; the third was clean. The design-rule step then stopped the
stage: repair_design sized four start inverters (``_94437_``,
``_94441_``, ``_94901_``, ``_94905_``, INVx1 to INVx2), which
``-match_cell_footprint`` does not prevent on ASAP7. Their nets had taken
new loads from the clip flags' gates, which r33's placement had put toward
the centre of the reset net's pins: a new cell was pulled by every pin of
every net it touched. On r33's patch, the new cells' nets measured 12.6 mm
of half-perimeter wire after legalization.

Changes for r34 (9643fc5, d8f475b):

* a new cell is pulled by the driver of each input net and the loads of
  each output net, and a net of more than eight loads pulls only a cell
  that has nothing else. On r33's patch the new nets then measured 8.3 mm;
* a start cell that repair_design sizes takes its master back, a BUFx4
  drives its net, and the repair runs again with those cells held;
* the threshold-voltage pass of setup repair skips the last-gasp phase,
  which in r34's first try upsized 23 cells, one of them the start cell
  ``_53291_`` (AND3x2 to AND3x4), and a start cell sized there takes its
  width back.

r34
---

r34's patch, placement, clock, scan and first route ran at 9643fc5; the
repairs, their route and the finish at d8f475b, from the first route's
database.

::

    eco patch  copied 484 cells; swept 232
    eco place  207 new inputs moved to a nearer buffered copy of their net
    eco place  placed 484 new cells, the farthest 5.6 um from its aim
    eco scan   chain lengths after: 360 (chains 0 to 12) and 359 (13 to 15)
    eco route  997 nets lose their wires; 2 nets within the LEF's spacing of the trunk;
               routed again with the clearance rule: no shape too close, 13 trunk nets unchanged
    eco drv    before repair: 64 slew and 0 capacitance violations; 31 cells added;
               no start cell sized
    eco hold   func: -24.4 ps before, +5.0 ps after (36 cells); shift: no cell
    eco setup  -128.2 ps, 119 endpoints before; -79.5 ps after sizing new cells and
               buffering; -0.5 ps, 1 endpoint (u_path0.u_drive.slot_clipped) after
               threshold-voltage swaps; 38 start cells swapped, none resized
    eco route  (repairs) 83 cells legalized; routing complete, no router violations;
               no routed shape within the LEF's spacing of the trunk
    eco judge  setup func SS +1.0 ps, hold func SS +14.1 ps (the ECO's own extraction)

Sign-off
--------

``signoff run signoff/pbs_clip_count.toml -j 8`` on r34's build, with the
views of ``make eco-views`` copied into views/clip_count/: every check
passed, and each failure was a pending row under which nothing failed any
more. With those rows removed, ``signoff run signoff/pbs_clip_count.toml
--record -j 8``::

    SIGNOFF PASS pbs_clip_count: 29 passed; not applicable: lock, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r34
     - goal or limit
   * - ``cells_added``
     - 551
     - at most 600
   * - ``cells_removed``
     - 232
     - at most 250
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 38 (threshold-voltage swaps)
     - none
   * - ``nets_rerouted``
     - 1,442
     - at most 1,500
   * - setup, func, SS / TT / FF
     - +1.0 / +137.6 / +211.1 ps
     - no violation
   * - hold, func, SS / TT / FF
     - +14.1 / +14.4 / +5.0 ps
     - no violation
   * - IR drop
     - 2.09%
     - at most 3%

The worst setup path at SS (func) is the base's own, from ``rdata_out[16]``
to ``wdata_in[20]`` of ``u_path0.gen_pass[0].u_pass.u_window_ram.u_macro``
(the read-merge-write loop of path 0, pass 0), at +1.0 ps. That path was read
from the sign-off reports of the release run on r34's build and of r35,
which rebuilt it byte for byte (+1.012 ps in both). The worst hold path at
SS and TT now runs from a ``CLIPS`` bit into the scan input of a response
queue entry.

Own checks on r34's build
-------------------------

The clip steps of scripts/signoff_level.sh, run on r34's build after the
sign-off run, each with its bad input refused: views check, clock report
(insertion through the root gate 337.4 ps at SS, skew among unscheduled
registers 52.1 ps, all 32 macro pins within 12.2 ps of intent), skew table
(doc/skew_schedule_1_2.rst, written again with the run named), scan shift
simulation through every chain of the routed netlist (passes), four-state
simulation of the patched copy (passes), SLVT share 10.7%, hold buffers
2.02% of cell area, utilization 57.6%.

The idle power check then passed too: standard-cell power with the datapath
clock stopped is 6.59% of full load at SS (1.62 mW against 24.60 mW), with
98.9% of the pins annotated; its damaged case was refused. The tally of the
twelve clip steps: ``clip checks: 12 passed, 0 failed``.

Checks of this change seen to fail
----------------------------------

* The start-width check of the repair steps stopped r33 (``_94437_``
  INVx1 to INVx2) and r34's first setup step (``_53291_`` AND3x2 to
  AND3x4), each time on a real fault.
* eco/clip_count/frozen_except.py refused a list with a name that is no
  cell name (``a"b``), with exit status 1.
* After the two steps above were changed (sized start cells take their size
  back), the design-rule and setup steps were run again on r34's databases
  with the shared procedure and gave the same figures (31 cells added; -0.5
  ps, 38 start cells swapped, none resized).

runs/r34_final.png shows r34's final layout (``scripts/layout_picture.py``
on its GDS). At this scale it is not told apart from release 1.1's: the
ECO keeps every start cell in place.
