r54: the clear-on-read ECO routed inside a clock fence
======================================================

r52's sign-off run of the clear-on-read build gave port register skew of
34.3 ps in shift mode at SS, against the derivative's 34.0 ps, with
``u_idle.drain_count[15]`` 0.36 ps later than in the derivative. r54 finds
which of the ECO's routed nets lie beside the clock nets on the way to the
port registers, routes the ECO again inside a fence that keeps wires off
the tracks beside those clock nets, and signs the build off again. It is
not a release. The runs were in the development tree on seven threads, at
commit 6b91d5d with the change below; the derivative was rebuilt first
(below).

The derivative, rebuilt
-----------------------

This machine held no build. ``make d3-clean d3-copy d3-synth
d3-route-stage d3-eco d3-final`` and ``make root-gate RG_BUILD=3pass``
rebuilt the derivative's final database from 14:35 to 17:30 UTC. The ECO
as it stood at 6b91d5d, run on it in a worktree of that commit beside the
development tree, gave r52's figures again: ``signoff run
signoff/pbs_3pass_read_clear.toml`` failed setup at SS by 22.4 ps on 12
endpoints (145.2 ps in all) and port register skew at 34.3 ps, with every
other check as in r52. That run is the "before" of this record.

The cause, net by net
---------------------

``eco/read_clear/rc_shapes.tcl`` lists every net's routed shapes on M2 to
M7, the clock nets (every net from a port through the tree's cells to a
clock pin, 646 in the derivative), the registers on port paths (257, found
as the root-gate ECO's port skew step finds them) and the 113 clock nets on
their way. ``rc_fence.py coupling`` then counts, for each clock net, the
length of other nets' wire on the next track beside it (edge gap under two
pitches less a width) that the routed change adds over the start.

On the "before" route, 117 clock nets gained such a neighbour or a new
wire, 16 of them on the way to port registers (9.72 um in all). Among them
are two nets of the ``clk_frm`` tree's chain of delay buffers on the way to
``u_idle.drain_count[15]``: the ECO's ``rc_read_value_4`` (the new read
value bit 4) runs 1.48 um on M3 between ``clock_delay_168_net12893`` and
``clock_delay_170_net12895``, on the track beside each (0.34 and 0.74 um of
run). The others are leaves and branches of the configuration's and the
tap trees, ``clock_config_top`` and ``clock_trunk`` (0.88 um, beside two of
the six clock leaves that the ECO joins and rc_pointer_high). The ECO's six
joined leaves are themselves routed again, and none of them is on the way
to a port register.

The change
----------

- ``make rc-eco-route`` now writes the patched database's shapes and
  port register clocks, and ``rc_fence.py fence`` puts a routing
  obstruction, half a wire wide, on the nearest free track either side of
  each shape of the 107 kept clock nets on the way to port registers
  (2,987 strips on M2 to M7). A strip keeps its spacing from every kept
  shape, ends three pitches short of a kept shape on its track and of a
  kept shape's end on the next track, and leaves 0.2 um free around the
  pins of the nets that the ECO routes, on M2 and M3. The clock trunk nets
  get none. The route step runs as before on the fenced database, and the
  fence is taken out again (``rc_fence.tcl``).
- A new phase, ``rc-eco-coupling`` (``make rc-coupling``), compares the
  start and the routed change and fails where a clock net on the way to a
  port register changed its wire or gained a neighbour. Its bad case
  (``make rc-coupling-bad``) adds one routed net's wire beside the longest
  wire of such a clock net in a copy of the shapes, and the check must
  name that net beside that clock net.

On a probe of the derivative's own routed database (before its ECO), with
40 nets beside port register clocks destroyed and routed again, the first
fence (strips ending one pitch from kept shapes, beside every clock net)
left 5,599 violations after two router passes, nearly all line-end rules
between strips and kept wires; with the three-pitch ends it left 9, and
routed clean in 751 s. The first run of the ECO with strips beside every
clock net routed clean but moved a piece of ``clock_trunk``, which the
route step refuses; the fence was then limited to the clock nets on the
way to port registers, without the trunk nets.

Results
-------

``make rc-eco`` (route 1,621 s) routed cleanly, 11 held trunk nets
unchanged. The coupling check failed: 9 clock nets on the way to port
registers still gain a neighbour, 4.48 um in all against 9.72 um before.

