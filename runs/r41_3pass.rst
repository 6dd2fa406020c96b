r41: the three-pass derivative routed, through the timing ECO to sign-off
=========================================================================

r41 continues r40 (:doc:`r36_r40_3pass_clock_tree`) in build/3pass on seven
threads: detailed routing and the timing ECO (``make d3-eco``) at 35813b9 and
c922bf3, the ECO's last swaps again and the final stage at 7307da4, and the
views and the sign-off run at 5eabde3. It was
run stage by stage, not by ``make signoff``, so its figures are those of one
development build. The layout is in ``runs/r41_3pass_final.png``.

Detailed routing ended with no router violation in 24.4 min. The ECO's
first round, routed, left setup at SS at -8.7 ps on 25 endpoints; its second
round routed to -26.4 ps and was dropped. The threshold-voltage swaps then
found no cell left to swap on the worst paths::

    eco swap  round 2: 26 paths below 3.0 ps, 0 swaps tried, 7 kept in all
    eco judge setup func SS routed   worst -8.3 ps, 22 endpoints below 0 ps

Every failing path started at a ``LOG_L`` register of pass 2
(``u_config.log_l[7]`` on path 0, ``log_l[16]`` on path 1) and ended at that
pass's ``floored`` or ``shortfall`` registers. The launch register sits on the
register bank's clock, which is balanced to the datapath's mean, while the
capture registers hang on an early leaf of pass 2's branch: at SS the capture
clock arrived 79 ps before the launch clock (233.4 ps against 312.2 ps with
the 5% derates). The swaps skip registers. The derivative's swaps may now take
launching registers (``ECO_SWAP_REGISTERS``, off for the base), and the tail of
the ECO ran again on the same chosen round (``make d3-eco-swaps``)::

    eco swap  round 2: 10 paths below 3.0 ps, 1 swaps tried, 8 kept in all
    eco judge setup func SS routed   worst 5.4 ps, 0 endpoints below 0 ps

The sign-off run (``signoff run signoff/pbs_3pass.toml --record``) gives
``SIGNOFF PASS pbs_3pass: 29 passed``, with frozen, antenna, levels, faults and
record not applicable.

.. list-table::
   :header-rows: 1

   * - figure (sign-off run unless named)
     - r41
     - release 1.2 (r35), for comparison
   * - synthesized cells, placed cells
     - 58,375 and 62,405, 20 macros
     - 52,789 and 56,292, 16 macros
   * - die, starting utilization (target check)
     - 196.265 x 123.475 um, 24,234 um², 52.8%
     - 182.423 x 114.824 um, 20,947 um², 52.7%
   * - setup, func, SS / TT / FF
     - +5.4 / +141.6 / +210.3 ps
     - +1.0 / +137.6 / +211.1 ps
   * - hold, func, SS / TT / FF
     - +20.8 / +12.7 / +3.7 ps
     - +14.1 / +14.4 / +5.0 ps
   * - setup and hold, shift, SS; hold, shift, FF
     - +4,710.6 and +16.0 ps; +3.7 ps
     - +4,710.7 and +14.1 ps
   * - insertion through the root gate (clock report)
     - 321.7 ps at SS, 208.9 ps at FF
     - 337.4 ps at SS, 220.9 ps at FF
   * - skew among unscheduled registers (clock report)
     - 57.3 ps at SS
     - 52.1 ps at SS
   * - port register skew, clock pin slew
     - 34.7 ps, 38.9 ps
     - 30.8 ps, 44.1 ps
   * - scheduled offsets at SS, worst
     - 18.9 ps (one row over 15 ps)
     - 12.2 ps
   * - static IR drop, VDD and VSS
     - 1.74% and 1.57%
     - 2.09% and 1.65%
   * - power at SS on the workload
     - 226.7 mW, 197.3 mW of it the macros
     - 186.2 mW, 160.2 mW of it the macros
   * - SLVT share, hold buffers (target check on the final database)
     - 11.4%, 2.17%
     - 10.7%, 2.02%
   * - scan chains (shift simulation of the routed netlist)
     - 16 chains of 416 and 417 flops, pass
     - 16 chains of 359 and 360 flops, pass

