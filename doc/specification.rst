Specification
=============

Rameswaram-PBS shapes the turn-on of the peaking amplifier in two Doherty
transmit paths. Each path delays its samples in a 1,024-sample lookahead
buffer while a gate waveform is computed from their envelope. At the drive
stage each delayed sample leaves twice on the same cycle: scaled by a real gain
toward the main amplifier, and rotated by a complex alignment weight and
multiplied by the gate toward the peaking amplifier. Because the gate is
computed ahead of the samples that it covers, the peaking amplifier is already
on when the envelope rises.

The block is one flat level, ``pbs``, in ASAP7, clocked at 1228.8 MHz. It takes
two complex samples per cycle (one per path, 2,457.6 MS/s in all) at any
setting. The ports, packets and registers are in :doc:`interface`, which you
should read alongside this page.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 10 46

   * - unit
     - module
     - per path
     - contents
   * - packet decoder and register bank
     - ``pbs_config``
     - no
     - byte framing, CRC-8, shadow and active registers, response queue
   * - idle controller
     - ``pbs_idle``
     - no
     - slot strobes, drain count, in-flight count, root gate enable
   * - clocking
     - ``pbs_clocks``
     - no
     - root muxes, root gate, reset synchronizers
   * - envelope detector
     - ``pbs_envelope``
     - yes
     - I² + Q², hysteresis, lead
   * - lookahead buffer
     - ``pbs_lookahead``
     - yes
     - four ``fakeregfile_128x64`` macros
   * - gate reshaper
     - ``pbs_reshape_pass`` × ``PASSES``
     - yes
     - two ``fakeregfile_64x64`` macros per pass
   * - drive stage
     - ``pbs_drive``
     - yes
     - alignment weight, gate and main gain
   * - multiplier
     - ``pbs_booth_mult``
     - shared
     - radix-4 Booth, 4:2 compressor tree, two pipeline stages

``pbs_path`` holds one path and is instantiated twice, as ``u_path0`` and
``u_path1``. ``PASSES`` is a parameter of ``pbs``. The macro wrappers are
``pbs_ram_128x64`` and ``pbs_ram_64x64``. The clock gate, clock mux and
synchronizer wrappers are ``pbs_clock_gate``, ``pbs_clock_mux`` and
``pbs_reset_sync``.

Data flow
---------

Every slot enters the lookahead buffer. The drive stage reads it at a fixed
depth, so the latency from the inputs to the drive outputs is the constant
``LATENCY`` for both paths and every setting. The envelope detector reads the
same buffer at a second tap, G slots shallower, where G is the path's gate
latency. The gate that the passes compute for a slot therefore reaches the
drive stage together with that slot.

The buffer stores two slots per 64-bit word, 512 words in four macros that are
selected by the top address bits. A word is written every two cycles. The drive
tap reads on even cycles and the envelope tap on odd cycles, so no macro's read
port is asked twice in one cycle. An odd gate latency makes the envelope tap's
depth fall within a word, which one extra sample register covers. A slot without a sample is stored as
0x8000_8000, which no saturated sample can take. A fill count, cleared by
reset and compared with each tap's depth, makes words not written since the
reset read as empty, because the macros power up with random contents.

Gate pipeline
-------------

This section defines the gate value of every slot exactly. It is written as
streams of values, one per datapath edge, and is the definition that the
reference model follows.

Reference edges
~~~~~~~~~~~~~~~

For the slot taken at datapath edge *k*:

* its outputs are loaded at *O* = *k* + ``LATENCY``;
* its gate is loaded into the drive stage at *D* = *O* − ``DRIVE_PIPE``;
* it enters the envelope detector at *E* = *D* − G, with G the gate latency of
  the path's active settings (:doc:`interface`, "APPLY").

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``DRIVE_PIPE``
     - 6
     - edges from the gate register of the drive stage to the outputs

Envelope detector
~~~~~~~~~~~~~~~~~

For a slot with a sample, p = I² + Q², an unsigned value below 2\ :sup:`31`. A
slot is *above*, h = 1, when it has a sample and

  p ≥ ``TH_ON``, or the previous slot was above and p ≥ ``TH_OFF``.

A slot without a sample is never above. The compares are unsigned and use the
thresholds active before edge *E* + ``ENV_CMP``. The *target flag* of a slot is
set when any of it and the ``LEAD`` slots after it is above. So the flag rises
``LEAD`` slots ahead of the first sample above ``TH_ON``. The target value is
``T_LEVEL`` where the flag is set and zero elsewhere.

Gate values are 16 bits: bit 15 is the target flag and bits 14:0 the gate,
unsigned, with full scale 0x7FFF. The flag travels with its value through every
delay line and window, so each pass floors at the target of the same slot.

The target of the slot with envelope edge *E* is held in the target register
after edge *E* + ``LEAD`` + ``ENV_FIXED``. This register is the input of pass 1.

Reshaping pass
~~~~~~~~~~~~~~

A pass takes one value per edge from its input register and leaves one in its
output register. The output register of pass *p* is the input register of pass
*p* + 1. The output register after edge *x* holds the result for the value
that the input register held after edge *x* − PL, with the pass latency

  PL = 4 · (``SPREAD`` + 2) + L − 1 + ``PASS_FIXED``, where L = 2\ :sup:`LOG_L`.

Number the values that the input register holds after the pipeline's last
restart edge *r* as u(0) after edge *r*, u(1) after edge *r* + 1, and so on.
u(0) is zero with a clear flag, and u(i) for i < 0 is taken as zero with a
clear flag. For i ≥ 0 the pass computes, with all arithmetic on unsigned
integers:

1. the first boxcar, y1(i) = (u(i − L + 1) + … + u(i)) >> ``LOG_L``;
2. the second boxcar, y2(i) = (y1(i − L + 1) + … + y1(i)) >> ``LOG_L``, with
   y1 of negative index zero;
3. the clip, c(i) = min(y2(i), 0x7FFF), and the flag f(i) of u(i − L + 1),
   which is the slot that the cascade output is centred on;
