r42: the derivative's macro clock pins refitted after the ECO's route
=====================================================================

r42 continues r41 (:doc:`r41_3pass`) in build/3pass on seven threads, from
r41's chosen ECO round. It is the second attempt at the clock report's one
miss in r41: the write clock of path 0's lookahead bank 2
(``u_path0.u_lookahead.u_bank2.u_macro/wclk``), 18.9 ps early of its intent
at SS against the limit of 15 ps. The first attempt was the trim, which found
no slower threshold voltage. It was run stage by stage (``make d3-eco-swaps``,
the final stage, views, sign-off run and own checks), not by ``make signoff``.

Cause
-----

A probe walked the pin's clock path on the ECO's clock-step database with
the parasitics that the clock step timed (the routes before the ECO), and on
r41's final database with its own extraction, at SS:

.. list-table::
   :header-rows: 1

   * - point on the path
     - clock step (timed)
     - r41 final
   * - tap net driver ``clkbuf_0_clock_tap_ne_net`` output
     - 201.2 ps
     - 203.0 ps
   * - early buffer ``clock_early_11`` input, arrival and slew
     - 219.8 ps, 66.8 ps
     - 211.3 ps, 44.1 ps
   * - early buffer output (``BUFx8`` at RVT)
     - 293.3 ps
     - 276.7 ps
   * - the pin
     - 297.0 ps
     - 280.9 ps

The ECO's first round rerouted the tap net, whose wire to this buffer then
took 8.3 ps instead of 18.6 ps, and its sharper edge took 8 ps off the
buffer. The pin moved 14 ps early after the clock step had fitted it 4.5 ps
early; its buffer was already at RVT, the slowest threshold voltage, so the
trim had nothing left. The other pins on the tap net moved the same way but
had slower threshold voltages to take.

Change
------

The derivative's ECO gains a refit step after its chosen round
(flow/eco_refit.tcl, ``ECO_REFIT`` 1; the base leaves it off). On the chosen
round's own extraction, each pin is fitted by the threshold voltages of its
own cells alone; a pin that no such choice brings into its window is fitted
again as the clock step fits it, and every other pin's cells are put back.
The routing step then routes the changed cells' nets, and the routed result
is extracted and handed to the trim as the chosen round. The clock step's fit
procedures moved into flow/eco_schedule.tcl unchanged, so that both steps use
them.

::

    eco refit  refit u_path0.u_lookahead.u_bank2.u_macro/wclk  intent +0 ps, goal +0.0 ps (-10.0/+0.0), error -18.8 ps to -8.2 ps, BUFx2_ASAP7_75t_SL
    eco refit  refit 6 macro clock pins, delay cells added 2, removed 1, 1 still outside their window
    eco route  7 new or changed cells, 62399 locked
    eco route  7 cells moved or new, wires of 9 nets destroyed
    eco route  routing complete, no router violations           (901 s)
    eco trim   trim 2 u_path0.u_lookahead.u_bank2.u_macro/wclk  intent +0 ps, goal +0.0 ps (-10.0/+0.0), error -2.8 ps to -2.8 ps, BUFx2_ASAP7_75t_SL
    eco trim   trim pass 2: 0 cells swapped, 4 macro clock pins outside their window
    eco swap   round 2: 10 paths below 3.0 ps, 1 swaps tried, 8 kept in all
    swaps: worst setup at SS +4.8 ps, 0 endpoints below 0

The six refitted pins are the ones outside the ECO's own windows, which are
narrower than the clock report's 15 ps. The one left outside is the read
clock of path 1, pass 1's boxcar, at +10.6 ps of a window of 10 ps, as in
r41. After the route the trim leaves four pins outside the ECO's windows,
the worst the read clock of path 0's lookahead bank 1 at -11.3 ps: the
rerouted tap net moved the pins that share it, which had been inside.

Results
-------

The final stage, the views and the sign-off run
(``signoff run signoff/pbs_3pass.toml --record``) then ran on the new routed
database: ``SIGNOFF PASS pbs_3pass: 29 passed``, with frozen, antenna,
levels, faults and record not applicable. The Liberty views changed with the
block's timing and are committed; the LEF did not change.

.. list-table::
   :header-rows: 1

   * - figure (sign-off run unless named)
     - r42
     - r41
   * - placed cells, cell area
     - 62,406, 8,253.6 um²
     - 62,405, 8,253.6 um²
   * - setup, func, SS / TT / FF
     - +4.8 / +141.3 / +210.1 ps
     - +5.4 / +141.6 / +210.3 ps
   * - hold, func, SS / TT / FF
     - +20.8 / +12.7 / +3.7 ps
     - +20.8 / +12.7 / +3.7 ps
   * - setup and hold, shift, SS; hold, shift, FF
     - +4,710.6 and +15.4 ps; +3.7 ps
     - +4,710.6 and +16.0 ps; +3.7 ps
   * - insertion through the root gate (clock report)
     - 321.7 ps at SS, 208.6 ps at FF
     - 321.7 ps at SS, 208.9 ps at FF
   * - skew among unscheduled registers (clock report)
     - 58.2 ps at SS
     - 57.3 ps at SS
   * - port register skew, clock pin slew
     - 34.3 ps, 38.9 ps
     - 34.7 ps, 38.9 ps
   * - scheduled offsets at SS, worst (clock report)
     - 11.3 ps, 40 of 40 macro pins within 15 ps
     - 18.9 ps, one row over 15 ps
   * - static IR drop, VDD and VSS
     - 1.74% and 1.63%
     - 1.74% and 1.57%
   * - power at SS on the workload
     - 226.7 mW, 197.3 mW of it the macros
     - 226.7 mW, 197.3 mW of it the macros
   * - SLVT share, hold buffers (target check)
     - 11.4%, 2.17%
     - 11.4%, 2.17%
   * - idle power (idle-power check)
     - 6.40%, 1.78 against 27.88 mW
     - 6.40%, 1.79 against 27.88 mW
   * - scan chains (shift simulation of the routed netlist)
     - 16 chains of 416 and 417 flops, pass
     - 16 chains of 416 and 417 flops, pass

The worst setup path at SS is still ``u_config.log_l[7]`` to
``u_path0.gen_pass[2].u_pass.floored[11]``, now +4.8 ps, and the worst hold
at FF in both modes is still ``u_path1.u_lookahead.previous_sample[27]`` into
``u_path1.u_lookahead.u_bank3.u_macro`` (+3.7 ps).

Own checks on r42's build, each with its bad input: the clock report passes
at SS and FF (40 macro clock pins timed of 40 in the database; worst
offsets -11.3 ps at the read clocks of path 0, pass 2's window and of path
0's lookahead bank 1) and refused the shifted schedule; the skew table
(doc/skew_schedule_3pass.rst, 46 rows, none over 15 ps at SS) refused the
unknown line; the views check passes; the scan shift simulation, the target
check and the idle power check pass. The bad cases of the views, scan,
target and idle power checks, the four-state simulation and the ECO's
damaged copies were not run on r42 (the source did not change, and they ran
on r41's build); ``make signoff`` runs them all.

What the first try cost: the final stage was first run with
``make d3-final-only``, which starts at fill from the old filled database, so
its views, sign-off run and checks judged r41's block again (they printed
r41's figures). ``make d3-final`` would have rebuilt placement, because r41's
build folder holds placement databases out of date order; the fill step and
the final stage were run as single stages instead. In ``make signoff`` the
stages run in order from an empty folder.

With every pin now inside 15 ps at SS, signoff/pending holds no row for the
derivative.
