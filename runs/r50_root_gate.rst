r50: the root-gate ECO on the three builds
==========================================

The root gate's enable took the ``clk_frm`` reset synchronizer's output,
which sets asynchronously, through ``pbs_idle``'s
``gate_enable = slot_enable | reset_frm``. A ``rst_frm_n`` assertion with the
gate closed could therefore raise the enable latch's input inside its setup
and hold window, and the ``clk_frm`` reset restores nothing in the
``clk_dfe`` domain. The RTL now takes ``slot_enable`` alone, which the reset
sets at the first ``clk_frm`` edge at which it is in force (design review row
93). The same layouts also held their port registers only to the sign-off
command's 40.7 ps, not the specification's 30 ps (r43: 30.4, 30.8 and
34.3 ps).

Both are mended in each build by one scripted stage on its final database,
``make root-gate RG_BUILD=...`` (eco/root_gate): the reset's input of the
enable's cell moves to a sibling input that gives the cell's function with
the term inactive, the two changed nets are routed again, and clock leaf
buffers are swapped to another threshold voltage until every port register
is within 28 ps of its clock's mean at SS by the step's own timing. Each
configuration has a goal of 30 ps on ``port_skew_ns``.

How it was run
--------------

The machine had been replaced, so build/ started empty. The three layouts
were rebuilt in a clean clone of 8ac90fa (base route 54 min, timing ECO 38
min, final 3 min, clip-count ECO 60 min; derivative synthesis 3 min, route
66 min, timing ECO 84 min, final 4 min, beside each other on 8 and 7
threads). That clone synthesizes the idle controller before the change. The
later commits synthesize the layouts from flow/layout_rtl/pbs_idle.sv, the
same file, and a synthesis of the base at 06e43c6 gave a ``1_synth.odb``
byte for byte the clone's, so the base is the layout that this commit's flow
builds. The derivative's copy takes the same substitution, and its synthesis
was not repeated to compare. The
ECO, views, sign-off runs and own checks then ran in the development tree at
the commits of this record on copies of the clone's results. ``make signoff``
from a clean checkout was not run for this record.

The ECO
-------