4. the floor, z(i) = max(c(i), ``T_LEVEL``) where f(i) is set and c(i)
   elsewhere, and the shortfall e(i) = z(i) − c(i).

The floored values are packed four to a word, word *g* holding
z(4\ *g*) to z(4\ *g* + 3) and their flags. During group *g* the two pair
shortfalls

  S0 = e(4\ *g*) + e(4\ *g* + 1) and S1 = e(4\ *g* + 2) + e(4\ *g* + 3)

are merged, S0 first, into word *g* − ``SPREAD``. A merge adds S >> 2 to
each of the four values of the word and limits each sum to 0x7FFF, so over
both merges a value is raised by about the mean shortfall of the group. Every
position of a word gets the same weight. Weights that rise across the word
would leave a four-sample sawtooth on the gate, a tone at a quarter of the
sample rate (307.2 MHz) that no pass removes after the last one. A merge into a
word of negative index has no effect. Flags are not changed by a merge.

The pass's output for input number *n* is position (*n* + L − 1) mod 4 of word
⌊(*n* + L − 1) / 4⌋ after both of its merges, with its flag. For
*n* + L − 1 < 0 it is zero with a clear flag. Because a word leaves
``SPREAD`` + 2 words after it was written, the window of 64 words holds
``SPREAD`` up to 61.

Passes beyond ``NPASS`` are bypassed and their clocks are gated off. The gate
register of the drive stage after edge *x* holds bits 14:0 of the output
register of pass ``NPASS`` after edge *x* − ``GATE_FIXED``.

Restart
~~~~~~~

A restart of a path at edge *r* (:doc:`interface`, "Restart") clears its
envelope detector, target register, boxcar sums, pass registers, delay lines
and windows: every macro word reads as zero until it is written again. Slots
with *E* ≤ *r* + ``RESTART_SKIP`` are taken as not above, and the hysteresis
starts from a slot that was not above. The drive stage uses full scale for the
slots with *r* ≤ *D* ≤ *r* + G + ``RESTART_SKIP``. A ``clk_dfe`` reset acts as
a restart of both paths at the last edge of the reset.

Largest legal SPREAD
~~~~~~~~~~~~~~~~~~~~

``APPLY`` refuses settings whose gate latency exceeds ``G_MAX``. With
``LEAD`` at 31 and every active pass set alike, the largest legal ``SPREAD`` is:

.. list-table::
   :header-rows: 1

   * - ``LOG_L``
     - 2 passes
     - 3 passes
     - 4 passes
   * - 3
     - 61
     - 61
     - 56
   * - 4
     - 61
     - 61
     - 54
   * - 5
     - 61
     - 61
     - 50
   * - 6
     - 61
     - 61
     - 42
   * - 7
     - 61
     - 46
     - 26

Drive stage
-----------

The drive stage forms main = ``G_MAIN`` · (I + jQ) and
peak = g · (``W_RE`` + j\ ``W_IM``) · (I + jQ). That is eight multiplies a
path, plus the two squarers of the envelope detector: twenty
``pbs_booth_mult`` instances in all. The complex product keeps its full width
through its sums and is rounded once, to 18 bits, before the gate multiply.
Each output is rounded to nearest and saturated once, at the end
(:doc:`interface`, "Outputs"). Rounding each product alone would lose the
result at full scale: with ``W_RE`` 31130, ``W_IM`` 16384 and I = Q = 32767 the
real part of R is 29491 and the peak output at full-scale gate is 29490, where
products saturated before the difference give 0. The rotated sample needs
18 bits, so the sample operand of the gate multipliers is 18 bits wide: with
``W_RE`` 0x6000, ``W_IM`` 0, I = 30000, Q = 0 and a gate of 0x4000 the rotated
sample is 45000 and the peak output 22500, where a 16-bit operand would wrap to
−10268 or, saturated, give about 16384.

Clip counters
~~~~~~~~~~~~~

Release 1.2 adds a count of clipped slots to each path, so that software can
tell a wrong ``G_MAIN`` or alignment weight from a quiet carrier. It is built
only by the functional ECO described under "Functional ECO of release 1.2"
below. The base design, which the flow builds from ``rtl/``, has no counter,
and its ``ID`` reads revision 0. :doc:`interface` gives the register
(``CLIPS``, path offset 0xC) and what a read of it returns.

A slot is *clipped* when it leaves the drive stage with a sample and at least
one of its four rounded values, main I, main Q, peak I or peak Q, lies outside
±32767 before sat(). Each path adds three stages for this:

* two main flags, one for I and one for Q, each set beside ``main_round``
  when its value is out of range, joined by an OR on the next edge beside
  ``main_delay[0]``, and delayed once more beside ``main_delay[1]``;
* a slot flag, loaded on the edge that loads the output registers, high when
  the slot has a sample and the delayed main flag or either peak value is
  out of range (the same compares that sat() makes);
* a 16-bit counter, which adds the slot flag on the next datapath edge and
  holds at 0xFFFF.

The slot flag is registered before the add, because the peak compares end
on the output registers' own path, which has the least setup margin of the
drive stage. The main flags are kept apart for the same reason: the main
compares end in ``main_round``'s cycle, and the block has little slack to
spare at SS (+1.0 ps at worst in r29); r32, which joined them in that cycle,
missed setup by 78 ps on the main flag. All three sit on the datapath clock behind the root gate and
clear with the ``clk_dfe`` domain's synchronized reset. A restart does not
touch them. The count leaves the path as a 16-bit bus, and the register bank
reads it into a response like any other path register. The read multiplexer
thus gains the two counts, and ``ID`` bit 4 changes with the revision, so the
data bits 15:0 of the four response queue entries get new fan-in. No other
register of the base design changes.

Configuration and idle
----------------------

The register bank, the packet decoder and the response queue are clocked ahead
of the root gate, so you can write registers and read them while the datapath
clock is stopped. Their registers are clock-gated by their own write enables.

