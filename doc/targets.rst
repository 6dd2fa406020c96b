Make targets
============

Every build has its own work area under ``build/`` and its own targets, so
you can rebuild one without touching the others. ``make ci`` and
``make signoff`` run them in order (README, "Building and testing"). A target
named with ``-bad`` runs its check on a damaged input and passes only if the
check refuses it.

Design and bench
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - step
     - ``pbs``
     - ``pbs_clip_count``
     - ``pbs_3pass``
     - ``pbs_3pass_read_clear``
   * - patched copy of the design
     - none, the design is ``rtl/``
     - ``eco-copy``
     - ``d3-copy``
     - ``rc-copy``
   * - test vectors from the reference model
     - ``cases``
     - made by ``eco-copy``
     - made by ``d3-copy``
     - made by ``rc-copy``
   * - Verilator lint
     - ``lint``
     -
     -
     -
   * - bench runs
     - ``bench``
     - through ``signoff run``
     - through ``signoff run``
     - ``rc-bench``
   * - bench with mutants and coverage
     - ``mutants``
     - through ``signoff run``
     - through ``signoff run``
     - ``rc-mutants``

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - step
     - ``pbs``
     - ``pbs_clip_count``
     - ``pbs_3pass``
     - ``pbs_3pass_read_clear``
   * - synthesis
     - ``flow-synth``
     - ``eco-synth``
     - ``d3-synth``
     - ``rc-synth``
   * - floorplan and placement
     - ``flow-floorplan``, ``place``
     - none, the base's layout
     - ``d3-floorplan``, ``d3-place``
     - none, the derivative's layout
   * - clock tree, again from the placed database
     - ``flow-cts``, ``flow-cts-only``
     -
     - ``d3-cts``, ``d3-cts-only``
     -
   * - global routing alone
     - ``flow-grt-only``
     -
     - ``d3-grt-only``
     -
   * - up to detailed routing, without fill
     - ``flow-route-stage``
     -
     - ``d3-route-stage``
     -
   * - detailed routing and fill alone
     - ``flow-detail-only``
     -
     - ``d3-detail-only``
     -
   * - timing ECO on the routed database
     - ``flow-eco`` (``flow-eco-bad``)
     -
     - ``d3-eco`` (``d3-eco-bad``), ``d3-eco-swaps`` for its tail
     -
   * - functional ECO
     -
     - ``eco-clip-count``, in phases ``eco-clip-count-patch``, ``-route``,
       ``-repair``, ``-route-repairs``, ``-finish``
     -
     - ``rc-eco``, in metal alone, in phases ``rc-eco-patch``, ``-route``,
       ``-coupling``, ``-timing``, ``-finish``
   * - final report and GDS
     - ``flow-final``, ``flow-final-only``
     - ``eco-clip-count-final``
     - ``d3-final``, ``d3-final-only``
     -
   * - root-gate ECO on the final database, in phases ``root-gate-synth``,
       ``-rewire``, ``-route``, ``-finish``, ``-check`` (``-check-bad``); the
       block as handed off
     - ``root-gate``
     - ``root-gate RG_BUILD=clip_count``
     - ``root-gate RG_BUILD=3pass``
     - ``rc-root-gate-check``, the check alone, because the ECO starts from
       the derivative's result
   * - frozen exceptions into the configuration
     -
     - ``eco-except``
     -
     -

Checks on the placed database
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - check
     - ``pbs``
     - ``pbs_clip_count``
     - ``pbs_3pass``
     - ``pbs_3pass_read_clear``
   * - flow through global placement for CI
     - ``ci-place``
     -
     - ``d3-ci-place``
     -
   * - floorplan, scan and spares
     - ``check-floorplan`` (``-bad``)
     -
     - ``d3-check-floorplan`` (``-bad``)
     -
   * - constraints and taps
     - ``early``
     -
     - through ``signoff run --early``
     -

Views and own checks on the routed block
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - check
     - ``pbs``
     - ``pbs_clip_count``
     - ``pbs_3pass``
     - ``pbs_3pass_read_clear``
   * - hand-off views, checked
     - ``views``, ``views-check`` (``views-check-bad``)
     - ``eco-views``
     - ``d3-views`` (``d3-views-bad``)
     - ``rc-views`` (``rc-views-bad``)
   * - insertion, skew and schedule at SS and FF
     - ``clock-report`` (``-bad``)
     - the base target on the ECO build
     - ``d3-clock-report`` (``-bad``)
     - ``rc-clock-report`` (``-bad``)
   * - arrival chain of every macro clock pin
     - ``clock-chain``
     -
     -
     -
   * - skew schedule table
     - ``skew-table`` (``-bad``)
     - the base target on the ECO build
     - ``d3-skew-table`` (``-bad``)
     - ``rc-skew-table`` (``-bad``)
   * - no routed wire beside a clock net that the ECO keeps
     -
     -
     -
     - ``rc-coupling`` (``-bad``), also run by ``rc-eco``
   * - scan shift simulation on the routed netlist
     - ``scan-sim-final`` (``-bad``)
     - the base target on the ECO build
     - ``d3-scan-sim`` (``-bad``)
     - ``rc-scan-sim`` (``-bad``)
   * - four-state simulation
     - ``four-state`` (``-bad``)
     - the base target on the ECO build
     - ``d3-four-state`` (``-bad``)
     - ``rc-four-state`` (``-bad``)
   * - SLVT share, hold buffers and utilization
     - ``check-targets`` (``-bad``), ``checks``
     - the base target on the ECO build
     - ``d3-targets`` (``-bad``)
     - ``rc-targets`` (``-bad``)
   * - idle against full-load power at SS
     - ``idle-power`` (``-bad``)
     - the base target on the ECO build
     - ``d3-idle-power`` (``-bad``)
     - ``rc-idle-power`` (``-bad``)

A blank cell is a step that the build does not run.
``scripts/signoff_level.sh`` gives the variables with which the base's
targets run on the clip-count ECO's build.
