r44: the derivative laid out again with spare cells
===================================================

r44 is ``bash scripts/signoff_3pass.sh`` in build/3pass on seven threads at
commit 13fb096 with the working tree of this record: the derivative from
its copy to GDS with spare cells, its timing ECO, views, sign-off run and
own checks. It is the first layout of ``pbs_3pass`` with spares
(specification, "Spare cells of the derivative") and is not a release. Two
earlier starts of the same run were stopped and are part of this record.

.. image:: r44_3pass_spares.png

The picture (``make d3-picture``) shows the 62 spare clusters in red over
the final layout: three rows of twelve in the logic band, four along
each edge of the band, and one at the middle of each of the 18 macro
channels.

Spare cells
-----------

``flow/spares.tcl`` placed the clusters at the end of global placement:

::

    spares: 62 clusters of 16 cells (992 spare cells) on a 16.0 um grid of 12 x 7 points, 18 of them moved into channels, 22 points over macros dropped

The floorplan and scan check on the placed database, and its three damaged
copies:

::

    spare clusters 62, spare cells 992 (1.66% of 59694 placed cells), tie cells 62
    largest gap between clusters 19.44 um (pbs_spare_c52), farthest row site 25.39 um from a cluster (at 194.1, 122.1 um)
    FLOORPLAN CHECK PASSED
    FAIL: spare cluster pbs_spare_c31 is missing
    FAIL: flop without scan: c31_ff0 (DFFHQNx1_ASAP7_75t_R)
    check_floorplan refused the three damaged copies as expected

Faults found on the way
-----------------------

The first start stopped at the clock tree. The floorplan check and CI's
placement check, run on its placed database, showed that the script left
the spare flip-flops' clock pins open (it tied only pins of signal type, and
a clock pin is of clock type) and that 930 spares had no supply, because
``global_connect`` skips a dont_touch cell (ODB-0383). The script now ties
every pin that is not a supply and joins the supplies before it sets
dont_touch. CI's placement check leaves the spare clock pins out of its
unclocked-pin count.

The second start stopped in the clock tree step (``invalid command name
"NULL"`` in clock_schedule.tcl): the macro pin join took the register
nearest to each macro clock pin, and a dummy load of the tree, which has no
clock pin, stood nearest to one. The join now skips cells without a clock
pin. A probe on the placed database also showed that the 124 unused spare
flip-flops, whose clock pins are tied, have an arrival of -INF, which would
have made the register mean of the ECO's clock steps -INF. The register
mean, the clock chain and the clock report leave them out. The base has
neither case, so its steps pick as before.

The base runs the same scripts, so its stages were run again on r43's
databases of the base with the changed scripts, on the base's eight threads:
global placement with scan stitching, which now sources the spare script
(``3_3_place_gp.odb``), the clock tree stage with the schedule's join
(``4_1_cts.odb``), the timing ECO's clock step with its register mean
(``eco/2_clock.odb``) and its first route, whose step gained the metal-only
switch (``eco/5_route.odb``). Each database is byte for byte r43's.

Timing
------

Placement moved cells by at most 6.6 um around the clusters, as without
them. After the clock tree, setup repair met 0 ps, and hold repair left one
scan input 12.9 ps short of its 10 ps margin, which global routing's repair
met. At global routing setup stood at -33.5 ps (-38.7 ps in r40), on the
same pass 2 ``floored`` registers as before. The timing ECO then chose its
second round (-20.2 ps at SS), the refit moved five macro clock pins, and
the swaps of the launching ``LOG_L`` registers reached -5.3 ps with 7
endpoints below zero, where r42 reached +4.8 ps. The fourth round found no
swap left on the path.

