r49: the derivative with spares rebuilt from a clean clone
==========================================================

r49 is ``bash scripts/signoff_3pass.sh`` in a clean clone of commit 194dcbf
in /var/cache, on seven threads: the derivative from its copy to GDS with
spares, the timing ECO with its closing tail, views, the sign-off run in
full and the own checks. It started at 20:57 UTC and reached the sign-off
verdict after 203 min, beside the r48 rebuild and the r47 tries.

Sign-off
--------

::

    SIGNOFF PASS pbs_3pass: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in the clone because no locked limits sit
beside it; in the development work area the same configuration's lock check
passed against them (r46). Setup at SS / TT / FF is +5.8 / +147.9 /
+213.9 ps, hold in the functional mode at SS / TT / FF +23.3 / +13.2 /
+5.0 ps, hold in shift at SS and FF +9.4 and +4.7 ps, cell area
8,353.2 um², power 226.8 mW at SS and IR drop 2.54%.

Against r46
-----------

The ECO's choices were r46's: the second round (-20.2 ps at SS before the
swaps), four swaps, the split of ``net11491`` onto ``split_eco_1``, and the
three launch clock swaps to +5.8 ps. The committed views, the netlist and
the GDS are r46's:

.. list-table::
   :header-rows: 1

   * - file
     - against r46
   * - ``pbs.lef``, ``pbs_SS.lib``, ``pbs_FF.lib``, ``pbs.v`` (views)
     - identical
   * - ``6_final.v``
     - identical
   * - ``6_final.gds``
     - identical but for the library and structure dates
   * - ``3_3_place_gp.odb``, ``4_1_cts.odb``
     - identical
   * - ``5_1_grt.odb`` and every database after it
     - different bytes, same cells, masters, locations and connections
       (compared at ``5_1_grt.odb``), same routed wire length

From the global route on, the databases differ although the design in them
does not. The clock tree stage wrote the macros' two ``set_timing_derate``
lines for ``fakeregfile_64x64`` in another order in ``4_cts.sdc``, which is
the only difference found in the inputs of the global route; the cause of the
databases' other bytes was not found. The sign-off command judges the
netlist, views, GDS and its own extraction, which are the same.

Own checks
----------

The clock report (insertion 328.7 ps at SS and 206.3 ps at FF, skew among
unscheduled registers 69.3 ps of 80, every macro clock pin within 15 ps of
its intent at SS), the scan shift simulation, the four-state simulation,
the target check and idle power (6.43% of full load against 15%) passed,
and the clock report, skew table, scan and four-state checks refused their
bad inputs. The target check's bad case failed as a step for the reason of
r44 and r46: its case that mixes in the base's floorplan found no base build
in this clone (``check_targets: no base floorplan to mix in``), while every
other damaged case was refused. Idle power refused its bad input too. The
script's summary: ``signoff 3pass: 23 passed, 1 failed`` (the target
check's bad case). The skew table that the run wrote was not taken
into doc/, because its heading names a make signoff run.
