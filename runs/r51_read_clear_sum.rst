r51: the clear-on-read ECO after the root-gate ECO
==================================================

r50 ran the clear-on-read ECO (``make rc-eco``) on the derivative after the
root-gate ECO and read setup at SS 67.4 ps short on 23 endpoints, against
65.6 ps in r47's fourth try of the same ECO on r46's layout. r51 traces that
difference to its cause and mends the ECO's worst path. It is not a release.
The runs were in the development tree on seven threads each, on r50's
databases (build/ from r50), at commit 4f5ad7c with the change below.

Which part of the root-gate ECO
-------------------------------

The ECO took the same 170 spares (``spares.txt`` the same line for line) on
each of three starts, run side by side in folders of their own:

.. list-table::
   :header-rows: 1

   * - start
     - worst setup at SS, this ECO's timing
     - path 0's new clear
     - path 1's hold into the read
   * - r46's layout, before the root-gate ECO (``build/3pass`` 6_final.odb)
     - -65.6 ps at ``u_path1.u_drive.clips[0]``, 23 endpoints
     - -13.6 ps
     - -11.7 ps
   * - the root-gate ECO's rewire and route alone, before its port skew
       swaps (``eco/3_route.odb``)
     - -67.4 ps at the same register, 23 endpoints
     - -17.6 ps
     - -17.1 ps
   * - the root-gate ECO's final database (r50)
     - -67.4 ps, 23 endpoints
     - -17.6 ps
     - -17.1 ps

The first gives r47's figures to the tenth of a picosecond, so the ECO
repeats. The five swapped clock buffers change nothing here: the second and
third agree in every figure. None of them lies on the failing paths, whose
clocks come from the ``clock_tap`` trunks and the configuration's leaves.
What differs is the routing. With the root-gate ECO's two rerouted nets in
place, 187 nets came out of the detailed router with other wire lengths (a
listing of every net's wire length in both routed databases). The worst path, the
restart of path 1's counter bit 0 through seven spare gates in as many
clusters, came out 1.8 ps slower, and the other failing paths 4 to 5 ps
slower.

The mend
--------

A route that moves by a few picoseconds with the metal around it cannot be
held, so the ECO's worst path was shortened instead (eco/read_clear,
``rc_patch.tcl``). Bit 0's restart sum is the slot flag XOR the carry, where
the carry is the spanned flag or the last slot flag. The spanned flag comes
from the bank, two spare buffers away, and is the later input. The ECO
inverted the carry, and on path 1 the inverter was a spare ``XNOR2x2`` with
one input tied, 126.4 ps at SS into 10 fF. The sum now inverts the slot flag,
which comes from a register on the counters' own leaf, and takes the carry
as it is: the same function, so equivalence holds. The inverter is taken at
the same point in the same order, so every spare that the ECO takes is the
one it took before. Only the two inverters' labels differ in ``spares.txt``.

Two tries came first. The first built the sum as an ``XNOR2`` of the two
low-true nets. The nearest ``XNOR2`` spare was further away than an
``XOR2`` and an inverter, so the chooser built it from both, with the
inverter after the ``XOR2`` and the same cells on the path; the spares'
listing showed it, and the run was stopped in its route step. The second
took the slot flag's true net from the last slot flag's inverter and took
no inverter for the sum. The chooser then took other spares for the later
gates: path 1's bit 1 restart came out on a slow inverter and an ``OAI22``
far from the counters, -309.9 ps at SS. That run was stopped after its
timing step, and its database was overwritten.

Results
-------

``make rc-eco`` joined 170 spares and routed 264 nets in metal alone. The
router left no violation (1,233 s). The ECO's own timing:

::

    routed     SS  func  max  clear of path 0, start       -12.7 ps at pbs_spare_c16_ff1/D
    routed     SS  func  max  clear of path 0, counters    141.1 ps at u_path0.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 0, hold         84.1 ps at u_config.u_queue.g_entry[3].entry[13]$_DFF_P_/D
    routed     SS  func  max  clear of path 1, start       131.5 ps at pbs_spare_c28_ff0/D
    routed     SS  func  max  clear of path 1, counters     39.1 ps at u_path1.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 1, hold        -14.3 ps at u_config.u_queue.g_entry[3].entry[14]$_DFF_P_/D
    routed     SS  func  setup worst of the block    -23.8 ps, 20 endpoints below 0
    routed     FF  func  hold  worst of the block      5.0 ps, 0 endpoints below 0
    routed     FF  shift hold  worst of the block      4.9 ps, 0 endpoints below 0