``frm_slot_strobe`` is a one-cycle pulse at each slot boundary, advanced by the
timing unit by at least the block's wake time, which is one ``clk_frm`` cycle.
``frm_slot_tx`` is high for a transmit slot with the carrier on. On a transmit
strobe the gate opens at once. On any other strobe the controller waits at
least ``DRAIN`` ``clk_frm`` cycles and until no sample is in flight, then
closes the gate. ``FORCE_ON`` keeps the clock running. With the clock stopped,
standard-cell power is leakage plus the ``clk_frm`` domain and the register
bank, which must stay within 15% of full load at SS.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - what it clocks
   * - ``clk_dfe``
     - 813.8 ps
     - DFE PLL
     - the datapath behind the root gate; the register bank ahead of it
   * - ``clk_frm``
     - 8138 ps
     - same PLL, edge-aligned at 1:10
     - idle controller
   * - ``scan_clk``
     - 10 ns
     - tester
     - every register, in scan shift only

There are two modes, ``func`` and ``shift``, each with its own constraints
file. ``clk_dfe`` and ``clk_frm`` are timed together as synchronous clocks, so
the paths between the idle controller and the datapath need no synchronizer.
The root muxes (``test_mode`` selects ``scan_clk``) sit beside the clock pins,
and the root gate follows the ``clk_dfe`` mux. In shift, ``scan_en`` opens the
root gate and every other clock gate.

Datapath registers have no reset. Control registers use the synchronized
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. Only
the reset synchronizers themselves reset asynchronously.

An asynchronously asserted reset may reach a clock gate's enable only if it
also resets or restarts everything behind that gate, because the gate can
pass a partial edge when its enable rises close to a clock edge. The
``clk_dfe`` reset opens the root gate, the register bank's gates and the
active set's gate. Every register behind the bank's and the active set's
gates takes the reset. Behind the root gate the control registers take it,
the samples in flight are dropped and both gate pipelines restart, so no
state that a partial edge leaves outlives the reset. The four-state
simulation starts every register and macro word unknown and checks the
control outputs from reset on. The ``clk_frm`` reset reaches the root gate
only through the idle controller's enable register.

Clock tree
~~~~~~~~~~

The root gate drives one ``BUFx24`` beside the ``clk_dfe`` pin, which drives
a trunk along the centre line to four taps, one at the centroid of each
quadrant's registers, and to the four pass clock gates. The trunk is routed on
M6 and M7 at three times the minimum width, with the LEF's 0.072 um spacing
for that width. The timing ECO's router reads the kept trunk wires at the
layer's own width, 0.032 um inside their real edge. A net that the ECO routes
again, with its pins' bounding box within 2 um of the trunk, is therefore
spaced by 0.104 um on M6 and M7 for that route, so that the LEF's 0.072 um
holds from the trunk's real edge. A route that still leaves any shape within
the LEF's spacing of the trunk is refused. The trunk's own
spacing is widened the same way only where the trunk itself is routed again.
The clock
gates on the trunk, one for each pass and one for the response serializer,
are the SLVT ``ICGx2``. The queue entries' own gates sit on the ungated clock
ahead of the root gate. Balance delay after each pass gate holds the
pass's registers at the common mean, and the read clocks of the pass's macros
are taken from the gate's output ahead of that delay.

Every macro clock pin is fed through its own buffer, at the offset that the
skew schedule gives. The schedule also gives how far each pin may land early
or late of its offset, on the side that the paths it serves can afford. A late
window read clock comes straight off the read-merge-write loop, and a late
write clock costs write hold at FF, so both may err only early. The loop runs
from the window macro's read clock to its own write clock, so a write clock
that lands early costs the loop too. The read clock's goal therefore moves
early with its write clock, inside the read clock's own window. The timing ECO
fits each pin into its window by buffer size and threshold voltage on the
extracted routed database, and as its last step trims the pins again by
threshold-voltage swaps alone, which leave every wire in place. A lone buffer
at a macro pin's 25 fF moves up to 19 ps in one such swap, so each window
read clock keeps a delay cell in front of its buffer where the pair fits its
window, and the trim then moves it a few ps at a time. The fit aims each pin
at the centre of its window, since repairs and a reroute follow it. The trim
aims each window read clock 1 ps inside the early bound of its window instead,
or at its centre where less than 2 ps of the window is left. The loop gains
all that its read clock lands early, and the read address's setup at SS and
the read data's hold at FF, which that move spends, have hundreds and over a
hundred ps to spare. The early bound stays 3 ps inside the clock report's
limit of 15 ps at SS.

Floorplan
---------

Path 0 takes the north half of the die and path 1 the south half, mirrored
about the centre line. Each path's eight macros stand in one row flush with its
outer core edge, in data-flow order from west to east: the boxcar and window
macros of pass 1, those of pass 2, then the four lookahead banks nearest the
drive stage. Every fakeregfile pin is on M4 along its left edge, so the macros
are placed as mirrored pairs (R0 and MY) whose pin edges face a shared channel
of 13.5 um that opens on the logic band between the rows. Each channel carries
a soft placement blockage at its mouth and has room for about five hold
buffers per pin. A row holds 8 macros of 8.36 um and four channels, 121 um in
all, spread along the 180 um core. The rows are at most 33.6 um deep, which
leaves a logic band of at least 45 um between them.

Inputs, ``clk_frm`` and the register bank sit at the west end of the logic
band, and the multipliers of the drive stage at the east end beside their
output pins. Signals use M1 to M7; M8 and M9 carry the power grid, whose M9
straps are the block's supply pins.

Size and outline
~~~~~~~~~~~~~~~~

The block is planned at about 50,000 placed cells and 16 macros. The frozen
RTL synthesizes to 52,346 cells which, with the macros, take 10,560.8 um²
(run r06). At 52% starting utilization (cells and macros over the core) and
1.6:1, the core is 180.263 × 112.664 um (20,309 um²). With a 1.08 um margin the
die is 182.423 × 114.824 um (20,947 um²), and the layout uses this outline
from run r09 on. Earlier runs used the die of the first synthesis,
183.654 × 115.56 um.

