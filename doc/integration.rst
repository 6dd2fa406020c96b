Integration notes
=================

``pbs`` is a hardened block of 182.423 × 114.824 um. The DFE carries 16
instances, each serving two transmit paths. The ports, packets and registers
are specified in :doc:`interface`, and the skew schedule inside the block in
:doc:`skew_schedule`. The figures on this page come from the ``make signoff``
run r28 of release 1.1 unless another run is named, as
``scripts/integration_figures.py`` prints them from that run's outputs. r29,
r35 and r43 rebuilt the same layout and read the same figures.

Three builds are handed off. The base block is release 1.1's (commit
119ab89), and its views are in ``views/``. Release 1.2's build (commit c308676) adds the clip counters by a
functional ECO on the base's routed database, and its views are in
``views/clip_count/`` (see "Clip counters (release 1.2)" below). Release 1.3
adds the three-pass derivative ``pbs_3pass``, a block of its own with
release 1.2's function and 20 macros, whose views are in ``views/3pass/``
(see "Three-pass derivative" below).

Each build as handed off is its layout with the root-gate ECO of run r50,
which takes the ``clk_frm`` reset out of the root gate's enable in metal and
swaps a few clock buffers to another threshold voltage to pull the port
registers towards their clock's mean. At sign-off in r50 that holds them
within 30 ps of it in the base (26.8 ps) and the clip-count build (27.1 ps).
``pbs_3pass`` reaches 24.3 ps in the functional mode but misses in shift
mode at 34.0 ps at SS (signoff/pending). Its pins, outline and placement are
those of the layout. The committed views are r50's.

Hand-off views
--------------

The views are built from the routed database by ``make views`` into
``build/views``, and ``make views-check`` checks them. The LEF and the two
Liberty views are also committed in ``views/``, and the sign-off run checks
that they equal the rebuilt ones. The committed views are r50's, from the
base after the root-gate ECO. They differ from r28's in the arcs of the
ports whose registers the ECO moved (``in0_tuser``). GDS, netlist, SPEF and
SDC are built, never committed. Each timing view is
written in a session with only its own corner loaded, on the sign-off
extraction of that corner, with the clock tree propagated and without a
driving cell on the inputs. Add your own drivers at the chip level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pbs.gds``
     - routed layout; the fakeregfile macros are empty cells, to be replaced
       by the memory layouts at the chip level
   * - ``pbs.lef``
     - abstract: size, signal pins on M4, obstructions on M1 to M9, supply
       pins on M9
   * - ``pbs_SS.lib``, ``pbs_FF.lib``
     - timing views at SS (0.63 V, 100 C) and FF, cell ``pbs``
   * - ``pbs.v``
     - final netlist without taps and fillers
   * - ``pbs_SS.spef``, ``pbs_FF.spef``
     - parasitics of the sign-off extraction, from one rule set that serves
       both corners
   * - ``pbs_func.sdc``, ``pbs_shift.sdc``
     - the constraints of each mode as the routed block is timed, with the
       port delays counted from a reference register

The make variables ``VIEWS_ODB``, ``VIEWS_SPEF_DIR`` and ``VIEWS_OUT`` select
the database, the parasitics folder and the output folder.

The timing views carry only part of the block's on-chip variation.
``write_timing_model`` leaves the 5% derates out of the input constraints and
keeps part of the late derate in the clock-to-output figures.
``make views-check`` compares each view with the flat block timed with and
without the derates, and prints the margin that the views leave out. At the
block's ports you must allow 30.3 ps more for setup and
60.4 ps more for hold than the views give at SS, and 17.8 ps and 33.4 ps at
FF. For
sign-off, time the chip flat with ``pbs.v`` and the SPEF of each corner.

A view has one clock-to-output figure per corner, which serves setup and hold
alike. The block's earliest clock-to-output at FF, with derates, is
221.8 ps. Use it for hold on the paths that the
drive outputs start. The fakeregfile macros have a typical view only, which
serves both corners, so figures through a macro are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - latency inside the block at SS
     - latency inside the block at FF
   * - ``clk_dfe``
     - 813.8 ps
     - 205.0 to 326.7 ps
     - 123.6 to 208.0 ps
   * - ``clk_frm``
     - 8138 ps
     - 294.1 to 308.0 ps
     - 166.6 to 173.3 ps
   * - ``scan_clk``
     - 10 ns
     - shift only
     - shift only

The latencies are the views' ``max_clock_tree_path`` figures, from the pin to
the registers, root gate included. The chip's clock tree must allow for them.
Balance the chip tree to the views, not to an estimate from the block's clock
tree stage, because the routed latency differs from that estimate.

Connect ``clk_dfe`` and ``clk_frm`` to the DFE PLL outputs. ``clk_frm`` must
reach the block's pin edge-aligned with every tenth rising edge of
``clk_dfe``, at zero phase, because the two are timed together and the paths
between them have no synchronizer. Inside the block the ``clk_frm`` registers
are clocked +17.8 ps (SS) and −11.3 ps (FF) from the mean ``clk_dfe`` register
arrival.

