r52: the clear-on-read ECO on register leaves
=============================================

r51's own checks on the clear-on-read build failed twice: its clock report
(skew 109.0 ps among unscheduled registers at SS, against 80) and its
four-state simulation (the patched RTL did not compile in Icarus). r52
mends both causes and lays the build out once more. It is not a release.
The runs were in the development tree on seven threads, on r50's databases
of the derivative (build/ from r50), at commit 76c4df5 with the ECO change
below; the other builds were not run.

The RTL patch
-------------

The clear's seven registers and nets (``clear_request`` to ``clear_hold``)
are declared in ``pbs_config``'s declaration list, ahead of the read
multiplexer that reads ``clear_hold`` (IEEE 1800-2017, 6.5). The patch's
other new signals (``clips_clear``, ``clips_spanned`` and
``slot_clipped_last``) were declared before use already. The function does
not change. ``make rc-four-state`` now compiles the 24 RTL files and passes
(4,278 edges, none with an unknown output), and its bad case, with
``rst_dfe_n`` held high, stops on an unknown output at edge 23. ``make
rc-bench`` passed 17 of 17.

The ECO
-------

Changes to eco/read_clear (``rc_patch.tcl``, ``rc_timing.tcl``), all to the
patch step; the route, timing and finish steps are as before.

- Clock step: a flip-flop joins the nearest leaf of its group's flip-flops
  only. The configuration's clock gates are left out; r51 had joined six of
  the ten flip-flops to the nets that feed them, where they arrived at 225.5
  to 236.2 ps at SS (r51's clock report). The hold registers, beside the counters,
  now join ``clknet_4_7_0_clock_config``, the nearest configuration leaf,
  51 um away.
- The hold register drives one spare buffer beside it, which drives the
  crossing back to the bank and four buffers near the read loads of four
  bits each (r51: the register itself drove three buffers, on path 1 15 to
  18 um away with 189 ps of slew, two of them for eight bits each).
- The read's zeroing gate is one cell unless it lies more than 8 um farther
  than the nearer cell of two (r51: 5 um).
- The restart of counter bits 0 and 1 is built of one-cell functions: the
  carry is a ``NOR2`` of the inverted spanned and last flags, the sum an
  ``XOR2`` or ``AND2`` of the slot flag and the carry, then a ``NAND2`` with
  the pending clear, the restart's ``NOR2`` with the reset and the load's
  ``OR2``. r51's restart passed nine gates, with two-cell ``OR2`` s, from the
  spanned flag.
- Both paths' restarts take their spares before either path's read gates.
- The timing step fails on a missing stage net instead of passing over it,
  and times the hold's stage through its drive buffer.

The patch step's choices were compared before routing, each on a patched
database timed at SS with placement estimates for the new nets and the
start's parasitics for the rest. On r51's patch that estimate came within
about 30 ps of r51's routed figures, endpoint by endpoint. With the clock
step mended and the hold's buffers changed but r51's restart, path 0's
restart fell by 169 ps in the estimate: its spanned flag now launches about
60 ps later, and the restart passed nine gates. With the pending clear and
the reset joined in an ``OR2`` ahead of the restart's ``NOR2``, the reset's
path missed by 138.6 ps. With the restarts' spares taken first, zeroing-gate
allowances of 12, 15 and 20 um left a read path 4.8 to 58.3 ps short; 8 um
left only the ID's path, which the change does not touch, below zero. That
patch was routed.

Results
-------

``make rc-eco`` joined 167 spares and rerouted 262 nets in metal alone,
with no router violation (route 1,131 s; the whole target 1,540 s). The
ten flip-flops' clock arrivals at SS, from the ECO's timing step, run from
293.3 ps (path 0's last-flag register) to 321.6 ps (path 1's), the hold
registers at 316.6 ps. The ECO's own timing:

::

    routed     SS  func  max  clear of path 0, start        59.9 ps at pbs_spare_c16_ff1/D
    routed     SS  func  max  clear of path 0, counters     93.2 ps at u_path0.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 0, hold         -5.9 ps at u_config.u_queue.g_entry[3].entry[13]$_DFF_P_/D
    routed     SS  func  max  clear of path 1, start       143.8 ps at pbs_spare_c28_ff0/D
    routed     SS  func  max  clear of path 1, counters     98.7 ps at u_path1.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 1, hold         -3.8 ps at u_config.u_queue.g_entry[1].entry[11]$_DFF_P_/D
    routed     SS  func  setup worst of the block    -22.4 ps, 12 endpoints below 0
    routed     FF  func  hold  worst of the block      5.0 ps, 0 endpoints below 0
    routed     FF  shift hold  worst of the block      3.7 ps, 0 endpoints below 0

The root-gate check passed on the final database (35 clock gates, none with
an enable that a reset reaches without restoring what it clocks), and the
views passed their check and its bad case. ``signoff run
signoff/pbs_3pass_read_clear.toml`` (without ``--record``, seven threads):

::

    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.022359 ns (at least 0), u_config.u_decoder.fields[35]$_DFF_P_/QN to
            u_config.u_queue.g_entry[3].entry[4]$_DFF_P_/D; 12 of 14951 endpoints miss, by 0.1452 ns in all
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  goals        9 of 10 items passed
            fail port_skew_ns: 0.0343 (at most 0.03)
    SIGNOFF OPEN pbs_3pass_read_clear (not signed off): 27 passed; open: slack, rebuilt, goals, record

Frozen: 0 cells added, removed, resized or moved, 287 nets rerouted. Setup
at TT is +147.9 ps and at FF +213.9 ps. Hold is +22.9, +12.9 and +5.0 ps at
SS, TT and FF in the functional mode, and +12.0 and +3.7 ps at SS and FF in
shift mode. The 12 endpoints that miss at SS, from the ECO's timing on the
routed database:

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack at SS
     - path
   * - the queue entries' bit 4
     - -22.4 to -20.6 ps
     - the ID's ``AND2`` on read value bit 4 (r51: -23.8 to -20.5)
   * - the queue entries' bit 13
     - -11.6 to -10.9 ps
     - the bank's read path from the decoder's address bit 5 through its
       43-load buffer (r51: -12.6 to -9.5)
   * - the queue entries' bit 11
     - -3.8 to -2.8 ps
     - path 1's hold register through its drive buffer, a buffer of six
       loads and an ``OR2`` 100 ps into 7.6 fF

Path 0's new clear (r51 -12.7 ps), bit 14 (r51 -14.3 ps) and bit 5 (r51
-2.3 ps) meet, and so do both restarts.