The limits' cell count of 100,000 is a ceiling on the synthesized netlist, not
the planned size. It stands at twice the estimate, because synthesis settings
alone move the count by about half. The planned size is reported from the
project's own figures in the README.

Power grid
~~~~~~~~~~

The static drop is judged at SS (0.63 V) on the workload's power, with each
macro's own Liberty power raised by the limits' macro figures: 4.0 mW on a
``fakeregfile_128x64`` and 2.5 mW on a ``fakeregfile_64x64``. The views' clock
pin energy and leakage give about 6.8 mW a macro at 1228.8 MHz, so each macro
counts as about 10.8 or 9.3 mW. That is 15 to 17 mA a macro and about 255 mA
for the 16 macros, 160 of the block's 187 mW in run r08.

The current enters at the M9 pins and reaches each macro's M4 supply stripes
through M8, M7, M6 and M5. On the first grid most of it ran sideways along the
0.288 um core M6 straps from M7 straps 21.6 um apart, and the drop reached
6.6% at a window macro (run r08). The grid now takes it straight down over
every macro:

.. list-table::
   :header-rows: 1

   * - layer
     - over the logic band
     - over each macro
   * - M9, M8
     - 1.6 um at 10.8 um pitch
     - the same
   * - M7
     - 0.544 um at 21.6 um pitch
     - two pairs of 0.544 um at 4.32 um pitch
   * - M6
     - 0.288 um at 5.4 um pitch
     - 0.288 um at 2.7 um pitch
   * - M5
     - 0.12 um at 5.4 um pitch
     - 0.12 um at 1.08 um pitch
   * - M1, M2
     - rails on every row
     - none

The 64x64 macro's M4 stripes are 1.536 um apart, so each carries about
0.8 mA, and one V4 cut of 11.8 ohm at that current would drop about 10 mV.
M5 therefore crosses every stripe eight times. M8 and M9 carry no signals, so
their pitch is halved, and every macro pair lies within about 5 um of an M9
pin. The logic band keeps the first grid's M5 to M7 straps, so no signal
track there is lost. Over a macro row the grid takes about 11% more of the M7
tracks and 13% more of the M6 tracks. On the routed cells of r08 with this
grid, the sign-off command measured 1.79% on VDD and 1.63% on VSS, with the
worst macro at 0.93%; the worst point is a small cell in a macro channel,
where most of the drop is in the M1 and M2 rails.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - budget
     - derivation
   * - output register to pin
     - 813.8 − 400 (output delay) − 25 (uncertainty) = 388.8 ps from the port
       register's clock, counted from the mean clock arrival at the port
       registers
   * - pin to input register
     - 813.8 − 330 − 25 = 458.8 ps
   * - correction window loop
     - 218 ps read · 1.10 (typical-only macro) = 240 ps, and 50 ps write
       setup · 1.10 = 55 ps, leave 813.8 − 25 − 240 − 55 = 494 ps less 5% OCV
       for the bypass mux, four 16-bit saturating adds and wiring
   * - root gate enable
     - one ``clk_dfe`` period less the gate's insertion delay
   * - clock insertion
     - at most 350 ps from the ``clk_dfe`` pin through the root gate
   * - skew
     - at most 80 ps among unscheduled flops; port registers within 30 ps of
       the mean arrival
   * - port drivers and loads
     - the CFR abuts the west edge, so an input is driven by a neighbour's
       output buffer, taken as ``BUFx4_ASAP7_75t_R`` (clocks too); the
       transport sits across the DFE behind a repeater near the east edge,
       whose input and local wire are taken as 5 fF on every output
   * - scan shift ports
     - 4 ns of the 10 ns tester cycle on every port, both ways

Functional ECO of release 1.2
-----------------------------

The clip counters are added to the routed block of release 1.1 as a
functional ECO, so that the base design stays as it was signed off. The
directories ``rtl/``, ``constraints/``, ``flow/`` and ``tb/`` are not changed,
and ``make`` still rebuilds release 1.1 from them. The change lives in
``eco/clip_count/`` as patches to the RTL, the reference model and the
testbench, which ``make eco-copy`` applies to a copy under
``build/clip_count/src``. ``make eco-clip-count`` starts from the routed and
filled database of the base flow (``6_final.odb``) and runs these steps, each
in a session of its own that saves its database. A step that fails stops the
stage.

1. Synthesize the patched copy with the flow's own synthesis settings.
2. Find the changed registers. A register is changed when it is new, or when
   its next state differs from the base synthesis on random values of the
   register outputs, ports and macro outputs, which keep their names in both
   netlists (two rounds of 4,096 patterns). Structure is no guide here,
   because synthesis maps the whole flat block at once and restructures logic
   far from the change. The expected set is the 42 new registers of the drive
   stages and bits 15:0 of the four response queue entries. Any other changed
   register stops the stage. A difference that the random values miss would
   show in sign-off's equivalence check of the ECO netlist against the new
   synthesis.
3. Copy the changed registers' cones from the new synthesis into the
   database, back to register outputs, ports and macro pins. A gate of the
   new cone is not copied where a gate of the base synthesis that is still in
   the database, with the same function, has the same cone (cell function and
   pin by pin) or gives the same output on the random values of step 2. The
   copied cone joins that gate's output instead, so that the clip compares
   tap the existing rounding logic and the read multiplexer gains only the
   terms that differ. A net whose random values are nearly constant (at most
   1% of either value) is never joined by value, because random values can't
   tell it from one that differs only on rare inputs. Sign-off's equivalence
   check proves every join. Buffers of the new synthesis are not copied. New
   registers become scan flops (``SDFHx1``), as the flow makes every
   register.
4. Remove the gates that no longer drive anything, repeatedly, starting from
   the changed registers' old inputs, and write their names.