.. list-table::
   :header-rows: 1

   * - figure
     - r42 (release 1.3)
     - r44
   * - setup, func, SS / TT / FF
     - +4.8 / +141.3 / +210.1 ps
     - -5.3 / +147.9 / +213.9 ps
   * - hold, func, SS / TT / FF
     - +20.8 / +12.7 / +3.7 ps
     - +20.9 / +11.5 / +5.0 ps
   * - setup and hold, shift, SS; hold at FF
     - +4,710.6 and +15.4 ps; +3.7 ps
     - +4,711.4 and +11.9 ps; +4.4 ps
   * - insertion through the root gate, SS / FF
     - 321.7 / 208.6 ps
     - 328.6 / 206.3 ps
   * - skew among unscheduled registers
     - 58.2 ps
     - 62.1 ps
   * - worst schedule offset at SS
     - 11.3 ps
     - 9.6 ps
   * - IR drop
     - 1.74% on VDD
     - 2.54%
   * - power at SS
     - 226.7 mW
     - 226.8 mW
   * - cell area
     - 8,253.6 um²
     - 8,353.0 um²
   * - wire length
     - 366,502 um
     - 369,959 um

Sign-off
--------

::

    FAIL  rebuilt      0 of 3 items passed
            fail views/3pass/pbs.lef: differs from build/3pass/views/pbs.lef
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 19 pins over; worst _072067_/A 0.3278 ns (at most 0.32), _072068_/A1 0.3278 ns (at most 0.32)
    FAIL  slack        41 of 42 items passed
            fail setup/func/SS: -0.005343 ns (at least 0), u_config.log_l[7]$_SDFF_PP0_/QN to u_path0.gen_pass[2].u_pass.floored[11]$_DFF_P_/D; 7 of 14941 endpoints miss, by 0.03107 ns in all
    SIGNOFF FAIL pbs_3pass (not signed off): 26 passed; failed: slack, electrical, rebuilt

The views differ because the layout is new; they were not committed, since
the layout is not signed off. The slew misses are on one net
(``net11491``), a ``BUFx10`` placement buffer driving 106 pins, whose far
pins see 328 ps at SS against 320 ps. Every other check passed, among them
equivalence, the RTL comparison, gate-level simulation, crossings, routing,
DRC and LVS. The sign-off run's record rows were not kept, so
runs/signoff.csv still holds release 1.3's figures.

Own checks
----------

Every own check passed and refused its bad input, except the target
check's case that mixes in the base's floorplan, which found no base build in
this development work area (build/flow was empty), so that case did not run:

- clock report at SS and FF: insertion 328.6 and 206.3 ps, skew among
  unscheduled registers 62.1 ps, every macro clock pin within 9.6 ps of its
  intent at SS, 124 unused spare flip-flops left out;
- scan shift simulation on the routed netlist through all 16 chains;
- four-state simulation after reset;
- targets: SLVT 11.2% of cells, hold buffers 1.78% of cell area, starting
  utilization 52.8%;
- idle power: 6.42% of full load at SS, the root gate stopped.

The run took 181 min, with the two stopped starts before it and other runs
beside it.

What is open
------------

- Setup at SS misses by 5.3 ps on the path of r42's worst (a pass 2
  ``LOG_L`` register to that pass's ``floored`` registers, whose clock is
  about 79 ps early of the bank's), after the spares pushed the logic of
  the band aside. This is the first attempt at the layout with spares.
  The sign-off report gives the cause: the launching ``LOG_L`` register's
  clock arrives at 311.5 ps (behind the bank's active gate, near the
  register mean of 301 ps) and the capturing ``floored[11]`` register's at
  230.8 ps, 80.7 ps earlier, behind pass 2's gate of path 0; the data path
  takes 637 ps. The planned next attempt moves those ``floored`` registers'
  leaves later by a group row of the skew schedule, which the clock step
  and the clock report already handle, within the hold of the paths that
  they launch.
- One placement buffer's net breaks the 320 ps slew limit at its far pins.
- The views in views/3pass/ are release 1.3's, and the skew table in the
  document "Skew schedule of the three-pass derivative" was put back to
  release 1.3's after the run rewrote it.