.. list-table::
   :header-rows: 1

   * - clock net on the way to port registers
     - next-track run added, before
     - with the fence
   * - ``clock_delay_168_net12893``, ``clock_delay_170_net12895`` (``clk_frm`` chain)
     - 0.344, 0.740 um
     - none
   * - ``clock_trunk`` (not fenced)
     - 0.883 um
     - 2.369 um (``rc_address_6_tap`` 1.889 um, a joined leaf 0.480 um)
   * - ``clknet_leaf_1_clock_tap_sw_net``
     - 1.705 um
     - 0.472 um
   * - ``clknet_leaf_3_u_path1.gen_pass[2].u_pass.clk_pass``
     - 2.143 um
     - none
   * - ``clknet_0_u_config.g_path[0].u_g_main.clk_register``
     - 0.824 um
     - none
   * - six more leaves and ``clock_config``, ``clock_config_top``
     - 2.9 um
     - 1.6 um, each where a strip was cut short by a kept shape's end or
       a pin's window

The ECO's own timing of the routed change at SS: setup -21.2 ps on 16
endpoints (r52: -22.4 ps on 12), the holds' clear paths -7.0 and -5.1 ps
(r52: -5.9 and -3.8 ps); hold at FF +5.0 ps in the functional mode and
+4.2 ps in shift mode (r52: +3.7 ps). The root-gate check passed on the
final database.

``signoff run signoff/pbs_3pass_read_clear.toml`` (without ``--record``,
seven threads) on the final database:

::

    OPEN  slack        41 of 42 items passed
            fail setup/func/SS: -0.021222 ns (at least 0), u_config.u_decoder.fields[35]$_DFF_P_/QN to
            u_config.u_queue.g_entry[1].entry[4]$_DFF_P_/D; 16 of 14951 endpoints miss, by 0.1565 ns in all
    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  goals        9 of 10 items passed
            fail port_skew_ns: 0.033886 (at most 0.03)
    SIGNOFF OPEN pbs_3pass_read_clear (not signed off): 27 passed; open: slack, rebuilt, goals, record

Against the "before" run (r52's figures, rebuilt):

.. list-table::
   :header-rows: 1

   * - figure
     - before (r52)
     - r54
   * - port register skew, shift mode at SS
     - 34.3 ps
     - 33.9 ps (the derivative: 34.0 ps)
   * - setup at SS, func
     - -22.4 ps, 12 endpoints, 145.2 ps in all
     - -21.2 ps, 16 endpoints, 156.5 ps in all
   * - hold, func, SS / TT / FF
     - +22.9 / +12.9 / +5.0 ps
     - +22.9 / +12.9 / +5.0 ps
   * - hold, shift, SS / FF
     - +12.0 / +3.7 ps
     - +11.7 / +4.2 ps
   * - skew among unscheduled registers, SS / FF (clock report)
     - 58.9 / 45.0 ps
     - 58.6 / 45.0 ps
   * - port register clock nets with a new neighbour (coupling check)
     - 16, 9.72 um
     - 9, 4.48 um

The 16 endpoints that miss at SS are the queue entries' bit 4 (-21.2 to
-19.4 ps, the ID's ``AND2`` on the read value), bit 13 (-13.7 to -12.8 ps,
the bank's read path through its 43-load buffer), bit 11 (-5.1 to -3.7 ps,
path 1's hold through its drive buffer) and, new against r52, bit 5 (-1.6
to -0.1 ps). The fence makes some of the change's nets go round, which
costs the hold's and bit 5's paths; bit 4 gains 1.2 ps. The port register
skew figure is the command's largest over both modes; the functional
mode's own figure was not read out of its reports.

Own checks
----------

``make rc-root-gate-check`` passed (35 clock gates). The clock report
passed: skew among unscheduled registers 58.6 ps at SS, from 275.4 to
334.0 ps, and 45.0 ps at FF; insertion 329.2 / 206.6 ps; ``clk_frm``'s 22
registers 33.9 ps after the clock's mean at SS. Its bad case, the skew
table and its bad case, the scan shift simulation, the four-state
simulation, the targets check, idle power (IDLE POWER PASS) and each bad
case passed, and so did ``make rc-views`` (worst departure of the SS and FF
views from the block 0.00 ps) and ``rc-views-bad``.
``make rc-coupling`` fails as listed above. ``make rc-coupling-bad`` passed:
it added ``_000076_`` on M5 one pitch beside ``clock_trunk`` for 30.98 um,
and the check named it there (33.47 um added). The check also refused the
"before" route, as the table above gives; a first form of the bad case
passed without naming the added wire, since the routed change fails the
check already, and was replaced by one that requires the wire to be named.

Not run
-------

- A second fenced route, with strips beside the trunk nets kept clear of
  the trunk's own wide shapes, or the trunk's neighbours spaced by the
  route step's own rule.
- ``make signoff`` from a clean checkout, and the other builds, which the
  change does not touch.