5. Remove the fill and place the new cells. Cells with a pin on a start cell
   go to the centre of those pins first, and the rest follow, round by round,
   to the centre of their placed neighbours. A new register counts only the
   cells that drive its inputs, so that it sits beside its fan-in, where its
   input path ends in the cycle of the base logic that it taps. Legalization then runs with every
   start cell locked, and each new cell keeps one free site on either side,
   as the timing ECO's cells do. Each new input that joins a start net is
   then moved to the nearest non-inverting buffered copy of that net, so that
   no root driver takes a far load.
6. Connect each new register's clock to the nearest leaf net of its own clock
   gate's tree (for the clip counters, the root gate's). A leaf here clocks
   only registers, none of them in the skew schedule, and takes at most two
   new registers.
7. Stitch the new registers into the scan chains. Each goes into the
   lowest-numbered of the shortest chains, at that chain's link between two
   registers of the same clock root nearest to it, so that the 16 chains stay
   within one flop of each other and no lockup latch is needed.
8. Route only the nets whose pins changed, with the timing ECO's route step,
   and refuse a route that leaves any shape within the LEF's spacing of the
   trunk. The new cells sit around the trunk's west spine, so several hundred
   of these nets come within 2 um of it, and with the trunk clearance rule on
   all of them the global router stopped (GRT-0228, usage past 40 times an
   edge's capacity by the west clock entry). The nets to be routed therefore
   take a rule of the LEF's own widths and spacings first, which the route
   step leaves alone, and a net that the route still leaves too close to the
   trunk is routed again from the same database with the clearance rule.
9. Extract, and repair slew and capacitance, hold in both modes and setup at
   SS. Repairs may add buffers and swap threshold voltage, and must neither
   resize, move nor remove a start cell. (Held as ``dont_touch``, start cells
   stopped design-rule repair, which then can't buffer in front of them,
   RSZ-3006. Sizing with ``-match_cell_footprint`` does not hold them either,
   because ASAP7's Liberty gives no cell a footprint; r32 resized 109.)
   Setup is therefore repaired twice: with every start cell held as
   ``dont_touch``, sizing new cells and adding buffers, and then with
   threshold-voltage swaps as the only move, on any cell. A swap keeps the
   cell's width and pin shapes, so its wires stay. A step after which a start
   cell has another width stops the stage. The route step legalizes the new
   buffers with every other cell locked, and routes the repaired nets.
10. Fill, write the final report and the GDS, and write the views.

The project's own checks then run on the ECO build as on the base: the clock
report and skew table, the scan shift simulation through every chain of the
routed netlist, the four-state simulation, the threshold-voltage, hold-buffer
and utilization check, and the idle power check.

The ECO's own sign-off configuration (``signoff/pbs_clip_count.toml``) takes
the same locked limits, gives the new synthesis and the patched copy as the
design, and holds ports, pins, pin order, outline, placement and clock tree
frozen against the start database. Its exceptions are the 42 new registers,
which are new sinks of the clock tree, and the swept gates, whose removal
the frozen check counts as a placement change; ``make eco-except`` writes
the swept gates' names from the patch step's list into the configuration.
New cells and fill need no exception: the check does not count a cell that
the start database lacks, nor fill (r32's configuration listed them, and
the check reported those names as matching no change). Its own targets bound the ECO's size, as goals on
the figures of the frozen check, derived from the new synthesis:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - derivation
   * - ``cells_added``
     - at most 600
     - the synthesized cone of the change, 442 gates and 42 registers (484
       cells, r33), and up to 116 repair buffers, 24% of the copy (the goal
       was set at 461 cells, 421 gates and 40 registers, before the main
       flags were split, and stays)
   * - ``cells_removed``
     - at most 250
     - the 232 gates that the new cones replace (r33), with 8% to spare
       (229 and 10% when the goal was set)
   * - ``cells_moved``
     - 0
     - no start cell moves
   * - ``nets_rerouted``
     - at most 1,500
     - the nets of the copied cells, their joins, clocks and scan links (923
       when the goal was set; 959 in r33), the nets of the repairs, and 10%
       to spare

The cone's figures come from the cone step on r29's database
(``cones.json``): r32's for the goals as set, r33's for the patch with the
main flags split.

Three-pass derivative
---------------------

``pbs_3pass`` is release 1.2's function (the clip counters, ``ID`` revision
1) built with three reshaping passes per path, the count that the requirements
plan. It is a layout of its own, not an ECO. Because ``rtl/``, ``model/`` and
``flow/`` stay as release 1.1 froze them, the derivative is built from a
patched copy. ``make d3-copy`` copies the design, applies the clip-count
patches of ``eco/clip_count/`` and then the derivative's own patches in
``derivative/3pass/``, and generates the test vectors again in the copy. The
first of the derivative's patches sets ``PASSES`` to 3 in ``rtl/pbs.sv`` and
``model/constants.py``, and the second gives the bench the derivative's
``ID``.

The flow settings are ``derivative/3pass/config.mk``, which takes the base's
settings and sets only the outline and the thread count, and
``derivative/3pass/skew_schedule.csv``, which replaces the base's schedule in
the copy. The sign-off configuration is ``signoff/pbs_3pass.toml``, with the
locked limits ``signoff/pbs_3pass.limits.toml``. The derivative builds in
``build/3pass/`` and has make targets of its own, named ``d3-`` and the stage,
view or check (``make d3-synth``, ``make d3-views``), so the base and the
release 1.2 ECO still rebuild as before. ``make signoff`` builds and signs off
the derivative beside them.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - ``pbs_3pass``
   * - ``PASSES``
     - 2
     - 3
   * - macros
     - 16 (8 ``fakeregfile_128x64``, 8 ``fakeregfile_64x64``)
     - 20 (8 ``fakeregfile_128x64``, 12 ``fakeregfile_64x64``)
   * - ``ID``
     - 0x5042_5312
     - 0x5042_5313
   * - ``GATE_LAT`` after reset
     - 173
     - 248
   * - largest legal gate latency
     - 804
     - 1016 (``G_MAX``)
   * - ``LIMIT0`` and ``LIMIT1``
     - never set
     - set by legal fields at ``NPASS`` 3
   * - die
     - 182.423 × 114.824 um
     - 196.265 × 123.475 um
   * - cell ceiling of the limits
     - 100,000
     - 120,000
   * - window macros' read clocks
     - −70 ps
     - −80 ps

Everything else is as in release 1.2. The ports, clocks, modes, port
prefixes, constraints and scan ports are unchanged, and so are the pass
arithmetic, ``LATENCY``, ``G_MAX``, the throughput and every limit other than
the cell ceiling and the outline. ``LATENCY`` does not depend on the pass count,
because a longer gate only moves the envelope tap of the lookahead buffer.

Gate latency at three passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset settings (``LEAD`` 16, ``LOG_L`` 5 and ``SPREAD`` 8 on every pass)
give each pass 4 · (8 + 2) + 32 − 1 + 4 = 75 edges. The gate latency after
reset is therefore 16 + 5 + 2 + 3 · 75 = 248, against 173 at two passes. The
register bank derives this value from the same constants and the pass count,
and the refill that follows a reset takes 75 edges longer than in the base.

With ``LEAD`` 31, ``NPASS`` 3 and every pass set alike, the largest legal
``SPREAD`` and its gate latency are:

.. list-table::
   :header-rows: 1

   * - ``LOG_L``
     - largest ``SPREAD``
     - G
   * - 3
     - 61
     - 827
   * - 4
     - 61
     - 851
   * - 5
     - 61
     - 899
   * - 6
     - 61
     - 995
   * - 7
     - 46
     - 1007

At ``LOG_L`` 7 the next ``SPREAD``, 47, gives 1019. The limit sums only the
active passes, so the largest legal gate latency depends on ``NPASS``:

.. list-table::
   :header-rows: 1

   * - ``NPASS``
     - largest legal G
     - settings
   * - 1
     - 421
     - ``LEAD`` 31, ``LOG_L`` 7, ``SPREAD`` 61
   * - 2
     - 804
     - ``LEAD`` 31, ``LOG_L`` 7 and ``SPREAD`` 61 on both passes
   * - 3
     - 1016
     - ``LEAD`` 28, ``LOG_L`` 7 and ``SPREAD`` 47 on every pass

At ``NPASS`` 1 and 2 no field in range reaches ``G_MAX``. At ``NPASS`` 3 with
``LOG_L`` 7 on every pass, G = ``LEAD`` + 424 + 4 · (sum of the three
``SPREAD`` values), which can land on ``G_MAX`` exactly. The boundary case is
``SPREAD`` 47 on every pass: ``LEAD`` 28 gives 1016 and is accepted, and
``LEAD`` 29 gives 1017 and is refused with ``LIMIT0`` or ``LIMIT1``. With
``LEAD`` 31 the largest legal setting is ``SPREAD`` 47, 47 and 46 (1015).
:doc:`interface` gives the register outcome, and the bench's ``APPLY`` test
steps across this boundary on each path.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan comes from the base's scripts, which find the macros by query
and take the pass count from the build. Each path's row holds ten macros in
data-flow order from west to east: the boxcar and window macros of pass 1,
those of pass 2 and those of pass 3, then the four lookahead banks. They stand
as five mirrored pairs on 13.5 um channels, 10 · 8.36 + 5 · 13.5 = 151.1 um of
the 194.105 um core. Each pair is centred in a fifth of the core width, so
neighbouring pairs are about 8.6 um apart (14.9 um in the base). The rows are
still at most 33.6 um deep, which leaves a logic band of at least 54.1 um
between them.

Size and outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is planned at about 59,000 synthesized cells and 20 macros,
from the trial synthesis at three passes, which gave 58,960 cells (run r01).
The patched copy synthesizes to 58,395 cells which, with the macros, take
12,244.9 um² (run r36, ``make d3-synth``). At 52% starting utilization and
1.6:1, the core is 194.105 × 121.315 um (23,548 um²). With a 1.08 um margin
the die is 196.265 × 123.475 um (24,234 um², aspect 1.589). This lies inside
the limits' bound of 24,400 um² at an aspect of 1.55 to 1.65, which was set
from r01's 12,316.7 um² (a die of 196.833 × 123.831 um, 24,374 um²). The
project's target check measures 52.8% starting utilization at floorplan
(run r36).

The limits' cell count of 120,000 is a ceiling on the synthesized netlist, not
the planned size. As for the base, it stands at about twice the estimate.

Skew schedule of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's schedule covers 40 macro clock pins, the read and write
clocks of its 20 macros. It is the base's schedule except for the window
macros' read clocks, which aim at −80 ps instead of −70 ps, with the same fit
window of 12 ps early and none late. The derivative's read-merge-write loops
are slower at placement. Before the schedule is applied, the worst loop at the
placed database is −44.5 ps (run r36), against −35 ps in the base, so its read
clocks are moved 10 ps earlier.

The derivative's timing ECO adds one step to the base's. The clock step fits
each pin before the ECO's routes, and those routes can move a pin further than
the trim's threshold-voltage swaps reach: in run r41 the write clock of path
0's lookahead bank 2, fitted 4.5 ps early with a lone ``BUFx8`` at RVT, landed
18.9 ps early after the first round's route shortened the tap net's wire to its
buffer. After the ECO has chosen its round, each pin that no threshold-voltage
choice of its own cells brings inside its window is fitted again as the clock
step fits it (buffer size, delay cells in front of the buffer, or a level up
the tree), the nets of the changed cells alone are routed again, and the trim
then works on that routed result (run r42). The base's ECO leaves the step
out, so that it rebuilds as before.

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the derivative carries spare cells, so that a change after
its masks can be made in metal alone. They are placed by
``flow/spares.tcl``, which the scan stitching step sources after the chains
are stitched, between global placement and detailed placement. The script is
shared with the base and does nothing unless ``PBS_SPARES`` is 1, which only
the derivative's settings set, so the base and release 1.2 build as before.

A cluster holds 16 spare cells and one tie cell, all at RVT, the threshold
voltage of about two thirds of the derivative's cells (42,157 of 62,406 in
r42), because a metal-only change can't swap it.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``INVx1``
     - 2
     - inversion
   * - ``BUFx4``
     - 2
     - long wires, about 20 um each, and hold delay
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - general logic
   * - ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - general logic
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - two-input selects and and-or terms
   * - ``DFFHQNx1``
     - 2
     - registers, without reset or scan
   * - ``TIELOx1``
     - 1
     - ties every spare input of the cluster