The root-gate check passed on the final database (35 clock gates, none with
an enable that a reset reaches without restoring what it clocks). The
views passed their check and their bad case. ``signoff run
signoff/pbs_3pass_read_clear.toml`` (without ``--record``, seven threads):

::

    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.023784 ns (at least 0), u_config.u_decoder.fields[35]$_DFF_P_/QN to
            u_config.u_queue.g_entry[3].entry[4]$_DFF_P_/D; 20 of 14951 endpoints miss, by 0.2378 ns in all
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  goals        9 of 10 items passed
            fail port_skew_ns: 0.033957 (at most 0.03)
    SIGNOFF OPEN pbs_3pass_read_clear (not signed off): 27 passed; open: slack, rebuilt, goals, record

Frozen: 0 cells added, removed, resized or moved, 293 nets rerouted. Setup
at TT is +147.9 ps and at FF +213.9 ps. Hold is +12.2, +10.6 and +5.0 ps at
SS, TT and FF in the functional mode, and +4.9 ps at FF in shift mode. The
port skew goal fails on the derivative's own 34.0 ps. The 20 endpoints
that miss at SS, from a timing report of the routed database with the
ECO's parasitics:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack at SS
     - path
   * - the queue entries' bit 4
     - -23.8 to -20.5 ps
     - the ID's ``AND2`` on read value bit 4
   * - the queue entries' bit 14
     - -14.3 to -11.1 ps
     - path 1's hold register, at 225.5 ps on a configuration leaf, through
       a spare buffer to ten loads and the gates that zero the counters'
       read
   * - path 0's toggle
     - -12.7 ps
     - path 0's new clear, eight spare gates from the decoder's address
       register
   * - the queue entries' bits 13 and 11
     - -12.6 to -6.7 ps
     - the bank's read path from the decoder's registers, which had 15 to
       29 ps before the change, slowed by the taps' loads
   * - the queue entries' bit 5
     - -2.3 to -0.8 ps
     - the ID's ``OR2`` on read value bit 5

The counters' restart, which was the worst path in r47 and r50, meets.

Own checks
----------

The derivative's own checks ran on the ECO build for the first time
(``own_checks rc``, with the skew table labelled "run r51"):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - FAIL: skew among unscheduled registers 109.0 ps at SS, from 225.5 ps
       (the hold registers ``pbs_spare_c20_ff0`` and ``pbs_spare_c20_ff1``)
       to 334.5 ps (``u_idle.drain_count[15]``), against 80 ps; 73.8 ps at
       FF. Insertion 329.2 / 206.6 ps, worst schedule offset 9.3 ps at SS.
       Its bad case also failed: it refused the shifted schedule, but the
       skew failure came too.
   * - skew table and its bad case
     - pass
   * - scan shift through the 16 chains, and its bad case
     - pass
   * - four-state simulation and its bad case
     - FAIL: the patched ``pbs_config.sv`` uses ``clear_hold[path_index]``
       at line 387 ahead of its declaration at line 421, and Icarus stops
       there. The bad case fails with it, for want of a simulation.
   * - targets (SLVT 11.2%, hold buffers 1.78%) and their bad case
     - pass
   * - idle standard-cell power (6.45%) and its bad case
     - pass

Both failures are listed in the README (signoff/pending takes only the
sign-off command's checks). The clock report's skew comes from
where the ECO's clock step joins the clear's flip-flops: the configuration
leaves nearest to them are those that feed its clock gates, about 75 ps
ahead of the registers' mean. The RTL patch's declaration order is a defect
of the patch that the sign-off command's bench and equivalence tools accept.
Neither was changed in this run.

Not run
-------

- ``make signoff`` from a clean checkout.
- The other builds were not run again: the change touches only the
  clear-on-read ECO.
