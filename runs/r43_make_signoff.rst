r43: make signoff at 2179e44, release 1.3's own level run
=========================================================

r43 is ``make signoff`` from a clean clone of commit 2179e44, with build/
empty. It started 07:42 UTC on 2026-12-26 and took 201 minutes. The
base of release 1.1 and then the clip-count ECO of release 1.2 run on eight
threads, as in r35, and the three-pass derivative runs beside them on seven
(scripts/signoff_level.sh starts scripts/signoff_3pass.sh in the
background). The three sign-off runs take turns on one lock, because each
records its figures in runs/signoff.csv.

Verdicts
--------

::

    SIGNOFF PASS pbs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS pbs_clip_count: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS pbs_3pass: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    signoff level took 201 min
    signoff level: 38 passed, 0 failed

The lock check is not applicable in a clone that has no locked limits beside
it; CI compares the lock on every landing, and the release runs in the
project's workspace compared it. ``--record`` left runs/signoff.csv
unchanged for all three builds. The skew table steps rewrote only the run
name in doc/skew_schedule.rst, doc/skew_schedule_1_2.rst and doc/skew_schedule_3pass.rst,
which the next commit takes in.

Base
----

::

    ==== route passed in 2859 s
    ==== eco passed in 2357 s
    ==== final passed in 214 s
    ==== views passed in 175 s
    ==== signoff passed in 584 s

The base's ``5_2_route_noeco.odb``, ``5_2_route.odb``, ``5_route.odb`` and
``6_final.odb`` are byte for byte r35's, so the shared scripts' changes for
the derivative (each off for the base) and the clock step's fit moved into
flow/eco_schedule.tcl leave the base as it was. Its views equal the committed
ones, and its own steps passed, each with its bad input.

Clip-count ECO
--------------

::

    ==== clip_count passed in 2917 s
    ==== clip_views passed in 219 s
    ==== clip_signoff passed in 678 s

The ECO's final database is byte for byte r35's (and so r34's), and its
views equal the committed ones. The ECO took 2917 s against r35's 2518 s,
with the derivative's runs beside it. Its own steps passed, each with its bad
input: the clock report, the skew table, the scan shift simulation through
every chain of the ECO's routed netlist, the four-state simulation of the
patched copy, the target check and the idle power check.

Three-pass derivative
---------------------

::

    ==== d3_synth passed in 171 s
    ==== d3_route passed in 3167 s
    ==== d3_eco passed in 3679 s
    ==== d3_final passed in 222 s
    ==== d3_views passed in 264 s
    ==== d3_signoff passed in 824 s

The derivative's routed database before its ECO (``5_2_route_noeco.odb``)
is byte for byte r41's, its ECO printed r42's refit, trim and swap lines,
and its ``5_2_route.odb``, ``5_route.odb`` and ``6_final.odb`` are byte for
byte r42's, so its figures are r42's (:doc:`r42_3pass_refit`). Its views
equal the committed ones. Its own steps passed, each with its bad input: the
floorplan check, the ECO's damaged copies, the views check, the clock report
(worst schedule offset 11.3 ps at SS, insertion 321.7 ps at SS), the skew
table, the scan shift simulation through all 16 chains of the routed
netlist, the four-state simulation on the copy, the target check (with the
base's floorplan beside the derivative's block refused) and the idle power
check (6.40% of full load at SS, 1.78 against 27.88 mW).

::

    signoff 3pass took 162 min
    signoff 3pass: 24 passed, 0 failed