.. list-table::
   :header-rows: 1

   * - build
     - reset term
     - rewired to
     - route
     - port skew swaps (SS, this step's timing)
   * - ``pbs``
     - ``_56129_/D`` (AND4), the synchronizer's QN
     - the net of ``A``
     - 2 nets, no router violation
     - 32.0 to 27.0 ps: ``clkbuf_4_12__f``, ``clkbuf_4_8__f`` and
       ``clkbuf_3_6_0`` of ``clock_config``, LVT to SLVT (the decoder's
       ``in0_tuser`` registers)
   * - ``pbs_clip_count``
     - the same
     - the same
     - 2 nets, no router violation
     - 32.6 to 27.6 ps, the same three swaps
   * - ``pbs_3pass``
     - ``_062416_/D`` (OR5), ``reset_frm`` through one inverter
     - the net of ``A``
     - 2 nets, no router violation
     - shift mode 36.4 to 26.0 ps: ``clkbuf_1_0__f`` and ``clkbuf_0`` of
       path 0's ``G_MAIN`` register clock and a pass 2 leaf of path 0, LVT
       to RVT, and both ``clk_frm`` leaves, LVT to SLVT; then the functional
       mode 22.9 ps, no swap

The swaps left the worst setup and hold of the step's own timing as they
were (+1.0 and +4.8 ps in the base, +1.0 and +5.0 ps in the clip-count
build, +5.8 and +5.0 ps in the derivative, and +3.9 ps hold in its shift
mode).

The step first ran in the functional mode alone. The derivative's sign-off
run then measured 37.1 ps in shift mode at SS, where the ``clk_frm``
registers share ``scan_clk`` with the ``clk_dfe`` ones (24.3 ps in the
functional mode), so the step now runs in shift mode first. The base and the
clip-count build, run again through the new order, gave a ``6_final.odb``
byte for byte the first one's, whose sign-off runs are below. In the
derivative the step's own set of port registers puts ``u_idle.drain_count[15]``
26.0 ps from the mean, and sign-off 34.0 ps, so its 28 ps aim does not
reach the sign-off figure there. The root-gate check then walked
the enable of every clock gate (31 in the base and the clip-count build, 35
in the derivative): no asynchronous reset reaches one that it does not
restore. Run on each build before the ECO it fails on the root gate's
``clk_frm`` term alone, as expected. It also found that the ``clk_dfe``
reset closes the response queue's gate through the drive stage's valid
flag, which it allows with its reason (design review row 94).

Sign-off
--------

::

    SIGNOFF PASS pbs: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS pbs_clip_count: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN pbs_3pass (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbs``
     - ``pbs_clip_count``
     - ``pbs_3pass``
   * - setup func SS / TT / FF, ps
     - +1.0 / +137.6 / +211.0
     - +1.0 / +137.6 / +211.1
     - +5.8 / +147.9 / +213.9
   * - hold func SS / TT / FF, ps
     - +23.3 / +13.7 / +4.8
     - +14.1 / +14.4 / +5.0
     - +23.3 / +13.2 / +5.0
   * - setup and hold, shift, SS, ps
     - +4,706.3, +17.8
     - +4,708.2, +14.1
     - +4,715.9, +11.7 (hold +4.5 at FF)
   * - port register skew (goal 30 ps)
     - 26.8 ps
     - 27.1 ps
     - 34.0 ps in shift mode (``u_idle.drain_count[15]``), 24.3 ps func
   * - frozen against the flow's result
     - 0 added, removed or moved, 3 resized, 2 nets rerouted
     - against release 1.1's database as before, the 3 swaps excepted
     - 0 added, removed or moved, 5 resized, 2 nets rerouted
   * - static IR drop
     - 2.09%
     - 2.09%
     - 2.54%

The first sign-off run of each build failed on ``rebuilt``, because the
committed views were the earlier layouts', and on ``frozen`` for the swapped
buffers. The views were committed from this run's view targets and the
swapped buffers listed as frozen exceptions, and the second run of each
build passed every check but the derivative's port skew goal, which is in
signoff/pending with its figure (two attempts: 37.1 and 34.0 ps). Equivalence with each build's own synthesis of the RTL,
the RTL comparison and the gate-level bench, including the new test of a
``clk_frm`` reset asserted with the gate closed, passed in every build.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - ``pbs``
     - ``pbs_clip_count``
     - ``pbs_3pass``
   * - insertion SS / FF, ps
     - 335.1 / 220.1
     - 337.4 / 220.9
     - 328.7 / 206.3
   * - skew among unscheduled registers at SS
     - 50.6 ps
     - 52.1 ps
     - 58.7 ps
   * - worst schedule offset at SS
     - 11.5 ps
     - 12.2 ps
     - 9.4 ps
   * - SLVT share, hold buffers
     - 10.6%, 2.00%
     - 10.7%, 2.02%
     - 11.2%, 1.78%
   * - idle standard-cell power
     - 6.61%
     - 6.64%
     - 6.43%

Each check also refused its bad input, as did the root-gate check. The
scan shift simulation passed through the 16 chains of each final netlist and
the four-state simulation of each build passed. In the level script the
clip-count build's clock report and skew table first failed on a doubled
path, which was fixed, and then ran with the others.

Clear-on-read ECO
-----------------

``make rc-eco`` on the derivative after the root-gate ECO joined the same
170 spares, routed with no violation and met hold at FF in both modes, but
missed setup at SS by 67.4 ps on 23 endpoints (r47's fourth try: 65.6 ps).
The root-gate check passed on its final database, and its sign-off run
gave::

    SIGNOFF FAIL pbs_3pass_read_clear (not signed off): 27 passed; failed: goals, record; open: slack, rebuilt

Frozen passed with no cell added, removed, resized or moved and 288 nets
rerouted, and equivalence, RTL, gate-level bench, routing and DRC passed.
Its port skew goal fails on the derivative's 34.0 ps, and ``record`` on the
missing row of a build never recorded; both are now pending rows. Its own
checks were not run.

Not run or not judged
---------------------

- ``make signoff`` from a clean checkout of this commit. ``.ci/run`` passed
  its 27 steps in a clean clone of 34b70ba with no HOME in 2,214 s, beside
  the sign-off runs of this record.
- The step's port register set is its own walk from the ports. It gave the
  sign-off figure within 1 ps in the base and the clip-count build and about
  8 ps inside it in the derivative's shift mode, and that difference was
  not traced.