Port timing
-----------

Inputs are captured and outputs launched at the rising edge of the clock
given. The budgets outside the block are counted from the mean clock arrival
at the block's port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``in0_*``, ``in1_*``
     - ``clk_dfe``
     - 330 ps input delay
   * - ``main*``, ``peak*``
     - ``clk_dfe``
     - 400 ps output delay
   * - ``frm_slot_strobe``, ``frm_slot_tx``
     - ``clk_frm``
     - 4.0 ns input delay
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 4.0 ns of the 10 ns tester cycle

The views give the following arcs at the pins. Setup and hold are the times
before and after the clock edge at the pin, clock-to-output is at a load of
5 fF.

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - SS
     - FF
   * - ``in0_tdata[0]``
     - setup / hold
     - 35.8 / 156.0 ps
     - -20.4 / 118.5 ps
   * - ``frm_slot_tx``
     - setup / hold
     - -7.4 / 193.2 ps
     - -17.5 / 116.5 ps
   * - ``main0_tdata[0]``
     - clock-to-output
     - 423.6 ps
     - 256.7 ps
   * - ``peak1_tdata[31]``
     - clock-to-output
     - 423.4 ps
     - 256.0 ps

Every input is taken to be driven by a ``BUFx4_ASAP7_75t_R`` and every output
to drive about 5 fF. The CFR must abut the west edge. The transport receives
the drives across the DFE, so a repeater close to the east edge is expected.

Root gate and slot strobes
--------------------------

The block stops its own datapath clock with a gate at the root of the
``clk_dfe`` tree. The gate's enable is launched on ``clk_frm``, so it gets one
``clk_dfe`` period less the gate's insertion delay. The timing unit must
provide:

* ``frm_slot_strobe``, a one-cycle ``clk_frm`` pulse at each slot boundary,
  advanced by at least the block's wake time of one ``clk_frm`` cycle;
* ``frm_slot_tx``, high for a transmit slot with the carrier on, valid with
  the strobe.

On a transmit strobe the gate opens at once. On any other strobe the block
waits at least ``DRAIN`` ``clk_frm`` cycles and until no sample is in flight,
then closes the gate. The drive outputs show TVALID low before every clock
stop. Samples that arrive in an idle slot are discarded. ``DRAIN`` must be
at least the strobe's advance in ``clk_frm`` cycles, because samples that
arrive once the count is zero are discarded.

Resets
------

Both resets are active low, assert asynchronously and are released through
two-flop synchronizers inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - leaves reset
   * - ``rst_dfe_n``
     - 16 ``clk_dfe`` cycles, clocks running
     - at the third ``clk_dfe`` edge after it rises
   * - ``rst_frm_n``
     - 4 ``clk_frm`` cycles, clocks running
     - at the third ``clk_frm`` edge after it rises

Each reset acts on its own domain alone, so they may be asserted and
released in any order, alone or together. At power-up, start both clocks,
then hold both resets low for at least 4 ``clk_frm`` cycles (32.6 ns). The
root gate is open while the ``clk_dfe`` domain is in reset, and from the
first ``clk_frm`` edge at which a ``clk_frm`` reset is in force until that
domain leaves reset. A packet cut by a ``clk_dfe`` reset is dropped.

Configuration
-------------

Configure the block through packets on ``in0_tuser``, one byte per cycle with
``in0_tvalid`` high. Two rules apply on the chip side:

* leave at least six idle bytes (0x00) before each packet header, because the
  decoder only takes a header after six idle bytes in a row;
* start packets at least 13 cycles apart (seven bytes and six idle bytes), so
  that every packet sees the effects of all earlier ones.

Write the shadow settings, then ``APPLY``. An ``APPLY`` that changes
``LOG_L``, ``SPREAD``, ``LEAD``, ``T_LEVEL`` or ``NPASS`` restarts the gate
pipeline of the affected path, and its peaking branch runs at full-scale gate
while the pipeline refills. Read responses leave on ``main0_tuser`` only on
cycles that load ``main0_tvalid`` high, so path 0 must carry samples for them
to leave. Packets are taken while the datapath clock is stopped.

Clip counters (release 1.2)
---------------------------

Release 1.2 adds ``CLIPS`` at path offset 0xC (0x1C for path 0, 0x3C for
path 1), a saturating count of the slots that left the path's drive outputs
with a limited value (see :doc:`interface`, "Clip counters"). Only the ECO
build has it. Read ``ID`` first: bits 7:4 read 1 in the ECO build and 0 in
release 1.1, which returns zero at offset 0xC like any unmapped address. A
rising count while the carrier is quiet points at a wrong ``G_MAIN`` or
alignment weight. ``rst_dfe_n`` clears both counts; ``rst_frm_n`` and a
restart leave them.