The worst setup path at SS is the one above, ``u_config.log_l[7]`` to
``u_path0.gen_pass[2].u_pass.floored[11]``, at +5.4 ps. It carries the same
kind of clock imbalance as the base's drive-stage path: a launch clock about
79 ps later than its capture clock. It closes by swaps, not by the tree.

The worst hold at FF, in both modes, is +3.7 ps from
``u_path1.u_lookahead.previous_sample[27]`` into ``u_path1.u_lookahead.u_bank3.u_macro``;
the next ones are into that macro and into the boxcar macro of path 0,
pass 1 (+4.3 to +5.0 ps). Hold at FF around the macros is the risk that the
plan named, and it holds at the ECO's 5 ps repair margin less the routing.

Own checks on r41's build:

* clock report (``make d3-clock-report``): 40 macro clock pins timed of 40 in
  the database; fails one row, ``u_path0.u_lookahead.u_bank2.u_macro/wclk``
  18.9 ps early of its intent at SS. After the ECO's clock step it was 4.5 ps
  early; the routes moved it, and the trim found no slower threshold voltage.
  The shifted-schedule case was refused on the schedule alone;
* skew table (doc/skew_schedule_3pass.rst), and its case with an unknown
  line refused. The first try failed on the clock report's new pin count
  line, which the table's parser did not know; the parser now knows it;
* views built and checked (30 arcs a corner, 0.01 ps at most from the
  block), and the renamed pin and slowed arc refused;
* scan shift simulation of the routed netlist passes on 16 chains, and the
  cut chain is refused;
* four-state simulation on the copy passes (4,278 edges, none with X), and
  the run without a ``clk_dfe`` reset is refused;
* target check passes, and its damaged cases are refused, with the base's
  floorplan beside the derivative's block refused too (with r35's base
  floorplan, since this build folder holds no base);
* ECO checks: the opened net, the removed trunk wire and the wire beside the
  trunk are refused;
* idle power: the first try failed before it measured. The routed
  netlist's workload run flagged ``main1_tvalid`` high at cycle 0 only: it
  rose at the first clock edge, at 407 ps, while ``rst_dfe_n`` was low. The
  bench holds ``rst_dfe_n`` low from time 0, so the reset synchronizer's
  asynchronous set never sees an edge and keeps its random start value until
  the first clock edge, when the output register has already taken its
  input. With other start values (seed 11, or all zero) the run had no
  mismatch. In silicon the set is level-sensitive. The derivative's bench now
  starts both resets released, so that the first line's assertion is an edge
  (``derivative/3pass/4_powerup_reset.patch``); its bench, mutants (30 of 30,
  19 of 20) and coverage (100%) pass again. The check then passed: 6.40%
  (1.79 mW idle against 27.88 mW on the workload, standard cells at SS), root
  gate closed in the idle window, and its case with the clock running in the
  idle window refused. The base's bench holds the same start and passed with
  its own start values; it is frozen and unchanged.

The shared scripts changed for the derivative (the trunk, the schedule, the
ECO's clock, route and swap steps and the ECO's make targets) keep the base's
behaviour by default. Two stages of the base were run again with them from
r35's databases: the clock tree stage from r35's placed database gave a
4_1_cts.odb byte-identical to r35's, and the timing ECO
(``make flow-eco``, eight routing threads) from r35's routed database gave a
5_2_route.odb byte-identical to r35's. The base's other stages, the
clip-count ECO and ``make signoff`` as a whole were not run again.

Not run on r41: ``make signoff`` of the three builds together, the
``--release`` bars, the flow's ``make lvs`` (fails as installed), metal
fill, and chip-level timing with the views. During r41's final stage a copy
refresh gave the copy's sources new dates and the flow began to run again
from synthesis; it was stopped at placement, its synthesis, floorplan and
first placement steps matched r36's databases by checksum, and the final
stage was run from the ECO's database with the flow's single-stage targets.
The copy step now rewrites only the files whose content changed.
