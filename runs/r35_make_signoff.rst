r35: make signoff at c308676, release 1.2's own level run
========================================================

r35 is ``make signoff`` from a clean clone of commit c308676 (release 1.2
with r34's views), with build/ empty, on eight threads. It started 20:55
UTC on 2026-12-25. It runs the base level of release 1.1 and then the
clip-count ECO on the base's routed database, each with its sign-off run and
its own checks (scripts/signoff_level.sh).

Base
----

::

    ==== route passed in 2884 s
    ==== eco passed in 2235 s
    ==== final passed in 202 s
    ==== views passed in 166 s
    ==== views_check passed in 63 s
    SIGNOFF PASS pbs: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    ==== signoff passed in 565 s

The base's routed database before and after fill (``5_route.odb``,
``6_final.odb``) is byte for byte r29's, the views equal the committed ones
(rebuilt, 3 of 3), and ``--record`` left runs/signoff.csv unchanged. The
synthesized netlist differs from r29's only in the source paths that Yosys
writes into its attributes. The base's own steps passed: the timing ECO's
damaged copies, the clock report, the skew table (which rewrote only the run
name in doc/skew_schedule.rst, not committed), the scan shift simulation on
the routed netlist, the four-state simulation, the targets check and the
idle power check, each with its bad input (22 steps up to ``idle_power_bad``).

ECO
---

The ECO's patch, placement, clock and scan steps printed the same lines as
r34's, apart from their times (484 cells copied, 232 swept, 42 registers
clocked, chains of 360 and 359).

Every later step printed the same figures as r34's, and the ECO's final
database is byte for byte r34's. The ECO's views equal the committed ones.

::

    ==== clip_count passed in 2518 s
    ==== clip_views passed in 226 s
    ==== clip_views_bad passed in 1 s
    SIGNOFF PASS pbs_clip_count: 29 passed; not applicable: lock, antenna, levels, faults, record

Its figures, which ``--record`` wrote unchanged into runs/signoff.csv:
551 cells added (goal at most 600), 232 removed (at most 250), 0 moved (0),
38 resized (threshold-voltage swaps), 1,442 nets rerouted (at most 1,500);
setup at SS / TT / FF +1.0 / +137.6 / +211.1 ps; hold +14.1 / +14.4 /
+5.0 ps; IR drop 2.09%. The skew table step rewrote only the run name in
doc/skew_schedule_1_2.rst, which the next commit takes in.

The ECO build's own steps then passed, each with its bad input where it has
one: the clock report (insertion through the root gate 337.4 ps at SS, skew
among unscheduled registers 52.1 ps), the skew table, the scan shift
simulation through every chain of the ECO's routed netlist, the four-state
simulation of the patched copy, the targets check and the idle power check
(6.59% of full load at SS).

::

    signoff level took 193 min
    signoff level: 37 passed, 0 failed