The ECO build keeps the block's outline, pins, pin order, placement and clock
tree, so its views differ from release 1.1's only in timing arcs and
internal contents: its LEF equals release 1.1's, and its Liberty views differ
in arc values and cell area (11,444.1 against 11,403.7 um² in r34). They are
built by ``make eco-views`` into ``build/clip_count/views`` with the same file
names, checked against the ECO build's own timing as the base views are, and
the LEF and both Liberty views are committed in ``views/clip_count/``, which
the ECO's sign-off run compares with the rebuilt ones. GDS, netlist, SPEF and
SDC are built, never committed. Use ``views/clip_count/`` for a chip that
takes release 1.2 and ``views/`` for release 1.1. The ECO build's skew
schedule is given in :doc:`skew_schedule_1_2`.

The ECO build keeps the base's worst setup path. In r35's sign-off reports
the worst setup path at SS (func) of both builds runs from
``rdata_out[16]`` to ``wdata_in[20]`` of
``u_path0.gen_pass[0].u_pass.u_window_ram.u_macro``, the read-merge-write
loop inside the block, at +1.0 ps. The ECO build's worst hold path at SS and
TT is new and also internal, from a ``CLIPS`` bit into the scan input of a
response queue entry (+14.1 ps at SS in r35).

Three-pass derivative
---------------------

``pbs_3pass`` is release 1.2's function at three reshaping passes: 20 macros,
``ID`` 0x5042_5313, ``GATE_LAT`` 248 after reset, and ``LIMIT0`` and
``LIMIT1`` reachable at ``NPASS`` 3 (see :doc:`interface`, "Three-pass
derivative"). Its ports, port order on each edge, clocks, modes, port budgets
and scan ports are those of ``pbs``, but it is a new layout of
196.265 × 123.475 um, so it takes its own views: the LEF and both Liberty
views are committed in ``views/3pass/`` and rebuilt by ``make d3-views`` into
``build/3pass/views``, checked against the block's own timing as the base's
are. Its skew schedule is in :doc:`skew_schedule_3pass`.

At the block's pins the figures of r42, which r43 rebuilt byte for byte, are
close to release 1.2's: insertion
through the root gate 321.7 ps at SS and 208.6 ps at FF, port register skew
34.3 ps, and 226.7 mW at SS on the workload, 197.3 mW of it the 20 macros.
Inside the block, hold at FF has 3.7 ps to spare into a lookahead macro, and
the worst setup path at SS (+4.8 ps) runs from a pass 2 ``LOG_L`` register
to that pass's ``floored`` registers. Every macro clock pin lands within
11.3 ps of its intent at SS. Its idle standard-cell power is 6.40% of full
load at SS (r42).

Release 1.4 lays the derivative out again with spare cells. ``views/3pass/``
holds the views of that layout (r46, rebuilt in r50) after the root-gate
ECO, whose port figures are close to the above (insertion 328.7 ps at SS
and 206.3 ps at FF), while release 1.3's views stay at its tag. Its port
register skew is given at the top of these notes. Release 1.4 is not signed
off.

Scan
----

The block has 16 scan chains of 357 and 358 flops, with 2 lockup latches
where a chain passes from ``clk_frm`` registers to ``clk_dfe`` registers.
Within a chain the flops follow falling clock arrival, so that no shift step
races from an early branch into a late one. Every ASAP7 scan flop has an inverting output, so each chain
inverts its data once per flop.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - functional
     - 0
     - 0
     - ``clk_dfe`` and ``clk_frm``
   * - scan shift
     - 1
     - 1
     - ``scan_clk``, up to 100 MHz

``test_mode`` selects ``scan_clk`` at both root muxes. ``scan_en`` opens the
root gate and every other clock gate and selects the scan inputs. Keep both
low in functional mode. ``scan_in`` and ``scan_out`` have 4.0 ns of the
10 ns tester cycle outside the block. Only these two modes are specified
and timed. Functional use after scan starts with both resets, because shift
leaves every register random.

Power
-----

The supply pins are the block's M9 straps, 17 for ``VDD`` and 17 for
``VSS``, 1.6 um wide at a pitch of 10.8 um. Land the chip grid on every
strap. The static IR-drop limit of 3% per rail is shared between the chip grid
and the block, since their drops add. The block's own static drop is
2.09% on ``VDD`` and 1.65% on
``VSS`` with a source at every strap, assuming 4.0 mW for each 128x64 macro
and 2.5 mW for each 64x64 macro.

.. list-table::
   :header-rows: 1

   * - testbench run
     - standard-cell power at SS
   * - ``workload`` (full load)
     - 24.52 mW
   * - ``idle`` (``clk_dfe`` stopped)
     - 1.61 mW, 6.57% of full load

The macros add 160.2 mW at SS at the figures assumed above, for 186.1 mW in
all as the sign-off run counts it.
These figures rest on the fakeregfile models, which exist at the typical
corner only, so they are estimates.