Against the derivative and r51:

.. list-table::
   :header-rows: 1

   * - figure
     - ``pbs_3pass`` (r50)
     - r51
     - r52
   * - setup at SS, func
     - +5.8 ps
     - -23.8 ps, 20 endpoints
     - -22.4 ps, 12 endpoints
   * - hold at FF, func
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
   * - hold at FF, shift
     - +4.5 ps
     - +4.9 ps
     - +3.7 ps
   * - port register skew (shift, SS)
     - 34.0 ps
     - 34.0 ps
     - 34.3 ps

Two of r52's figures are worse than r51's:

- Hold at FF in shift mode: the worst path is the same in all three, from
  ``scan_in[2]`` through five hold buffers to ``input_sample[20]``'s scan
  input. The sign-off's port budgets take the register nearest the mean
  arrival as the input's reference. That register is another one in each
  build (``u_main_q.product[19]`` at 181.6 ps in ``pbs_3pass``,
  ``history_first[26]`` at 181.0 ps in r52), which moves the input's launch
  0.6 ps earlier; the capture is 0.2 ps later.
- Port register skew: ``u_idle.drain_count[15]`` is 358.2 ps against the
  scan clock's mean of 323.9 ps (357.9 against 323.9 in ``pbs_3pass``). A
  timing of the three final databases on this run's own extraction gives
  that register 0.27 ps later than ``pbs_3pass`` in r51 and 0.36 ps later
  in r52, and the mean of all registers 0.26 ps later in r51 and the same
  as ``pbs_3pass`` in r52. r51's ECO loaded the nets that feed the
  configuration's clock gates, which made their registers later and raised
  the mean with the port register; r52's leaves them as they were. The ECO
  changes no clock buffer. On that extraction, six of the first seven nets
  of the ``clk_frm`` tree's chain of delay buffers carry 0.01 to 0.03 fF more
  in r52 than in ``pbs_3pass``, and the chain comes out about 0.3 ps slower;
  the ECO's new wires beside them are the likely source, which was not
  checked net by net.

Own checks
----------

``own_checks rc``, with the skew table labelled "run r52":

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock report
     - pass: skew among unscheduled registers 58.9 ps at SS, from 275.4 ps
       to 334.4 ps (``u_idle.drain_count[15]``), and 45.0 ps at FF; insertion
       329.2 / 206.6 ps; worst schedule offset +9.5 ps at SS (path 0's first
       boxcar RAM's read clock). Its bad case refused the shifted schedule,
       and for no other reason.
   * - skew table and its bad case
     - pass
   * - scan shift through the 16 chains, and its bad case
     - pass
   * - four-state simulation and its bad case
     - pass: 4,278 edges with no unknown output; the bad case stops on an
       unknown output at edge 23
   * - targets (SLVT 11.2%, hold buffers 1.78%) and their bad case
     - pass
   * - idle standard-cell power (6.45%) and its bad case
     - pass

Not run
-------

- ``make signoff`` from a clean checkout.
- The other builds, which the change does not touch.
- A second layout of the ECO: the figures above are its only routed result.
