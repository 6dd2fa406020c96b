Design review
=============

The plan was reviewed before any design work, in review sessions that had no
part in writing it and had only the requirements and the plan. They worked
concrete cases through it and recomputed its budgets. Each row below gives the failing case
that they showed, its severity, the fix that the specification now carries,
and the test or run that covers it. Rows 13 onward were found while the
specification was written, and are held to the same standard. Rows 18 onward
came from a second reading of the plan. Rows 23 onward came from a review of
the clock tree change of release 1.1 (SLVT pass gates, the trunk rule's
spacing, and the skew schedule's windows and trim), in a review session that
had the requirements, the specification and the schedule table. Rows 28
onward came from a review session of the ECO's delay cell before each window
read clock and its clearance rule beside the kept trunk, which had the
requirements, the specification, the schedule and the run record of r20.
Rows 35 onward came from a review session of the trim's aim toward the early
bound of each window read clock, which had the same documents, the change and
the logs of the trim steps run with it. Rows 37 onward came from runs of the
ECO's route step beside the trunk and a review session of its change.
Rows 40 onward came from a review session of the clip counters of release
1.2 and their functional ECO, which had the requirements, the specification
and the interface description, before the patch was written.
Rows 50 to 53 came from a review session of the three-pass derivative's plan,
and rows 54 onward from a second one, which had the requirements, the
specification, the derivative's plan and locked limits and the released
project, before any layout of the derivative. Row 62 came from the clock
report of the derivative's run r41. Rows 63 to 69 came from a review
session of the plan for spare cells and the clear-on-read ECO, which had the
requirements, the plan, the released project and the sign-off command's notes
on frozen layouts and spares. Rows 70 onward came from one more review
session, which had only the requirements and this release's new sections of
the specification and the interface, before the RTL patch.

Bench tests are named as in ``tb/runs.json`` (``+test=NAME``), where one run
can list several tests, each starting from its own reset.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Drive outputs miss the 400 ps output delay if the budget counts from
       the clock pin: 350 ps insertion, 5% OCV, 50 ps clock-to-output and
       25 ps of buffer and wire exceed 388.8 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port registers
       (``at_mean_arrival``). Output registers stay unscheduled, within 30 ps
       of the mean, at the east edge.
     - placed and sign-off timing of the output paths at SS in ``func``; the
       run record quotes the worst output path; the port skew goal of 30 ps
       in each sign-off run (r50's figures in row 95)
   * - 2
     - Output latency follows each path's settings: path 0 at ``LOG_L`` 3 and
       ``SPREAD`` 1 and path 1 at ``LOG_L`` 7 and ``SPREAD`` 61 leave the same
       input 391 cycles apart, and one ``LATENCY`` cannot describe both.
     - serious
     - The drive tap is fixed; the envelope reads a second tap G slots
       shallower, so the latency is one constant.
     - ``latency``
   * - 3
     - With ``pbs_config`` behind the root gate, the clock stops with the
       carrier off and ``FORCE_ON`` and every write are lost; a packet cut by
       a clock stop misframes on a data byte of 0xA1, which passes CRC-8 one
       time in 256.
     - serious
     - ``pbs_config`` is clocked ahead of the gate. A header is recognized
       only after idle bytes, six of them since row 21.
     - ``idle`` (``FORCE_ON`` with the gate closed, a packet across a gate
       closing), ``packets`` (header-like data bytes after a reset),
       ``reset_dfe`` (a packet cut by a reset)
   * - 4
     - A ``DRAIN`` shorter than the latency stops the clock with valid
       samples in flight: TVALID is held high through the uplink slot and
       the old samples leave at the next transmit slot.
     - serious
     - The enable clears only when ``DRAIN`` has expired and no sample is in
       flight.
     - ``idle`` (``DRAIN`` 0 and the strobe advance)
   * - 5
     - ``APPLY`` checks only the total delay: ``SPREAD`` 63 makes a 64-word
       window return each value 4 cycles after writing, ``SPREAD`` 0 merges
       into the word being assembled, ``LOG_L`` 2 subtracts a stale value
       forever, ``NPASS`` 0 removes every pass.
     - serious
     - Every field is range-checked at ``APPLY``; an out-of-range ``APPLY`` is
       refused whole, with its own ``STATUS`` bit.
     - ``apply_limits``; with two passes built no setting reaches the
       gate-latency limit, which the run shows with the largest legal
       settings accepted
   * - 6
     - The cascade output at cycle n belongs to sample n − L + 1, but a flag
       carried in the delay words arrives from n − L or n − 2L: at L = 32 the
       floor trails its sample by 33, and by 99 after three passes.
     - serious
     - The flag of n − L + 1 is taken from the first stage's tail word and
       carried through the cascade pipeline.
     - ``flags`` (isolated one-sample targets at every ``LOG_L``)
   * - 7
     - A ``clk_dfe`` reset while the gate is closed releases, the gate closes
       again, and the clearing runs only at the next transmit slot.
     - minor
     - The restart flag, which a reset sets, is ORed into the enable.
     - ``reset_min``, ``reset_dfe``
   * - 8
     - Unwritten lookahead words read as zero, a valid sample, so the drives
       send up to 1,024 valid zeros after a restart.
     - minor
     - Words not written since the reset read as empty.
     - every reset run checks TVALID low until the first sample arrives; the
       four-state simulation checks that no TVALID is unknown
   * - 9
     - A ``clk_frm`` reset in an uplink slot reopens the gate until the next
       strobe, a whole slot above the idle limit.
     - minor
     - ``frm_slot_tx`` is a level held through the slot, and the controller
       acts on it at release.
     - ``reset_frm``
   * - 10
     - Rounding and saturating each of the eight products alone:
       ``W_RE`` 31130, ``W_IM`` 16384, I = Q = 32767 gives 0 for a real part
       of 29490.
     - minor
     - Full width through the complex sum, rounded once, saturated once at
       the end.
     - ``toggle`` (that case among the full-scale vectors)
   * - 11
     - At 3 or 4 passes the buffer covers only part of the register ranges
       (at L = 128, ``SPREAD`` up to about 45 at 3 passes).
     - minor
     - The specification states the latency rule as one sum and lists the
       largest legal ``SPREAD`` for each ``LOG_L``.
     - ``apply_limits``
   * - 12
     - Late write clocks cost the window loop more than they gain, because
       hold cells land on the loop, and an offset on a running sum gains
       nothing.
     - minor
     - Read clocks early, write clocks at the mean, write-pin hold cells ahead
       of the write mux, running sums unscheduled.
     - skew schedule report at SS and FF, and the hold-cell count on window
       write pins in the run record
   * - 13
     - Taking the enable straight from ``frm_slot_tx`` when a ``clk_frm``
       reset ends in an uplink slot stops the clock at once, with valid
       samples in flight and TVALID held high.
     - serious
     - The controller treats the first edge after the reset as a strobe with
       the current ``frm_slot_tx`` level, so an uplink slot drains first.
     - ``reset_frm``
   * - 14
     - ``T_LEVEL`` is used at the target and at the floor of every pass; a
       change without a restart mixes two levels in one gate waveform, which
       no single setting describes.
     - minor
     - A ``T_LEVEL`` change restarts the path, like ``LOG_L``, ``SPREAD``,
       ``LEAD`` and ``NPASS``.
     - ``restart``
   * - 15
     - The drive outputs have no reset on their data registers, so a
       ``clk_dfe`` reset leaves a stale sample on TDATA beside a TVALID that
       reset has cleared.
     - minor
     - Every output register loads zero while the domain is in reset.
     - ``reset_dfe``, ``reset_min``
   * - 16
     - With ``TH_ON`` at zero, a slot without a sample has a power of zero and
       would count as above, so the target would stay set in silence.
     - minor
     - A slot without a sample is never above.
     - ``toggle`` (zero thresholds with TVALID toggling)
   * - 17
     - The planned bypass registers on the correction window would never
       select: each merge reads at one edge and writes at the next, and the
       second merge of a group and the read-out read two and three edges
       after that write, so the macro itself returns the merged word.
     - minor
     - No bypass registers. The loop is the macro read, four 16-bit
       saturating adds and the write setup in one cycle, with the increments
       registered a cycle ahead; its timing rests on the early window read
       clock of the skew schedule.
     - ``merges`` (both merges of a group on one word at ``SPREAD`` 1, 2, 3,
       4, 30 and 61); placed timing of the window loop in the run record
   * - 18
     - Merge weights (1, 2, 3, 4)/16 that rise across a word leave a
       four-sample sawtooth on the last pass. At ``NPASS`` 1, ``LOG_L`` 7,
       ``SPREAD`` 16 and ``T_LEVEL`` 0x7FFF, a step from zero to full scale
       whose floor opens a window word gets corrections of 3969, 7938, 11907
       and 15876 within one word, and the merges add a 307.2 MHz line of
       1689 LSB to the gate's ramp.
     - serious
     - A merge adds S >> 2 to all four values of the word. In the same case
       the four values of every word get the same correction, and the merges
       add no 307.2 MHz line.
     - ``sawtooth`` (that case on path 0, steps off the word boundary on
       path 1), ``merges``; the model's gate shape check
       (``model/check_gate_shape.py``)
   * - 19
     - An ``APPLY`` sent in an idle slot restarts a path and opens the gate.
       The samples that carry the packet enter the lookahead buffer, the gate
       closes when the refill ends, and they leave a slot late. Samples that
       arrive between the last drain test and the gate closing, or under
       ``FORCE_ON`` before it is cleared, do the same.
     - serious
     - From the edge at which a drain's count is zero until the next transmit
       strobe, every slot enters the datapath empty, whatever ``FORCE_ON``.
       The decoder still takes the bytes, and the in-flight count counts only
       taken samples.
     - ``idle_packets``; in every run the bench checks that each valid output
       leaves exactly ``LATENCY`` cycles after its sample, and that TVALID is
       low while the clock is stopped
   * - 20
     - A ``clk_frm`` reset about 20 ``clk_frm`` cycles into a drain opens the
       gate. If its release closed the gate at once, the samples taken during
       the reset would be stopped in flight.
     - minor
     - None in the design: the release already acts as a strobe with
       ``frm_slot_tx`` low and starts a new drain of ``DRAIN`` with the enable
       high. The specification now states this outcome.
     - ``reset_frm_drain`` (one drain whose count has run out, one still
       counting)
   * - 21
     - One idle byte does not restore the framing after a lost byte. A write
       of 0x0D00A110 to 0x00 whose header is hit by a bit error (0xB1) leaves
       00 A1 10 7D 00 00 00, which the decoder takes as a write of
       0x7D000000 to ``TH_ON`` of path 0 with a matching CRC. A
       ``clk_dfe`` reset that ends just after the header does the same.
     - serious
     - The decoder hunts until six idle bytes in a row, one more than a
       packet can hold, and packets are at least thirteen cycles apart.
     - ``framing`` (both cases, and a packet after five idle bytes, which is
       not taken, and after six, which is)
   * - 22
     - The rotated sample needs 18 bits. With ``W_RE`` 0x6000, I = 30000 and
       a gate of 0x4000 it is 45000, which a 16-bit gate multiplier operand
       wraps to −20536, for a peak output of −10268 instead of 22500.
     - minor
     - None in the design, whose gate multipliers already take an 18-bit
       operand. The specification now gives the width with this case.
     - ``drive_width`` (22500 exactly, on I of path 0 and on Q of path 1)
   * - 23
     - The read-merge-write loop runs from a window macro's ``rclk`` to its
       own ``wclk``, so an early write clock costs the loop as much as a late
       read clock. Both pins inside their windows at ``rclk`` −70 and
       ``wclk`` −10 stand 60 ps apart, which turns the loop's +3.7 ps at
       intent into about −6.3 ps at SS.
     - serious
     - The fit and the trim place each write clock first and move its read
       clock's goal early by the write clock's early error, inside the read
       clock's window. The specification now states the pair.
     - sign-off setup at SS on each window macro's ``wdata_in`` (r20); the
       ECO's clock and trim logs print each read clock's moved goal
   * - 24
     - A pin fed by one ``BUFx2`` moves about 14 ps between threshold
       voltages, more than a 10 ps window, so the trim alone cannot always
       land it inside (the boxcar ``wclk`` of pass 1, path 1 lands at +25.3,
       +2.2 or −11.8 ps on r15's database).
     - minor
     - None in the design. The window is the fit's aim, and the
       specification's limit of 15 ps at SS is what the clock report judges.
       The clock stage fits size and threshold voltage together before
       routing, so the trim only takes up what the repairs and the reroute
       move. The trim's log counts the pins left outside.
     - the clock report at SS (r20) and the trim's count in its log
   * - 25
     - The tree stage balances in whole delay cells of about 20 ps. With each
       pass gate 8 to 10 ps faster, the pass branches can end up to 11 ps
       later than before and become the latest branches, which would take
       insertion from 337.5 ps toward the 350 ps limit.
     - minor
     - None before a run measures it. The ECO's clock stage stops with an
       error when insertion exceeds 350 ps, and the clock report judges it
       at SS.
     - insertion in the clock report at SS (r20)
   * - 26
     - The trim times SS alone, while a write clock's hold cost shows at FF,
       where r15's write-data hold was +0.7 ps.
     - minor
     - None in the trim. Its swaps keep each write clock inside a window that
       may err only early, which helps hold. Sign-off judges hold at FF in
       both modes.
     - sign-off hold at FF in ``func`` and ``shift`` (r20)
   * - 27
     - The SLVT swap took every clock gate on the trunk, the response
       queue's too, which feeds no scheduled pin and gains nothing.
     - minor
     - None. With the response queue's gate at LVT the global router took
       the trunk down to M3 to M5 (r17, r18) and insertion rose to 364.9 ps,
       so that gate keeps the SLVT cell, as in r16.
     - the tree stage's log, which names each swapped gate, and insertion in
       the clock report at SS (r20)
   * - 28
     - The clearance rule at 0.072 um, measured by the router from the trunk's
       thin outline, still allows r20's via pad, which stands 0.096 um from
       that outline and 0.064 um from the real edge. The clean route of the
       first try was a different route, not a cure.
     - serious
     - The rule spaces by 0.104 um on M6 and M7, the LEF's 0.072 um plus the
       0.032 um between the thin outline and the real edge.
     - the ECO's route step on r20's ``3_hold.odb`` with the rule at 0.104 um
       (runs/r20_make_signoff.rst), then sign-off's routing check in the next
       level run
   * - 29
     - The delay cell and the clearance rule have never run together. r23
       failed its ECO route on a pair of changes that were not separated.
     - serious
     - None in the design. The next level run is the first with both.
     - r28 (``make signoff`` at 0fac31f): both rounds of the ECO routed
       clean and the sign-off routing check found no marker
   * - 30
     - The loop still misses after the swaps (−0.6 ps on r20's database in the
       ECO's own timing), because the fit and the trim aim at the centre of
       the window read clock's window, about 6 ps short of its early edge.
     - serious
     - The trim aims each window read clock 1 ps inside its window's early
       bound, and the clock stage's fit still aims at the centre. In the ECO
       experiment on r20's routed database, the read address had at least
       450 ps of setup at SS and the read data at least 114 ps of hold at FF,
       which an earlier read clock spends. With the new aim, the trim, swap
       and judge steps alone on that experiment's routed database moved the
       loop's read clock of pass 0, path 0 from −3.4 to −8.0 ps of its goal,
       and the judge after the swaps read +2.5 ps on 0 endpoints, against
       −0.6 ps on 1.
     - r28: sign-off setup at SS +1.0 ps, and the clock report passed with
       the window read clocks 9.2 to 11.5 ps early of their intent
   * - 31
     - The trim moves read clocks early and times SS alone, while read-data
       hold shows at FF.
     - minor
     - None. Read-data hold from every pass macro at FF was at least 121 ps
       in r15, against trim moves of a few ps.
     - sign-off hold at FF in ``func`` and ``shift``
   * - 32
     - The pair is added even where the lone buffer already fits its window:
       path 1, pass 1 went from a lone ``BUFx2`` SL to a ``BUFx10`` R behind a
       delay cell, a larger cell at the macro pin edge.
     - minor
     - None yet. The ECO's clock log names each pin's buffer.
     - the ECO's clock log
   * - 33
     - The clearance rule costs M6 and M7 tracks for every rerouted net, and
       nets rerouted at the router's markers or in the data-net fallback get
       no rule.
     - minor
     - None. On r20's database the first iteration's violations rose from
       982 to 1,290 and the route still finished with none.
     - the ECO's route log in the next level run
   * - 34
     - The rerouted wires keep references to the clearance rule's layer
       rules after the rule is taken off their nets, and the rule stays in the
       block.
     - minor
     - None. Its widths are the layers' own, so the wires and their
       parasitics are unchanged.
     - sign-off's parasitics and routing checks in the next level run
   * - 35
     - A window write clock that lands 11 to 12 ps early shrinks its read
       clock's window below 1 ps, and an aim 1 ps inside the early bound then
       falls late of the window (at −11.5 ps the window runs from −82.0 to
       −81.5 ps of the mean and the aim is −81.0 ps), so the fit picks the
       result nearest the late edge. The window write clocks sat at −2.2 to
       −8.2 ps in r20 and the experiment, so the case was not reached.
     - minor
     - The aim is 1 ps inside the early bound or the window's centre,
       whichever lies nearer that bound.
     - the trim log's second pass, which prints each pin's window and error
   * - 36
     - The comments said the read data's hold at FF loses as much as the read
       clock moves at SS. The swap that moved the read clock of pass 0,
       path 0 by 4.7 ps at SS moved it by 1.2 ps at FF, and the loop's hold at
       FF fell from 115.2 to 114.1 ps in both modes.
     - minor
     - The comments and the specification give the measured figures.
     - sign-off hold at FF in ``func`` and ``shift``
   * - 37
     - The clearance rule on every rerouted net (row 33) costs more than
       tracks. With it on all 278 nets of the first round, the same repairs
       of r20's database timed −17.2 ps at SS once routed, against −6.0 ps
       without it, and the whole ECO ended at −14.0 ps.
     - serious
     - Only the rerouted nets with a pin within 2 um of a wide trunk shape
       get the rule (38 of 278), and after the route the ECO looks for any
       shape within the LEF's spacing of the trunk. On the same database the
       first round read −9.0 ps and the whole ECO +1.0 ps on no failing
       endpoint in its own timing, with no shape too close to the trunk.
     - runs/r26_trunk_clearance.rst, then sign-off's setup and routing
       checks in the next level run
   * - 38
     - A net that the route left too close to the trunk was routed again
       with the rule in the same session, but the router does not take a
       rule set after pin access there: with the 2 um test switched off, r20's
       net ``clknet_0_clock_tap_se_net`` came back 0.064 um from the trunk
       after each of two such routes (1,280 s in all), and the step still
       passed with a note. The same held with the rule made before pin access
       and only that net's assignment late.
     - serious
     - The reroute is removed. A route that leaves any shape within the LEF's
       spacing of the trunk stops the step, so that the second round falls
       back to the first and the first stops the ECO. ``make flow-eco-bad``
       draws a wire 0.064 um beside the trunk in a copy of the result, which
       the check must refuse.
     - ``make flow-eco-bad`` (the ``clearance`` case) and the route step's log
   * - 39
     - The 2 um test measures from the bounding box of a net's pins, not from
       each pin: 2 of the 38 nets under the rule on r20's database have their
       nearest pin 3.94 and 8.30 um from the trunk.
     - minor
     - The comments and the specification say bounding box. The wider test
       stays, since it is the only guard before the route.
     - the route step's log, which counts the nets under the rule
   * - 40
     - The read multiplexer gains the two counts and ``ID`` bit 4 changes, so
       bits 15:0 of the four response queue entries get new cones, yet the
       specification said that no other register changes. Copying those cones
       whole would copy the read multiplexer's 16 slices (550 to 700 gates)
       and reroute about 600 register output nets, among them the active
       settings that cross to the datapath.
     - serious
     - The specification names the queue bits and the new registers (40 in
       r32, 42 since the main flags were split) as the expected set, and the cone step stops on any other changed register.
       Changed registers are found by their next state on random values,
       because the flat synthesis restructures logic far from the change
       (2,523 register inputs differ in structure, 104 in value). A copied
       gate joins a base gate of equal structure or equal random values
       instead, so the patch copied 421 gates and swept 229 in r32 (442 and
       232 in r33, with the main flags split), and sign-off's equivalence
       check proves the joins.
     - the cone step's report (``cones.json``), sign-off's ``equiv`` and the
       frozen figures of the ECO's sign-off run
   * - 41
     - The clip compares need the rounded values that feed ``main_round`` and
       the peak outputs. Joined only at registers, ports and macro pins, the
       copied cones would repeat the rounding logic eight times (300 to 1,200
       gates) and load the multiplier pipeline registers on the drive stage's
       tightest path.
     - serious
     - Copied gates join the existing rounding logic where it gives the same
       values (row 40), so the compares tap the existing sums instead of
       repeating them. Repairs may buffer a start net but not resize a start
       cell.
     - the cone step's report and the ECO's setup figures at SS
   * - 42
     - Placement at the centre of a cell's pins is undefined for a cell whose
       pins are all on new cells (the counter's carry chain), which an
       unplaced instance would put at the origin.
     - serious
     - Cells with a start-cell pin are placed first and the rest follow round
       by round at the centre of their placed neighbours, then legalization
       runs with every start cell locked.
     - the place step's log, which reports the farthest move from the aim
   * - 43
     - All 20 new flops of a path would join the single nearest clock leaf,
       whose driver is a start cell that may not be resized, and which may
       clock the output port registers or a macro clock pin.
     - serious
     - A leaf takes at most two new registers, clocks only registers, and
       holds none of the skew schedule's groups (output port registers
       included).
     - the clock step's log, the clock report and skew table of the ECO build
   * - 44
     - New loads joined at a root pin (the synchronized reset, register
       outputs) can break slew, capacitance or fanout far from the driver,
       and the repairs covered only hold and setup.
     - serious
     - Each new input moves to the nearest non-inverting buffered copy of its
       net after placement, and the repairs include design-rule repair ahead
       of hold and setup.
     - sign-off's slew, capacitance and fanout checks of the ECO build
   * - 45
     - The specification did not say whether a ``clk_frm`` reset clears the
       discard flag, so ``CLIPS`` after a ``clk_frm`` reset in an idle slot
       with traffic could not be predicted.
     - serious
     - Each new input moves to the nearest non-inverting buffered copy of its
       net after placement, and the repairs run design-rule repair (buffers,
       and sizes of new cells) ahead of hold and setup.
     - bench test ``clips_resets`` (run ``+test=reset_dfe,clips_resets``)
   * - 46
     - The ECO's size targets were promised but missing, and the frozen table
       as read would fail on removed fill and new clock sinks.
     - minor
     - The targets are derived from the new synthesis in the specification,
       and the configuration lists the fill, the copied gates and the new
       registers under ``except`` with a reason.
     - the ECO's sign-off run (frozen and goals)
   * - 47
     - Hold buffers added in the repairs could move start cells at
       legalization, since the base database holds its cells as PLACED.
     - minor
     - Repairs add buffers, size new cells and swap start cells' threshold
       voltage only, and remove no start buffer; a start cell that a repair
       command sizes (ASAP7's Liberty has no footprints to hold it: r32 resized
       109, r33 four) takes its size back, and the route step legalizes the
       new and sized cells with every other cell locked. r34 moved none.
     - the frozen placement check of the ECO's sign-off run
   * - 48
     - The scan shift and four-state simulations were not named for the ECO
       netlist, although the chains change.
     - minor
     - The specification lists the project's own checks on the ECO build, and
       ``make signoff`` runs them.
     - the ECO's own checks in the level run
   * - 49
     - The clock tree text put the response queue's gate on the trunk behind
       the root gate, which contradicts the queue running on the ungated
       clock.
     - minor
     - The text names the response serializer's gate there and puts the
       entries' gates ahead of the root gate, as the RTL has them.
     - none needed: a correction of the text to the RTL
   * - 50
     - The pass count cannot reach the derivative through the flow alone. A
       20-macro netlist against a 16-macro RTL fails the proof and the gate
       simulation, editing the frozen RTL changes the base, and a pass-count
       patch kept with the clip-count patches would break release 1.2's
       rebuild.
     - serious
     - The derivative is a copy. The clip-count patches apply first, then the
       derivative's own patches from a folder of their own, and the vectors
       and the copy's design description are generated again. The frozen
       RTL, model, flow and clip-count patches stay unchanged.
     - the derivative's design and bench checks in CI, and ``make signoff``
       rebuilding the base and the ECO byte for byte
   * - 51
     - The clock report failed whenever it found other than 32 macro clock
       pins, so at 40 it failed on any layout, and its shifted-schedule case
       then failed for the wrong reason.
     - serious
     - The report counts the macros' clock pins in the database, and the
       shifted-schedule case must fail on the schedule alone.
     - the clock report and its shifted-schedule case on the derivative's
       routed block (32 of 32 pins on r35's base)
   * - 52
     - The locked cell count, read as the planned size, admits three times
       the derivative's estimate.
     - minor
     - Kept as a ceiling at twice the estimate, as for the base. The
       specification states the planned size of about 59,000 synthesized
       cells, and the README reports the derivative's own figures.
     - the README's size row against "Size and outline of the derivative"
   * - 53
     - The insertion headroom is 12.6 ps, not 14.9 ps: a build with the clip
       counters measured 337.4 ps at SS.
     - minor
     - 337.4 ps is the baseline (see row 54).
     - insertion at the derivative's first clock tree, in its run record
   * - 54
     - The timing ECO's clock step stops above 350 ps of the latest arrival
       over every register, which read 347.2 ps on the base where the clock
       report read 335.1 ps. The wider die adds trunk delay, so the
       derivative could stop there. Its first clock tree (r36) put the east
       taps 25 ps later than the base's and balanced the registers to a mean
       of 359 ps.
     - serious
     - The east taps take a trunk of their own from a second drive beside
       the root gate, which brought them 31 ps earlier at the clock tree.
     - insertion at the derivative's clock tree stages and the clock report
       at SS
   * - 55
     - The worst setup path of the base is the window read-merge-write loop
       (+1.0 ps at SS), not the drive multiplier (+4.8 ps), and the derivative
       has six such loops. At placement its worst loop missed by 44.5 ps
       against the base's 35 ps, with only the 15 ps window of the read clock
       left to move.
     - serious
     - The derivative's schedule aims the window read clocks at -80 ps
       instead of -70 ps.
     - setup at SS on every window macro's write data, the clock report's
       schedule rows and hold at FF
   * - 56
     - Nothing was built after routing, though the base closes only through
       the timing ECO.
     - serious
     - The derivative runs the base's timing ECO, final stage, views and
       every own check in its own folders, with make targets of its own.
     - the derivative's steps in ``make signoff``
   * - 57
     - Built beside the base, the derivative shared the signed-off record,
       the skew table, check folders and cores with it.
     - serious
     - Every derivative step writes under its own folders and its own skew
       table, runs on seven threads, and the sign-off runs of the three
       builds take turns.
     - the base and the ECO rebuilt byte for byte, and their rows in the
       run record unchanged, in ``make signoff``
   * - 58
     - Some own checks read the base's build by default, so a check of the
       derivative given one path would judge the base's floorplan.
     - serious
     - Every derivative check names its paths, and the target check refuses
       two databases that differ in macros or core area.
     - the derivative's target check and its case with the base's floorplan
   * - 59
     - The plan gave ``GATE_LAT`` after reset as 161 and 236; the model and
       the RTL give 173 at two passes and 248 at three. At three passes only
       ``NPASS`` 3 can reach the latency limit.
     - minor
     - The specification and the interface give the derivative's figures
       and the boundary case (``LEAD`` 28 with ``SPREAD`` 47 on every pass
       gives 1016 and is taken, ``LEAD`` 29 gives 1017 and sets ``LIMIT0``).
     - the derivative's bench runs on the latency limit and its mutants
   * - 60
     - CI had no step for the derivative.
     - minor
     - CI runs the derivative's copy, bench, placement, early sign-off and
       floorplan check with its damaged copy.
     - the CI log and its time
   * - 61
     - The outline had to be fixed from the derivative's own synthesis
       rather than left as the plan's.
     - minor
     - The flow settings give the outline derived from the derivative's
       first synthesis (r36), 196.265 x 123.475 um at 52.8% starting
       utilization.
     - the target check's starting utilization and the sign-off run's die
       checks
   * - 62
     - The clock step fits each macro clock pin on the routes before the
       ECO, and the ECO's own routes move the wires that it timed. In r41
       the write clock of path 0's lookahead bank 2 landed 18.9 ps early,
       where the trim had no slower threshold voltage, and the clock report
       failed on it.
     - serious
     - The derivative's ECO refits, after its chosen round, each pin that
       no threshold-voltage choice brings into its window, and routes the
       changed cells' nets again before the trim (flow/eco_refit.tcl).
     - the refit's log and the clock report on the derivative (r42)
   * - 63
     - A clear that lands late or while the clock is stopped loses or
       repeats slots: with a register stage, a read that takes the count
       after edge *c* + 1 and a clear at *c* + 3 lose the slot counted at
       *c* + 2, and with the root gate closed no register behind the gate
       sees the clear.
     - serious
     - No register stage: the counter restarts at *c* + 2 from its slot
       flag. A clear that meets no datapath edge stays pending until one,
       and a read while it is pending returns zero (interface, "Clear on
       read").
     - bench tests ``clips_meet`` (clipped slots at *c* + 1 to *c* + 3)
       and ``clips_gate`` (reads across the gate closing and opening) on
       the ECO's copy; the routed clear path's slack in the ECO's run record
   * - 64
     - Without ``clock_tree`` in the frozen table's keep list no check
       reports a spare flip-flop joined to a clock, and an except name that
       matches no change fails the run.
     - serious
     - keep holds ``clock_tree`` beside the base layers, placement, ports,
       pins, pin order, outline and the M8 and M9 layers; except names only
       the spare flip-flops that the ECO clocks.
     - the ECO's sign-off run with frozen passing
   * - 65
     - The floorplan and scan check fails every plain flip-flop, so the
       spare flip-flops would fail it.
     - minor
     - Spares carry the prefix ``pbs_spare_``, which the check exempts, and
       nothing else.
     - the check on the derivative's placed database, and on a damaged copy
       with an unscanned flip-flop outside the prefix
   * - 66
     - 640 spares in clusters of 16 stand about 19.4 um apart, leaving a
       buffer rated for 20 um nothing for the detour into a cluster.
     - minor
     - Clusters on a 16 um grid over the logic band and one in each macro
       channel, about 60.
     - the spare count and largest gap from the floorplan check in the
       derivative's run record
   * - 67
     - The make signoff estimate of 210 min leaves out the ECO's synthesis,
       route, final, views, sign-off run and own checks.
     - minor
     - About 230 min planned.
     - the release run's measured time
   * - 68
     - Exactly one read fails once the count holds at 0xFFFF.
     - minor
     - A saturated count is a lower bound, and the slots beyond it are in
       no read.
     - the bench's ``clip_saturation`` segment: path 0 at exactly 0xFFFF,
       path 1 past it, a read of each, 2,000 more slots and two more reads
   * - 69
     - A rule that lets only spare pins change forbids moving the counter
       bits' reset pins and the queue entries' inputs, which the change
       needs.
     - minor
     - Pins of existing cells may change nets; no cell is added, removed,
       resized, moved or swapped.
     - the frozen check's cell figures in the ECO's record, all 0
   * - 70
     - A single clear-pending register that samples the root gate's enable
       at the end of the ungated tree can disagree with the gate about an
       edge: a ``clk_frm`` reset asserted asynchronously with the gate
       closed raises the enable between the gate's sample and the
       register's, so a clear is lost or applied twice.
     - serious
     - The pending state is a toggle on the ungated clock and its copy on
       the gated clock, which takes the same edges as the counters; pending
       is their difference (specification, "Clear path").
     - equivalence of the ECO netlist against the patched copy's synthesis;
       bench tests ``clips_gate`` and ``clips_pending`` (a ``clk_frm`` reset
       with a clear pending). The race itself can't occur in zero-delay
       simulation
   * - 71
     - The ECO plan left out the ``ID`` change, so revision 2 would still
       read 0x5042_5313.
     - serious
     - The ECO gates the read value's bits 4 and 5 with a decode of address
       0x00.
     - bench test ``clips_id`` (0x5042_5323) and equivalence of the ECO
       netlist
   * - 72
     - A spare flip-flop joined to a frozen clock leaf loads it, and every
       sink on that leaf clocks later, where hold at FF had 3.7 ps to spare.
     - serious
     - The toggle joins the decoder's leaf and the copy the queue's read
       pointer leaf, neither with a scheduled macro pin.
     - the arrival of every sink on both leaves before and after, and hold
       at FF in both modes, in the ECO's run record
   * - 73
     - The one-cycle clear path had no budget, and a metal-only change can
       only add delay.
     - serious
     - The clear is formed from the read's registers and ends at the
       counters, which placement put about 60 um from the bank; its slack
       is measured on the routed ECO.
     - the clear path's slack at SS in the ECO's run record: -300.1 ps in
       r45, open
   * - 74
     - Gating each counter bit for the clear would take 16 gates a path
       near the counters, more than the clusters there hold.
     - serious
     - Each bit's last gate already takes the reset; its reset pin moves to
       a net that the clear asserts too, and bit 0 takes one more gate.
     - the ECO's spare list and equivalence
   * - 75
     - One tie cell drives all 32 inputs of its cluster.
     - minor
     - ``TIELOx1`` has no capacitance limit in the kit's Liberty, and the
       limits set no fanout limit, so one tie a cluster stays.
     - the sign-off run's slew and capacitance checks on the derivative
   * - 76
     - A gap rule between neighbouring clusters is ambiguous across a
       macro or a diagonal.
     - minor
     - The floorplan check measures the largest distance between a cluster
       and its nearest neighbour, and the largest distance from a free row
       point to its nearest cluster.
     - both figures from the check on the derivative's placed database
   * - 77
     - Two registers were both called pending: the slot flag of release 1.2
       and the new clear-pending state.
     - minor
     - The interface calls the first the slot flag throughout.
     - the interface text
   * - 78
     - The interface's row for a slot counted at edge *c* + 3 paired the
       wrong count with a clipped slot at *c* + 2.
     - minor
     - The row gives 2 if the slot counted at *c* + 2 was clipped,
       otherwise 1, with the datapath clock running.
     - bench test ``clips_meet``
   * - 79
     - No rule covered a restart meeting a pending clear.
     - minor
     - A restart leaves the counts and the clear as they are.
     - bench test ``clips_gate`` (an ``APPLY`` with path 1's clear pending)
   * - 80
     - The RTL could write the clear-pending registers with an asynchronous
       reset, which a spare flip-flop cannot match.
     - minor
     - The RTL gives both registers a synchronous reset from the
       synchronized ``clk_dfe`` reset.
     - equivalence of the ECO netlist; the four-state simulation of the
       ECO build
   * - 81
     - The spare check runs only after global placement, and the ECO's used
       spares break its rules; the tied flip-flops could be reported as
       unclocked.
     - minor
     - The spares are placed at the end of global placement, so CI's placed
       database has them; the check judges the placed database only; the
       sign-off run on the derivative shows how the tied flip-flops are
       read.
     - CI's floorplan check on the derivative and the derivative's sign-off
       run
   * - 82
     - The frozen layers and the antenna repair of a metal-only change were
       not named.
     - minor
     - The configuration keeps ``base_layers`` and the layers M8 and M9.
       Antennas can be mended only by the router's layer changes.
     - the ECO's frozen and antenna checks
   * - 83
     - "Releases are told apart by ``ID`` bits 7:4" fails once two builds of
       one release differ only in pass count, and the derivative's
       revision 1 was missing from the table.
     - minor
     - Bits 7:4 give the functional revision and 3:0 the pass count; the
       table lists the derivative.
     - bench test ``clips_id`` on the ECO's copy
   * - 84
     - Five reads while the gate is closed, and a read meeting a full queue
       on the edge that frees an entry, had no stated outcome.
     - minor
     - Responses leave only on datapath edges, so the fifth read is dropped
       and clears nothing; a read is accepted by the queue's own rule.
     - bench tests ``clips_gate`` (five reads while closed) and ``clips_drop``
       (a fifth read dropped on the edge that starts a response)
   * - 85
     - Spares placed after global placement push the logic a few um aside
       on paths that carry the scheduled skew.
     - minor
     - The spares stay after global placement, as planned, and the
       derivative's relayout is compared with release 1.3's layout.
     - setup, hold and schedule figures of the derivative's run against r42:
       in r44 setup at SS is -5.3 ps against +4.8 ps on the same path, hold
       and the schedule are as good or better; r46 meets setup at SS
       (+5.8 ps) after the ECO's closing tail (row 87)
   * - 86
     - The clear-pending state is outside the scan chains and can be set
       when shift ends.
     - minor
     - Functional use after a scan test starts with a ``clk_dfe`` reset.
     - the interface text
   * - 87
     - The swap step can't lift a path whose launching register sits on a
       late clock branch once every data-path cell is swapped: in r44 the
       bank's clock reached ``LOG_L`` 80.7 ps after pass 2's capturing leaf,
       and setup at SS missed by 5.3 ps.
     - major
     - The ECO's closing tail swaps the launching branch's own buffers one
       threshold voltage faster, with every corner loaded, and keeps a swap
       only where setup gains and hold stays at the margin.
     - run r46: three swaps, setup at SS +5.8 ps, hold at FF +5.0 ps func
       and +4.7 ps shift, the sign-off run's slack check
   * - 88
     - Design repair before routing works on the global route's estimate, so
       a net can leave detailed routing over the slew limit: in r44 a
       ``BUFx10`` drove 106 pins at up to 328 ps.
     - major
     - The closing tail splits the far half of the loads of every net within
       5% of the limit onto a copy of its driver, and routes the change.
     - run r46: one net split, the sign-off run's electrical check
   * - 89
     - A one-cycle clear from the read's registers to the counters passes
       about 13 spare RVT gates and 60 um, and missed at SS by about 300 ps
       twice (r45).
     - major
     - The clear passes a register stage; the counter restarts at the first
       datapath edge after edge *c* + 2 and loads the flags of the edges the
       stage spans, kept by a spanned flag and a last-flag register.
     - bench tests ``clips_meet`` (slots at *c* - 1 to *c* + 3, a restart
       loading 2) and ``clips_gate`` (the gate closing after *c* + 1 and
       after *c* + 2); the ECO's timing in its run record
   * - 90
     - Joined straight to the decoder's single-width registers, the change's
       gates a cluster away slowed their edges from 27 to 172 ps, and a gate
       on the read value in front of the early-clocked queue entries took
       the bank's read path from +15.2 to -303.2 ps at SS (r47, first try).
     - major
     - Each register output that the change reads is tapped through a spare
       buffer beside it; the read's zeroing moved to each counter bit's one
       load that leads to the queue, driven from a hold register beside the
       counters.
     - the ECO's timing step, worst slack at the change's endpoints at SS
       (r47)
   * - 91
     - A read zeroed by a hold register that follows the pending state one
       edge late could still clear, or a read taken just after the restart
       could be counted twice.
     - major
     - The hold, not the pending state, zeroes the read and blocks a new
       clear, so a read that returns zero never clears; reads are at least
       13 edges apart, so a read's own clear always finds the hold low.
     - bench test ``clips_opening`` (reads whose CRC byte is sampled one
       edge before and at the restarting edge), which fails on the previous
       rule
   * - 92
     - With all 16 cells of a spare cluster joined, the router found no room
       for the pins on M2 and left 51 shorts and spacing faults (r47, second
       try).
     - minor
     - A cluster gives at most ten of its cells where another cluster has
       the kind free.
     - the ECO's route step, no router violation (r47, third try)
   * - 93
     - The root gate's enable took the ``clk_frm`` reset synchronizer's
       asynchronously set output, so a ``rst_frm_n`` assertion with the gate
       closed could raise the enable inside the enable latch's setup and
       hold window. Registers and macros could then see different numbers
       of edges, and the ``clk_frm`` reset neither resets nor restarts the
       ``clk_dfe`` domain.
     - serious
     - The idle controller's enable register alone drives the term, and the
       reset sets it at the first ``clk_frm`` edge at which it is in force.
       Every build is mended by a metal-only ECO that moves the reset's
       input of the enable's cell to a sibling input.
     - the bench's test of a ``clk_frm`` reset asserted between edges with
       the gate closed; the root-gate check of every build's final
       database, which refuses the database before the ECO; equivalence of
       each ECO netlist with its RTL in the sign-off run
   * - 94
     - The ``clk_dfe`` reset also reaches a clock gate's enable through the
       drive stage's valid flag, which closes the response queue's gate.
       Its two registers take no reset.
     - minor
     - None needed: the reset clears the sending flag, and a response's two
       registers are loaded at its start before they are read, so a partial
       edge at the reset's assertion leaves nothing that outlives the
       reset. The root-gate check allows this gate by name with that reason.
     - the root-gate check, which lists every clock gate that an
       asynchronous reset reaches
   * - 95
     - The layouts held their port registers only to the sign-off command's
       own bar of 5% of the period (40.7 ps), not to the specification's
       30 ps of the mean: 30.4 ps in the base, 30.8 ps in the clip-count
       build and 34.3 ps in ``pbs_3pass`` at SS (r43), and no check held
       30 ps. Row 1's fix rests on that figure.
     - major
     - The root-gate ECO swaps the clock buffers of the registers furthest
       from their clock's mean to another threshold voltage until every port
       register is within 28 ps of it at SS by the step's own timing, in
       shift mode and then in the functional mode, keeping setup and hold.
       Each build's sign-off configuration has a goal of 30 ps on the port
       skew figure. At sign-off in r50 that holds in the base (26.8 ps) and the
       clip-count build (27.1 ps). ``pbs_3pass`` reaches 24.3 ps in the
       functional mode but misses in shift mode at 34.0 ps (signoff/pending).
     - the goal on ``port_skew_ns`` in each build's sign-off run (r50)