Clusters stand on a grid of 16 um (``PBS_SPARE_PITCH``) over the core, 12 ×
7 points. A point keeps its cluster where the cluster fits in the rows within
2.5 um of it (``PBS_SPARE_REACH``, about a cluster's width), which is every
point of the logic band. A point over a macro gives the nearest macro channel
within half a pitch one cluster at the channel's middle, so each channel
between macros holds one cluster, about the share of the grid that its area
has. The script finds rows, their cuts around the macros, the taps and the
channels by query. Each cluster takes four rows and about 2.3 um, placed
legally and FIRM, so that detailed placement moves the logic around it and
the grid stays as placed.

Each spare input, the flip-flops' D and clock pins included, is tied to its
cluster's ``TIELOx1``, and no output drives a net. The logic spares, the tie
cells and the tie nets are dont_touch. The flip-flops are left free, because a
dont_touch flip-flop stops the clock tree builder, and their tied clock pins
keep them out of the tree. Spares are named ``pbs_spare_c``\ *NN*\ ``_``
followed by their role (``pbs_spare_c07_nand1``, ``pbs_spare_c07_lo`` for the
tie net). They are outside the scan chains, and the floorplan and scan check
exempts this prefix, and nothing else, from its rule that every flip-flop is
a scan flop. That check also counts the clusters and their cells, and checks
each cluster's mix, ties and open outputs, and the largest distance from a
cluster to its nearest neighbour, which must stay within the 20 um that a
spare buffer drives. It prints, without a limit, the largest distance from a
row site to its nearest cluster.

On the derivative's global placement of r44 the script placed 62 clusters,
992 spare cells (1.66% of the 59,694 cells placed then), 18 of them in the
macro channels. The largest distance between neighbouring clusters is
19.44 um, between two channel clusters, and no row site is more than 25.4 um
from a cluster (at the die's corners beside the macro rows).

A register built from a spare flip-flop has no reset pin, so its D input
takes the reset of its clock domain through a spare gate (an ``AND2`` or a
``NOR2`` of the next state and the domain's synchronized reset). Its flip-flop
is outside the scan chains, so scan does not cover its faults, and the ECO
that uses it lists it.

Clear-on-read ECO of release 1.4
--------------------------------

Release 1.4 makes ``CLIPS`` clear on read (revision 2, ``ID`` 0x5042_5323) as
a metal-only ECO on the derivative's routed layout with spares, the change
that a block takes once its base layers are on silicon. :doc:`interface`
("Clear on read") gives the function. The build is ``pbs_3pass_read_clear``.
Its RTL, reference model and testbench changes are patches in
``eco/read_clear/``, which ``make rc-copy`` applies to a copy of the
derivative's patched copy under ``build/read_clear/src``.

Clear path
~~~~~~~~~~

The register bank forms a clear request for a path in the cycle in which an
accepted read of that path's ``CLIPS`` takes its value, the cycle that ends
with edge *c* + 2. A request that finds no clear pending starts a new clear,
which passes one register stage before it reaches the counter. On a
datapath edge with the path's clear pending, the counter loads the sum of
its slot flag and, where the previous datapath edge started the clear, that
edge's flag, which a last-flag register beside the counter keeps. Otherwise
it counts as in release 1.2. The reset wins over both.

The stage of a path is five registers. A toggle on the bank's ungated clock
inverts on each new clear. Its copy runs on the gated datapath clock, like
the counters, and loads the toggle, so it follows the toggle only on
datapath edges, and the clear is pending while the two differ. Because the
copy and the counters take the same gated edges, they can't disagree about
which edge restarted the counter. A single register that sampled the gate's
enable at the end of the ungated tree could see an edge that the gate had not
passed. The spanned flag, also on the gated
clock, loads the new clear on each datapath edge, so at the restart it tells
whether the previous datapath edge was the read's own edge *c* + 2. A hold
register on the ungated clock follows the pending state one edge late. The
read multiplexer returns zero for ``CLIPS`` while the hold is set, and the
hold, not the pending state, blocks a new clear, so a read that returns zero
never clears. Taking the hold one edge late leaves the pending state a path
to the counters alone in its cycle, and gives the read and the block a
register beside them.

.. list-table::
   :header-rows: 1

   * - register (RTL)
     - clock
     - next state
   * - ``clear_toggle[p]``
     - ``clk_dfe``, ungated
     - 0 in reset, otherwise toggle XOR new clear
   * - ``clear_taken[p]``
     - ``clk_dfe``, behind the root gate
     - 0 in reset, otherwise ``clear_toggle[p]``
   * - ``clear_spanned[p]``
     - ``clk_dfe``, behind the root gate
     - 0 in reset, otherwise the new clear
   * - ``clear_hold[p]``
     - ``clk_dfe``, ungated
     - 0 in reset, otherwise pending
   * - ``slot_clipped_last`` of path *p*
     - ``clk_dfe``, behind the root gate
     - the slot flag, with no reset
   * - pending
     - none, combinational
     - ``clear_toggle[p]`` XOR ``clear_taken[p]``
   * - new clear
     - none, combinational
     - request AND NOT ``clear_hold[p]``

The RTL writes the first four with a synchronous reset from the
synchronized ``clk_dfe`` reset. In the ECO they are spare flip-flops, which
have no reset pin and no scan, so each one's next state passes through a
spare ``NOR2`` of its inverse and the reset. The last-flag register needs no
reset, because the counter uses it only together with the spanned flag,
which the reset clears. All five are outside the scan chains, so they hold
random values after scan shift, and functional use after a scan test starts
with both resets, as the interface requires for every register. The
ECO joins the toggle to the nearest leaf of the ungated clock among the
bank's registers, the copy and the spanned flag to the nearest leaves of the
gated clock among them, the last-flag register to the nearest leaf of the
gated clock among the drive stage's registers, and the hold register, beside
the counters, to the nearest leaf of the ungated clock among the bank's
registers, each a net that the tree's buffers alone join to its clock. Each
is a leaf of flip-flops: the inputs of the configuration's clock gates,
which the tree reaches ahead of the registers by the gates' own delay, are
left out, so that the five registers lie within the skew limit among
unscheduled registers like every other. Neither kind of leaf has a macro
clock pin of the skew schedule, and the run record gives the arrival of every
sink on the joined leaves before and after the ECO.

The stage splits the clear at the bank, at the west end of the logic band.
Placement put the counters near the middle of the band, about 60 um east of
the bank, between the bank that reads them and the slot flags at the east
end. The new clear is formed from the registers of the read (the decoder's
read flag and address, and the queue's pointers, whose difference says
whether the queue has room) and ends at the stage's registers beside the
bank. The pending clear and the spanned flag then cross to the counters in a
cycle of their own. The one-cycle clear of run r45 passed about 13 spare
gates between the read's registers and the counters and missed at SS by
about 300 ps (see the run record "r45: the clear-on-read ECO in metal"). The
routed paths' slack at SS and their hold at FF, in both modes, are in the
ECO's run record.

Each counter bit's last gate takes the synchronized reset. The ECO moves that
pin to a net that is also asserted by the clear (an ``OR2`` of reset and
clear, or its inverse, as the pin's polarity asks), so every bit loads zero
on a clear. Bits 0 and 1 then take the two bits of the restart's sum through
one more ``OR2`` each. The ID
change needs one gate at each of the read value's bits 4 and 5 with a
decode of address 0x00. The zeroing of a held read needs one gate on each
counter bit's load that leads to the read, beside the counters. The hold
register drives one spare buffer beside it, which drives the crossing back
to the bank and four more buffers, each near the read loads of four bits. The patch step finds that load by walking the
netlist forward from the bit's loads to the queue's entries, through an
inverter that the count shares where there is one.

Stage
~~~~~

``make rc-eco`` starts from the derivative's routed and filled database
(``6_final.odb``) and runs these steps, each in a session of its own that
saves its database. A step that fails stops the stage.

1. Synthesize the patched copy with the derivative's settings
   (``make rc-synth``).
2. Extract the start database and list its cells and net pins, which the
   route step compares against.
3. Join spares to the change (``eco/read_clear/rc_patch.tcl``). Each
   function of the change is built from the free spare nearest to its cone:
   the decode's gates beside their inputs, the stage's registers and the ID
   decode at the bank, the ID gates at the read value's bits 4 and 5, and
   each path's counters for the hold, the clear's end and the read's zeroing.
   Each output of the decoder's and the queue's registers that the change
   reads is tapped through a spare buffer of its own, so that the bank's read
   path keeps its edges. A function without a spare of its own kind nearby is
   built from another (an inverter from a ``NOR2`` with one input left on the
   tie, a ``NAND2`` from an ``AOI22`` with its inputs paired, an ``AND2`` from
   a ``NAND2`` and an inverter). The clear crosses to each path's counters
   through spare buffers, one for every 25 um of straight line. The step
   frees the spare inputs that it uses from their ties, moves the counters'
   reset pins and the read value's loads, and records every spare used and
   its distance from its cone. It then names the new synthesis's ten clear
   registers after their spare flip-flops (``synth_names.py``).
4. Route the changed nets with the timing ECO's route step, told that the
   change is metal-only, so that it keeps every cell and the fill in place
   and refuses a changed cell. The route runs inside a clock fence
   (``eco/read_clear/rc_fence.py``): routing obstructions on the free
   tracks next to every clock net that keeps its wire, half a wire wide on
   the track's centre, which keep each routed wire, the change's or a
   neighbour's that the router moves, off the tracks beside the clock
   wires. The fence is taken out of the routed database again.
5. Compare the clock nets of the start and the routed change (``make
   rc-coupling``): the step fails where a clock net that the change does
   not touch has a new wire or another net's new wire on the track beside
   it, or where any clock net on the way to a port register does. The
   clock nets run from the ports through the tree's cells to every clock
   pin; the port registers are those of the root-gate ECO's port skew step.
6. Extract the routed change and time it: the worst paths through the
   change's nets and the clear paths at SS, hold at FF in both modes, and
   the clock arrival of every sink on the two joined leaves before and
   after.
7. Hand the routed database to the flow's final report and GDS.

Metal-only rules
~~~~~~~~~~~~~~~~

The ECO starts from the derivative's routed ``6_final.odb``. It may connect
the pins of existing cells and spare cells to other nets, free spare inputs
from their ties, and route the changed nets again. It adds, removes, resizes,
moves and swaps no cell, so no timing repair step that adds or sizes cells
runs. A path that misses is mended with spare buffers only.

The ECO's configuration, ``signoff/pbs_3pass_read_clear.toml``, takes the
derivative's locked limits and holds the layout frozen against the start
database: ports, pins, pin order, outline, placement, clock tree, the base
layers and the M8 and M9 grid wires. Its only exceptions are the spare
flip-flops that the ECO joins to a clock, which become new sinks of the
clock tree. Equivalence is proved against the synthesis of the patched copy,
with its ten clear registers named after the spare flip-flops that hold
them, because the check pairs registers by name.
The spare flip-flops used are outside the scan chains, and the run record
lists them. Antennas on the new routes can be mended only by the router's
layer changes, since a diode is a new cell, and the sign-off command's
antenna check runs on the ECO's layout.
