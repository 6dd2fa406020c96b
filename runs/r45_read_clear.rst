r45: the clear-on-read ECO in metal
===================================

r45 is the first run of the clear-on-read ECO (``make rc-eco``, phases
``rc-eco-patch``, ``-route``, ``-timing`` and ``-finish``) on seven threads,
in build/read_clear, on r44's layout of the derivative with spares
(:doc:`r44_3pass_spares`). A trial on r44's routed database before its timing
ECO came first and is part of this record. Neither is a release: r44 is not
signed off.

Patch and route
---------------

The patch step built the change from 89 spares of 13 clusters, 12.8 um from
their cones on average and 33.7 um at most (a read value bit's gate), and
joined four spare flip-flops to clock leaves near the register bank:

::

    clock pbs_spare_c16_ff1 on clock_delay_153_net12878
    clock pbs_spare_c16_ff0 on clock_delay_45_net12770
    clock pbs_spare_c17_ff1 on clknet_4_7_0_clock_config
    clock pbs_spare_c17_ff0 on clock_delay_45_net12770
    spares used 89

The route step, told that the change is metal-only, found no new or changed
cell, destroyed the wires of 55 nets and routed 144 in 1,072 s with no router
violation, the clock trunk held unchanged:

::

    eco route     11 s  0 cells moved or new, wires of 55 nets destroyed
    eco route   1052 s  routing complete, no router violations
    eco route   1072 s  10 held trunk nets unchanged

The flow's final stage then wrote the GDS from the routed database. On a
trial of the same patch on r43's global placement with spares, equivalence
against the new synthesis with its clear registers named after their spares
passed (6 of 6), and so did the RTL comparison (6 of 6).

Timing
------

The clear misses its one cycle at SS by about 300 ps:

.. list-table::
   :header-rows: 1

   * - figure
     - first attempt (trial)
     - second attempt (r45)
   * - accepted read formed from
     - the queue entries' gate enables
     - the queue pointers
   * - clear of path 0, setup at SS
     - -279.5 ps
     - -300.1 ps
   * - clear of path 1, setup at SS
     - -346.5 ps
     - -277.9 ps
   * - the change's endpoints, hold at FF, func and shift
     - +35.5 ps
     - +35.4 ps
   * - hold at FF of the block, func and shift
     - +3.0 and -1.8 ps (before the timing ECO)
     - +5.0 and +4.9 ps

In the second attempt the worst path starts at the address register
``u_config.u_decoder.fields[32]`` (clock at 325 ps), whose output now drives
nine pins with a 178 ps edge. It then passes seven spare gates of the decode
and the clear (478 to 945 ps), two spare buffers to the counters (1,089 ps),
the ``AND2`` that drives the 15 moved reset pins (1,170 ps), the counter
bit's own last gate and bit 0's ``OR2`` built from a ``NOR2`` and an
inverter, and arrives at 1,317 ps against about 1,017 ps. The first attempt
started at the queue's entry enables, which arrive at about 710 ps. Spare
gates are RVT x1 cells with one to three loads each, and about 13 of them
stand between the registers and the counters, at 45 to 90 ps each.

What is open
------------

- The one-cycle clear path misses at SS by about 300 ps in both attempts.
  The read needs an AND of nine register bits and the queue's room, which
  takes at least five levels of two-input spare gates before the clear and
  four after it; at 45 to 90 ps for each RVT spare gate that leaves the
  one-cycle path short even with the fewest levels, so a third attempt of
  the same kind was not made. The next attempt is the register stage that
  the plan gives as its answer. With it the counter restarts one edge later
  from the flags of both edges, and a read taken while the clear is pending
  can no longer simply return zero when the edge after the read was a
  datapath edge, so the interface's rules and the bench must be written for
  the stage first.
- The views of the ECO build were not built, and its sign-off run covered
  only the checks below; the own checks were not run on it.

Sign-off, in part
-----------------

``signoff run signoff/pbs_3pass_read_clear.toml --only
lock,frozen,equiv,rtl,design,structure,routing,drc`` on r45's final database:

::

    PASS  lock         1 of 1 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       10 of 10 items passed
            note: clock_tree: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed

The frozen check's figures: 0 cells added, 0 removed, 0 resized and 0 moved,
163 nets rerouted, against the configuration's goal of at most 300 (the 144
nets that the patch step touches and as many neighbours again). Its except
list names only the four spare flip-flops that the change clocks.
