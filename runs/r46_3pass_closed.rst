r46: the derivative's last misses closed on its routed result
=============================================================

r46 is the timing ECO's new closing tail (``make d3-eco-close``, then
``make d3-eco-close-launch`` after one fix) on r44's result of the swap step,
followed by ``make d3-final``, ``make d3-views``, a full sign-off run of
``signoff/pbs_3pass.toml`` on seven threads (out build/signoff/pbs_3pass, not
recorded) and the derivative's own checks, in build/3pass at commits 68cef59
to 33e1a6d. Every stage before the tail is r44's (:doc:`r44_3pass_spares`).
It is not a release: the layout has yet to come from a clean checkout.

.. image:: r46_3pass_closed.png

The picture (``make d3-picture``) shows the 62 spare clusters in red, as in
r44. The tail added one buffer and swapped three clock buffers, which do not
show at this scale.

Cause and fix
-------------

r44 missed setup at SS by 5.3 ps on 7 of pass 2's ``floored`` registers of
path 0, launched by ``LOG_L`` of the register bank. The bank's clock reached
the launching register 80.7 ps after the capturing leaf's, through the three
``BUFx2`` balancing delays in front of the bank's drive, and the swap step
had no data-path cell left to swap. The new launch step
(``flow/eco_launch.tcl``) swaps the buffers of the launching branch that
the capture clock does not share, nearest the root first, timed with SS, TT
and FF loaded, and keeps a swap only where the endpoint gains, the worst
setup and the failing count get no worse and hold stays at or above the 5 ps
margin. A first run went on swapping after the endpoint had passed (six
swaps, hold at SS down to 16.3 ps); the step now skips an endpoint that an
earlier swap already lifted:

::

    clock_delay_5712785 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, ...floored[11]$_DFF_P_/D -5.3 to -1.0 ps, worst hold 5.0 to 5.0 ps
    clock_delay_5812786 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, ...floored[11]$_DFF_P_/D -1.0 to 2.2 ps, worst hold 5.0 to 5.0 ps
    clock_delay_5912787 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, ...floored[11]$_DFF_P_/D 2.2 to 6.6 ps, worst hold 5.0 to 5.0 ps
    launch swaps: worst setup at SS +5.8 ps, 0 endpoints below 0

The slew miss was one placement ``BUFx10`` (``place11494``) driving 106
pins over 8 by 15 um, 328 ps at the far pins against 320 ps. A probe on
r44's database showed that a bigger or faster driver alone left 294 to
318 ps, since the wire makes most of the slope. The split step
(``flow/eco_split.tcl``) moves the far half of the loads of any net within 5%
of the limit to a copy of its driver at their centre, and the route step
legalizes the copy and routes the two nets (898 s, no violation, the trunk
held):

::

    1 nets with a load pin over 304.0 ps at SS
    split net11491 (BUFx10_ASAP7_75t_L, 106 loads, 327.8 ps): 53 loads to split_eco_1 at (137.26, 19.95) um

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r44
     - r46
   * - setup, func, SS / TT / FF
     - -5.3 / +147.9 / +213.9 ps
     - +5.8 / +147.9 / +213.9 ps
   * - hold, func, SS / TT / FF
     - +20.9 / +11.5 / +5.0 ps
     - +23.3 / +13.2 / +5.0 ps
   * - hold, shift, SS / FF
     - +11.9 / +4.4 ps
     - +9.4 / +4.7 ps
   * - worst slew at SS
     - 327.8 ps (19 pins over)
     - within the limit
   * - insertion through the root gate, SS / FF
     - 328.6 / 206.3 ps
     - 328.7 / 206.3 ps
   * - skew among unscheduled registers (limit 80 ps)
     - 62.1 ps
     - 69.3 ps
   * - worst schedule offset at SS
     - 9.6 ps
     - 9.5 ps
   * - IR drop, power at SS, idle share
     - 2.54%, 226.8 mW, 6.42%
     - 2.54%, 226.8 mW, 6.43%
   * - SLVT share, hold buffers
     - 11.2%, 1.78%
     - 11.2%, 1.78%

The skew grew by 7.2 ps because the bank, now earlier, holds the earliest
registers (268.2 ps at ``u_config.g_path[0].u_g_main``).

The sign-off run failed only on the three pending rows that r44 left for
setup, slew and views ("nothing fails under the pending row"), which were
removed, and the views of this layout are committed in views/3pass/:

::

    FAIL  rebuilt      3 of 4 items passed
            fail pending/*: nothing fails under the pending row pbs_3pass:rebuilt: remove the row
    FAIL  electrical   13 of 14 items passed
            fail pending/slew/*: nothing fails under the pending row pbs_3pass:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/SS: nothing fails under the pending row pbs_3pass:slack:setup/func/SS: remove the row

Every other check passed, among them equivalence, gate-level simulation,
LVS, DRC, routing and the bench with mutants. The own checks passed and
refused their bad inputs, except again the target check's case that mixes
in the base's floorplan, for which this work area has no base build. The
skew table that the own checks write was not kept, because it would name
this run as a make signoff run; doc/skew_schedule_3pass.rst still holds
release 1.3's.

What is open
------------

- The tail runs after the swap step inside ``make d3-eco``, so a clean
  rebuild runs it from the start; that rebuild, and a recorded sign-off run
  of it, have not been made.
- The base's ECO leaves the tail off. The base scripts that changed
  (``flow/eco.mk``'s handover moved to a target of its own, ``faster`` moved
  to ``flow/eco.tcl``) have not yet been shown to rebuild r43's databases.
