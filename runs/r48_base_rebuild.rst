r48: the base and the clip-count build rebuilt from a clean clone
=================================================================

r48 is the base's part of ``make signoff`` without its checks, run from a
clean clone of commit 33e1a6d in /var/cache on the base's eight threads:
``make flow-clean``, ``make flow-route-stage``, ``make flow-eco``,
``make flow-final`` and ``make eco-clip-count``, all of which passed (5 of
5 steps, 168 min). It shows that the scripts that release 1.4 shares with
the base (the spare script sourced from scan stitching, the schedule's
macro-pin join, the register mean, the ECO route step's metal-only switch,
the trim's and refit's shared procedure, and the timing ECO's closing tail,
off for the base) leave releases 1.1 and 1.2 as r43 built them.

Each file was compared with r43's build of commit 2179e44:

.. list-table::
   :header-rows: 1

   * - build
     - ``5_2_route.odb``
     - ``6_final.odb``
     - ``6_final.v``
     - ``6_final.gds``
   * - ``pbs`` (release 1.1)
     - identical
     - identical
     - identical
     - identical but for the dates
   * - ``pbs_clip_count`` (release 1.2)
     - identical
     - identical
     - identical
     - identical but for the dates

The GDS files differ only in the creation and modification dates that each
library and structure record carries; with those fields masked, all 8,313,400
records of the base and 8,446,729 of the clip-count build are equal.

The sign-off runs, views and own checks of ``make signoff`` were not run on
this clone, because the layouts equal r43's, whose sign-off runs passed.
