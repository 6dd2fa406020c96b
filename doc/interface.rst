Interface
=========

This page gives everything that you can see at the ports of ``pbs``: the
streams, the configuration packets, the registers, the clocks and resets, and
the outcome wherever two requests meet on one register or resource. It is the
reference that the testbench and the reference model are written from.

Cycle terms
-----------

An *edge* is a rising edge of ``clk_dfe`` at the port. Values are sampled at an
edge and registers change just after it. "After edge *k*" means the value that
a register holds between edge *k* and edge *k* + 1.

The datapath runs on ``clk_dfe`` behind the root gate. A *datapath edge* is an
edge that the gate passes. A *slot* is one datapath edge seen from one path: at
every datapath edge each path takes one slot from its input, with or without a
sample, and hands one slot to its drive outputs. While the gate is closed no
slot is taken or produced, and the outputs hold their values.

``clk_frm`` rises together with every tenth ``clk_dfe`` edge.

Ports
-----

All ports are synchronous to ``clk_dfe`` unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk_dfe``
     - in
     - 1228.8 MHz datapath clock (period 813.8 ps)
   * - ``clk_frm``
     - in
     - 122.88 MHz frame clock, edge-aligned with ``clk_dfe`` at 1:10, always on
   * - ``scan_clk``
     - in
     - 100 MHz tester clock, scan shift only, asynchronous to the others
   * - ``rst_dfe_n``
     - in
     - ``clk_dfe`` domain reset, active low, asynchronous assertion
   * - ``rst_frm_n``
     - in
     - ``clk_frm`` domain reset, active low, asynchronous assertion
   * - ``in0_tdata[31:0]``
     - in
     - path 0 sample: I in bits 15:0, Q in bits 31:16, two's complement
   * - ``in0_tvalid``
     - in
     - path 0 sample present
   * - ``in0_tuser[7:0]``
     - in
     - configuration byte stream, read in cycles with ``in0_tvalid`` high
   * - ``in1_tdata[31:0]``, ``in1_tvalid``
     - in
     - path 1 sample, as path 0
   * - ``frm_slot_strobe``
     - in
     - ``clk_frm`` domain: one-cycle pulse at each TDD slot boundary
   * - ``frm_slot_tx``
     - in
     - ``clk_frm`` domain: high for a transmit slot with the carrier on;
       changes only with the strobe
   * - ``test_mode``
     - in
     - selects ``scan_clk`` at both root muxes; low in functional mode
   * - ``scan_en``
     - in
     - scan shift enable; opens every clock gate; low in functional mode
   * - ``scan_in[15:0]``
     - in
     - scan chain inputs (``scan_clk``)
   * - ``main0_tdata[31:0]``, ``main0_tvalid``
     - out
     - path 0 main drive
   * - ``main0_tuser[7:0]``
     - out
     - read responses, in cycles with ``main0_tvalid`` high; 0x00 otherwise
   * - ``peak0_tdata[31:0]``, ``peak0_tvalid``
     - out
     - path 0 peaking drive
   * - ``main1_tdata[31:0]``, ``main1_tvalid``
     - out
     - path 1 main drive
   * - ``peak1_tdata[31:0]``, ``peak1_tvalid``
     - out
     - path 1 peaking drive
   * - ``scan_out[15:0]``
     - out
     - scan chain outputs (``scan_clk``); low in the RTL, where the chains are
       not yet stitched

There is no TREADY. Every stream moves one transfer per cycle when valid.

Sample streams
--------------

Input
~~~~~

At each datapath edge a path takes its slot from ``inN_tdata`` and
``inN_tvalid``. A slot with ``inN_tvalid`` low carries no sample. An I or Q
value of -32768 is saturated to -32767, so every sample lies within ±32767.
While the ``clk_dfe`` domain is in reset no sample is taken.

Outputs
~~~~~~~

The main and peaking outputs of a path carry the same slot on the same cycle.
The slot taken at datapath edge *k* is driven from datapath edge
*k* + ``LATENCY``, for both paths and every setting. ``LATENCY`` is a constant,
readable at register ``LATENCY``:

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``LATENCY``
     - 1033
     - datapath edges from input to drive outputs

A slot without a sample leaves with TVALID low and TDATA zero. While the
``clk_dfe`` domain is in reset, every output register loads zero at each edge
(TVALID, TDATA and ``main0_tuser``). A slot with a sample leaves with TVALID
high and:

* main I = sat((``G_MAIN`` · I + 2\ :sup:`13`) >> 14), and Q alike;
* P\ :sub:`re` = ``W_RE`` · I − ``W_IM`` · Q and
  P\ :sub:`im` = ``W_RE`` · Q + ``W_IM`` · I, at full width;
* R = (P + 2\ :sup:`13`) >> 14 for each part, an 18-bit signed value;
* peak = sat((g · R + 2\ :sup:`14`) >> 15) for each part, where g is the
  slot's gate value (0 to 0x7FFF);

where >> is an arithmetic shift (floor) and sat() limits to -32767 and +32767.
``G_MAIN``, ``W_RE`` and ``W_IM`` are signed Q1.14. The gate value is given in
the specification, section "Gate pipeline".

Configuration packets
---------------------

Packets arrive on ``in0_tuser`` one byte per cycle, counting only cycles with
``in0_tvalid`` high (other cycles are skipped and do not break a packet). The
byte 0x00 is idle. A packet is seven bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - write request
     - read request
     - read response
   * - 0
     - 0xA1
     - 0xA2
     - 0xA3
   * - 1
     - address
     - address
     - address of the request
   * - 2 to 5
     - data, most significant byte first
     - any value
     - data, most significant byte first
   * - 6
     - CRC-8 of bytes 0 to 5
     - CRC-8 of bytes 0 to 5
     - CRC-8 of bytes 0 to 5

The CRC-8 has polynomial 0x07 (x\ :sup:`8` + x\ :sup:`2` + x + 1), initial value
0x00, no reflection and no final inversion. Bytes enter most significant bit
first.

Framing
~~~~~~~

The decoder has three states. After a reset, a packet or an error it *hunts*:
it ignores every byte until it has seen six idle bytes in a row. It then
*waits*: a further idle byte keeps it waiting, 0xA1 or 0xA2 starts a packet,
and any other byte counts as a framing error (``FRAME_ERRORS``) and sends it
back to hunting. Inside a packet it takes the next six bytes, whatever their
value. You must therefore leave at least six idle bytes before each packet.

Six idle bytes are needed because address and data bytes may be 0x00. The CRC
byte of a packet whose other bytes after the header are all zero is never zero,
so a packet holds at most five zeros in a row, and a decoder that lost the
framing (a dropped packet, a header hit by a bit error, a reset in the middle
of a packet) never takes a data byte as a header. With one idle byte it could:
after the header of a write of 0x0D00A110 to address 0x00 is corrupted, the
bytes 00 A1 10 7D 00 00 00 look like a write of 0x7D000000 to address 0x10
with a matching CRC. A packet whose CRC does not match is dropped and counted in
``CRC_ERRORS``. Reads and writes of an unmapped address pass the CRC check and
are ignored (a read returns zero).

Timing of a packet
~~~~~~~~~~~~~~~~~~

Let *c* be the edge that samples the CRC byte. A write is done at edge
*c* + 2: the register holds the new value after that edge. A read takes its
value as it stands after edge *c* + 1 and joins the response queue at edge
*c* + 2. ``APPLY`` copies the shadow registers at edge *c* + 2, called the
apply edge *a* below. Because packets are at least thirteen cycles apart,
every packet sees the effects of all earlier ones.

Read responses
~~~~~~~~~~~~~~

Responses leave on ``main0_tuser`` in request order from a queue of four. They
move only on datapath edges that load ``main0_tvalid`` high:

* each such edge loads the next byte of the response being sent;
* after the CRC byte, the next such edge loads 0x00;
* when no response is being sent, such an edge starts the oldest queued one
  (queued at an earlier edge) and loads its header;
* otherwise ``main0_tuser`` is 0x00. An edge that loads ``main0_tvalid`` low
  loads 0x00 and moves nothing.

A read whose queue entry would be the fifth (four responses waiting, none of
them started) is dropped and counted in ``READ_DROPS``, even if a response
starts on the same edge. Responses therefore need sample traffic on path 0 to
leave.

Registers
---------

Addresses are eight bits. Bit 7 selects the *active view* for reads: a read of
0x80 + A returns the active copy of the shadowed register at A, and the same
value as A for every other register. Writes to 0x80 to 0xFF are ignored.

Settings marked "shadow" are written to a shadow copy and reach the datapath
only through ``APPLY``. Reads at A return the shadow copy. Bits beyond a
register's width are ignored on writes and read as zero.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 8 16 42

   * - addr
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``ID``
     - 32
     - RO
     - 0x5042_5300 + 16 · ``REVISION`` + ``PASSES``
     - block, revision (bits 7:4) and built pass count
   * - 0x01
     - ``STATUS``
     - 7
     - RO
     - 0x70
     - see below
   * - 0x02
     - ``LATENCY``
     - 11
     - RO
     - 1033
     - input-to-output latency in datapath edges
   * - 0x03
     - ``NPASS``
     - 3
     - shadow
     - ``PASSES``
     - active reshaping passes, 1 to ``PASSES``
   * - 0x04
     - ``APPLY``
     - 1
     - WO
     - 0
     - writing bit 0 high applies the shadow settings; reads zero
   * - 0x05
     - ``FORCE_ON``
     - 1
     - RW
     - 0
     - keeps the datapath clock running
   * - 0x06
     - ``DRAIN``
     - 16
     - RW
     - 16
     - ``clk_frm`` cycles to wait after a non-transmit strobe. ``DRAIN``
       must be at least the strobe's advance in ``clk_frm`` cycles, because
       samples that arrive once the count is zero are discarded.
   * - 0x07
     - ``CRC_ERRORS``
     - 16
     - RO
     - 0
     - packets dropped for a bad CRC, saturating
   * - 0x08
     - ``FRAME_ERRORS``
     - 16
     - RO
     - 0
     - unknown headers, saturating
   * - 0x09
     - ``READ_DROPS``
     - 16
     - RO
     - 0
     - reads dropped on a full queue, saturating

``FORCE_ON`` and ``DRAIN`` are not shadowed: a write acts at once.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - meaning
   * - 0
     - ``REFUSED``
     - the last ``APPLY`` was refused; cleared by an accepted one
   * - 1
     - ``RANGE``
     - the last refusal found a field out of range
   * - 2
     - ``LIMIT0``
     - the last refusal found path 0's gate latency over ``G_MAX``
   * - 3
     - ``LIMIT1``
     - the same for path 1
   * - 4
     - ``RESTART0``
     - path 0's gate pipeline is refilling
   * - 5
     - ``RESTART1``
     - path 1's gate pipeline is refilling
   * - 6
     - ``CLOCK_ON``
     - the root gate's enable

Bits 1 to 3 are all evaluated at a refused ``APPLY``, so more than one can be
set. An accepted ``APPLY`` clears bits 0 to 3. After a reset ``STATUS`` reads
0x70, because both pipelines refill and the refill holds the root gate open.
The gate latency in ``LIMIT0`` and ``LIMIT1`` sums the passes up to the smaller
of ``NPASS`` and ``PASSES``.

Path registers
~~~~~~~~~~~~~~

Path *N* has base 0x10 + 0x20 · *N* (0x10 for path 0, 0x30 for path 1).

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 8 14 46

   * - offset
     - name
     - bits
     - access
     - reset
     - function
   * - 0x0
     - ``TH_ON``
     - 32
     - shadow
     - 0x0800_0000
     - power at or above which a sample is above
   * - 0x1
     - ``TH_OFF``
     - 32
     - shadow
     - 0x0400_0000
     - power at or above which an above run continues
   * - 0x2
     - ``T_LEVEL``
     - 15
     - shadow
     - 0x6000
     - gate floor where the target is set
   * - 0x3
     - ``LEAD``
     - 5
     - shadow
     - 16
     - samples by which the target leads
   * - 0x4
     - ``W_RE``
     - 16
     - shadow
     - 0x4000
     - alignment weight, real part, Q1.14
   * - 0x5
     - ``W_IM``
     - 16
     - shadow
     - 0x0000
     - alignment weight, imaginary part, Q1.14
   * - 0x6
     - ``G_MAIN``
     - 16
     - shadow
     - 0x4000
     - main branch gain, Q1.14
   * - 0x7
     - ``GATE_LAT``
     - 10
     - RO
     - see below
     - the active gate latency G
   * - 0x8 + *p*
     - ``PASS``\ *p*
     - 14
     - shadow
     - 0x0805
     - pass *p* (0 to ``PASSES`` − 1): ``LOG_L`` in bits 2:0, ``SPREAD`` in
       bits 13:8; bits 7:3 read as zero
   * - 0xC
     - ``CLIPS``
     - 16
     - RO, RC
     - 0
     - clipped slots, saturating; revision 1 and later (see "Clip counters"),
       cleared by a read from revision 2 (see "Clear on read")

Offsets 0x8 + ``PASSES`` to 0xB and 0xD to 0xF are unmapped, and so is 0xC
at revision 0. RC marks a register that a read clears, from revision 2. After reset ``GATE_LAT`` holds the gate latency of the reset
settings, 173 at two passes.

Revisions
~~~~~~~~~

``ID`` bits 7:4 give the functional revision and bits 3:0 the built pass
count, so together they tell every build apart. Release 1.2 is the functional
ECO build of the base, and the README gives each build's sign-off state.

.. list-table::
   :header-rows: 1

   * - ``REVISION``
     - build
     - ``ID``
     - difference
   * - 0
     - release 1.1, built by the flow from the RTL
     - 0x5042_5302
     - none
   * - 1
     - release 1.2, the clip-count ECO on release 1.1's layout
     - 0x5042_5312
     - ``CLIPS`` at path offset 0xC
   * - 1
     - ``pbs_3pass``, release 1.2's function at three passes (releases 1.3
       and 1.4)
     - 0x5042_5313
     - three passes
   * - 2
     - release 1.4, ``pbs_3pass_read_clear``, the clear-on-read ECO in metal
       on the three-pass derivative's layout
     - 0x5042_5323
     - a read of ``CLIPS`` clears it

Read ``ID`` before you rely on ``CLIPS``: at revision 0 a read of offset 0xC
returns zero, as for any unmapped address.

Clip counters
~~~~~~~~~~~~~

At revision 1, ``CLIPS`` of path *N* counts the slots that left the path's
drive outputs with a sample (TVALID high) and with at least one of main I,
main Q, peak I and peak Q limited by sat(), that is, with the rounded value
outside ±32767 before the limit (see "Outputs"). A slot with several limited
values counts once. A slot without a sample is never counted. The count holds
at 0xFFFF. The two paths count independently, and a read at 0x80 + A returns
the same value as at A.

A slot that the drive outputs hold after datapath edge *e* is counted at the
next datapath edge. A read whose CRC byte is sampled at edge *c* returns the
count as it stands after edge *c* + 1, like every register. It therefore
includes every slot counted at or before edge *c* + 1. If a slot is counted at
edge *c* + 1 itself, the read returns the incremented value. A slot counted
at a later edge is not included. With the datapath clock running on every
edge, the read counts the clipped slots that the outputs held after edges up
to *c*.

Resets and restarts act on the count as follows:

* At every edge at which a ``clk_dfe`` reset is in force, both counts load
  zero, and so does the slot flag, so a clipped slot that the outputs
  held just before the reset is not counted. After the reset a read returns
  zero until a clipped slot has left the drive outputs, and the first sample
  needs ``LATENCY`` datapath edges to get there.
* A reset of the ``clk_frm`` domain alone leaves both counts as they are. It
  clears the discard flag, so samples that arrive while that domain is in
  reset enter the datapath and are counted like any other. A discarded slot
  enters as an empty slot, so it is never counted.
* A restart (an ``APPLY`` that changes the gate settings) leaves both counts
  as they are. The slots that leave during the refill are counted like any
  other.
* While the root gate is closed no slot leaves and the counts do not change.
  A slot driven just before the clock stops is counted at the first datapath
  edge after it, which may come only when the clock restarts.

Clear on read
~~~~~~~~~~~~~

At revision 2, a read of ``CLIPS`` that the response queue accepts returns the
count and clears it, so that every clipped slot below saturation is reported
by exactly one read. A read at the active-view address (0x80 + A) clears
like one at A. Reading one path's ``CLIPS`` leaves the other path's count
alone. A read of any other register, a write to ``CLIPS`` and a packet
dropped for its CRC clear nothing.

An accepted read is one that the queue takes, that is, not one dropped on a
full queue (see "Read responses"), even where a response starts on the same
edge. A read whose CRC byte is sampled at edge *c* takes the count as it
stands after edge *c* + 1, as at revision 1. The clear then passes one
register stage, and the counter restarts at the first datapath edge after
edge *c* + 2, which is edge *c* + 3 while the datapath clock runs. At the
restart the counter loads the slot flags of the edges that the stage spans,
in place of adding to its count: the flag of edge *c* + 2 if that edge was a
datapath edge, plus the flag of the restarting edge itself, so it loads 0, 1
or 2. A slot counted at edge *c* + 1 is therefore in this read, and every
slot counted from edge *c* + 2 on is in the next one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - a clipped slot counted at (datapath clock running)
     - is reported by
   * - edge *c* + 1 or earlier
     - this read, which returns the count including it
   * - edge *c* + 2
     - the next read. The counter adds it at edge *c* + 2 as usual, and the
       restart at edge *c* + 3 loads it again, so the count after edge
       *c* + 3 is 1 or 2
   * - edge *c* + 3
     - the next read; the count after edge *c* + 3 is 2 if the slot counted
       at edge *c* + 2 was clipped as well, otherwise 1

The counter runs on the datapath clock, behind the root gate, while the
register bank runs on the ungated clock. From edge *c* + 2 until the datapath
edge that restarts the counter, the path's clear is *pending*. If the gate
closes before that edge, the clear stays pending while it is closed, and the
first datapath edge after it restarts the counter. No slot leaves and no slot
is counted while the gate is closed, so the restart loads the flag of edge
*c* + 2 only if that edge was itself a datapath edge.

A read of ``CLIPS`` whose CRC byte is sampled at an edge after which its
path's clear is pending returns zero and starts no clear of its own. This is
exact: the slots counted since the pending clear's read are all in the count
that the restart loads, and a later read reports them. A read whose CRC byte
is sampled at the restarting edge or later returns the slots counted from
edge *c* + 2 on. Two reads are at least 13 edges apart (a packet of seven
bytes and six idle bytes), so with the clock running a read never finds the
previous read's clear pending.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a read whose edge *c* + 1 is the last datapath edge before the gate
       closes
     - returns the count after edge *c* + 1; the clear stays pending until
       the gate opens, and the opening edge loads its own slot flag
   * - a read whose edge *c* + 2 is the last datapath edge before the gate
       closes
     - returns the count after edge *c* + 1; the counter adds the flag of
       edge *c* + 2, the clear stays pending until the gate opens, and the
       opening edge loads the flag of edge *c* + 2 plus its own
   * - reads while the gate is closed
     - each returns zero, and the clear stays pending
   * - a read across the gate opening
     - a read whose CRC byte is sampled at the opening edge or later returns
       the slots counted from the pending clear's edge *c* + 2 on, as the
       restart loaded them; one whose CRC byte is sampled before it returns
       zero
   * - a read dropped on a full queue
     - clears nothing; the count carries on and the next accepted read
       returns it
   * - a count at 0xFFFF
     - a lower bound: slots counted beyond saturation are in no read. A read
       returns 0xFFFF and clears the count like any other
   * - a ``clk_dfe`` reset with a clear pending
     - the counts and every pending clear load zero at each edge at which
       the reset is in force, and counting starts from zero after it. The
       reset also empties the response queue, so ``CLIPS`` responses still
       queued are lost, and the slots that they held are in no read
   * - a ``clk_frm`` reset with a clear pending
     - the counts are kept, and so is the pending clear until the next
       datapath edge, which restarts the counter as above. With the gate
       closed, that is the first ``clk_dfe`` edge after the first ``clk_frm``
       edge at which the reset is in force (see "Idle controller")
   * - a restart (an ``APPLY`` that changes the gate settings) with a clear
       pending or a read in flight
     - the clear and the read act as without the restart, which leaves the
       counts alone (see "Clip counters")
   * - five reads while the gate is closed
     - responses leave only on datapath edges (see "Read responses"), so the
       fifth finds four waiting, is dropped and clears nothing
   * - a scan test
     - the clear-pending state and the stage's registers are outside the
       scan chains and are left random by shift, so functional use after
       scan starts with both resets, as for every register

APPLY
~~~~~

At the apply edge every field is checked:

* ``LOG_L`` of every built pass within 3 to 7;
* ``SPREAD`` of every built pass within 1 to 61;
* ``NPASS`` within 1 to ``PASSES``;
* each path's gate latency G, computed from its shadow settings, at most
  ``G_MAX``.

Passes beyond ``NPASS`` are checked too. If any check fails the whole ``APPLY``
is refused: no active register changes, and ``STATUS`` records the causes.
Otherwise every shadow setting is copied to the active set at the apply edge,
and a path *restarts* if any of its ``LOG_L``, ``SPREAD``, ``LEAD`` or
``T_LEVEL`` fields changed, those of a pass beyond ``NPASS`` included, or
``NPASS`` changed. ``T_LEVEL`` restarts the path
because it is used at several points of the gate pipeline, which would
otherwise mix two levels in one gate waveform.

The gate latency is

  G = ``LEAD`` + ``ENV_FIXED`` + Σ\ :sub:`p=1..NPASS` (4 · (``SPREAD``\ :sub:`p` + 2)
  + 2\ :sup:`LOG_L p` − 1 + ``PASS_FIXED``) + ``GATE_FIXED``

with the constants below. The specification lists the largest legal
``SPREAD`` for each ``LOG_L``. With ``PASSES`` at 2 as built, the largest
settings give G = 804, so no setting reaches ``G_MAX`` and ``LIMIT0`` and
``LIMIT1`` stay clear. They act at 3 and 4 passes (see "Three-pass
derivative").

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``ENV_FIXED``
     - 5
     - envelope detector pipeline, edges
   * - ``PASS_FIXED``
     - 4
     - fixed pipeline of one pass, edges
   * - ``GATE_FIXED``
     - 2
     - last pass to drive stage, edges
   * - ``G_MAX``
     - 1016
     - largest gate latency that the lookahead buffer holds
   * - ``ENV_CMP``
     - 3
     - edges from the envelope tap to the threshold compare
   * - ``DRIVE_COEF``
     - 5
     - edges from weight use to the drive outputs
   * - ``RESTART_SKIP``
     - 4
     - edges after a restart before the new envelope tap delivers

Changes that take effect without a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``W_RE``, ``W_IM`` and ``G_MAIN``: an output loaded at datapath edge *x* uses
the values active before edge *x* − ``DRIVE_COEF``. ``TH_ON`` and ``TH_OFF``:
the compare of a slot uses the values active before its compare edge
(specification, "Gate pipeline").

Restart
~~~~~~~

A restart of path *N* at apply edge *a* sets ``RESTART``\ *N*, which holds the
root gate open. At edge *r* = *a* + 1 the path's gate pipeline is cleared. The
gate values used for the slots that reach the drive stage at edges *r* to
*r* + G + ``RESTART_SKIP`` are full scale (0x7FFF), so the peaking branch works
as in a plain Doherty amplifier while the pipeline refills. ``RESTART``\ *N* is
cleared at edge *a* + G + ``RESTART_SKIP`` + 1. Samples keep moving through the
lookahead buffer at the same latency throughout.

Clocks, idle and resets
-----------------------

Root gate
~~~~~~~~~

The datapath clock passes at edge *k* when the gate's enable is high after
edge *k* − 1. The enable is high when any of these holds:

* the idle controller's enable;
* the ``clk_dfe`` domain is in reset;
* ``RESTART0`` or ``RESTART1``;
* ``FORCE_ON``.

Every term but the ``clk_dfe`` reset changes only at a ``clk_dfe`` or
``clk_frm`` edge. The ``clk_dfe`` reset raises the enable as soon as
``rst_dfe_n`` falls, so the gate can pass the next edge in part. This is
harmless, because the same reset returns every control register behind the
gate to its reset value, drops the samples in flight and restarts both gate
pipelines, whatever state the partial edge left (see "Resets"). A ``clk_frm``
reset reaches the enable only through the idle controller, at a ``clk_frm``
edge.

The register bank, the packet decoder and the response queue run on the
ungated clock, so packets are taken while the datapath is stopped.

Idle controller
~~~~~~~~~~~~~~~

The controller samples ``frm_slot_strobe`` and ``frm_slot_tx`` at each
``clk_frm`` edge.

* A strobe with ``frm_slot_tx`` high sets the enable and ends any drain.
* A strobe with ``frm_slot_tx`` low starts a drain with a count of ``DRAIN``.
  The enable stays as it was.
* At each later ``clk_frm`` edge without a strobe, a drain with a non-zero
  count decrements it; a drain with count zero clears the enable and ends, but
  only if no sample is in flight.

A sample is in flight from the datapath edge that takes it until its slot has
left and one slot more has been loaded into the outputs, that is through
datapath edge *k* + ``LATENCY`` for a sample taken at edge *k*. So the outputs
always show TVALID low before the clock stops. A drain test at a ``clk_frm``
edge that is datapath edge *k* + ``LATENCY`` + 1 or later finds the sample no
longer in flight, so that edge can be the last datapath edge. It loads TVALID
low. The enable therefore clears at least ``DRAIN`` + 1 ``clk_frm`` edges
after the strobe.

From the ``clk_frm`` edge that sets a drain's count to zero (the strobe edge
itself when ``DRAIN`` is 0) until the next transmit strobe, the controller
*discards*: every slot enters the datapath as empty, as if
``in0_tvalid`` and ``in1_tvalid`` were low, whatever ``FORCE_ON``. The decoder
still takes ``in0_tuser`` with the real ``in0_tvalid``. A slot taken at
datapath edge *k* is discarded when the discard flag is high after the
``clk_dfe`` edge before *k*. Samples that come with packets in an idle slot
are therefore dropped. Without this, a packet in an idle slot whose ``APPLY``
starts a restart would open the gate, its samples would enter the buffer, and
the gate would close again when the refill ends, leaving them to leave a slot
late. The same would happen to samples that arrive between the last drain test
and the gate closing, and to samples taken under ``FORCE_ON`` when it is
cleared. With the discard flag, no valid sample is in flight when the gate
closes, so the outputs show TVALID low before every clock stop.

A ``clk_frm`` reset sets the enable and clears the discard flag at the first
``clk_frm`` edge at which it is in force, and keeps them so until the domain
leaves reset. Until that edge the controller's enable and the discard flag
keep their values. With no other term of the root gate high, ``CLOCK_ON``
and the gate therefore stay as they were until that edge, and the gate opens
at the first ``clk_dfe`` edge after it.

Resets
~~~~~~

Both resets assert asynchronously and release through two-flop synchronizers.
A reset is in force at every edge of its clock that it reaches before the edge:
from the first edge after the reset input falls to the last edge before the
domain leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - reset
     - minimum length
     - effect
   * - ``rst_dfe_n``
     - 16 ``clk_dfe`` cycles, clocks running
     - every register bank setting, counter and queue returns to its reset
       value; the decoder hunts; samples in flight are dropped and the
       lookahead buffer reads empty; both gate pipelines restart; the root
       gate is open throughout. The idle controller carries on.
   * - ``rst_frm_n``
     - 4 ``clk_frm`` cycles, clocks running
     - the idle controller returns to its reset state at the first
       ``clk_frm`` edge at which the reset is in force: the enable is set and
       the discard flag is clear from that edge until the domain leaves
       reset. Traffic keeps running.

The ``clk_dfe`` domain leaves reset at the third ``clk_dfe`` edge after
``rst_dfe_n`` rises, called *q*: the slot and the ``in0_tuser`` byte sampled at
edge *q* are the first taken. Both paths then behave as after a restart at
edge *r* = *q* − 1 (an apply edge of *q* − 2), so ``RESTART0`` and
``RESTART1`` are cleared at edge *q* + G + ``RESTART_SKIP`` − 1. Lookahead words not written since the reset read as
empty, so the drive outputs show TVALID low until the first sample arrives.

The ``clk_frm`` domain leaves reset at the third ``clk_frm`` edge after
``rst_frm_n`` rises. The controller treats that edge as a strobe with the
current ``frm_slot_tx`` level: a transmit slot keeps the enable, and any other
slot drains first, so valid samples still in flight are not stopped.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - a write and an ``APPLY`` on one cycle
     - cannot occur: both are packets on one byte stream, handled in order. A
       write in the packet before an ``APPLY`` is copied by it; a write in the
       packet after is not.
   * - a read of a register that is being applied
     - a read is taken after edge *c* + 1, after every earlier packet has
       acted, so a read after an ``APPLY`` returns the applied value at
       0x80 + A and ``STATUS`` as the ``APPLY`` left it
   * - a read of ``STATUS`` during a restart
     - ``RESTART``\ *N* reads high until the pipeline has refilled
   * - a new ``APPLY`` during a restart
     - a restart begins again from the new apply edge; otherwise the new
       weights, gains and thresholds act as usual and the refill continues
   * - a packet cut by a ``clk_dfe`` reset
     - dropped; after the reset the decoder hunts, so the rest of the packet
       is ignored until six idle bytes in a row
   * - a packet across a root gate closing
     - unaffected: the decoder runs on the ungated clock
   * - a read of ``CLIPS`` and a count of a clipped slot on edge *c* + 1
     - the read returns the incremented count; a count at edge *c* + 2 or
       later is left to the next read. At revision 2 the read also clears
       the count, which restarts at edge *c* + 3 from the flags of edges
       *c* + 2 and *c* + 3 (see "Clear on read")
   * - a read when the response queue is full
     - dropped and counted, even if a response starts on that edge
   * - a read when the queue has room, while a response is leaving
     - queued behind it
   * - two merges into one correction window word
     - both pairs of a group of four merge into the same word two cycles
       apart; the second sees the first, and the result is the saturating sum
       of both, whatever their order
   * - a strobe while draining
     - a transmit strobe ends the drain; another non-transmit strobe restarts
       the count at ``DRAIN``
   * - a ``DRAIN`` write while draining
     - the count in progress is not changed; the next drain uses the new value
   * - ``FORCE_ON`` cleared while the idle controller's enable is low
     - the gate closes at the next edge unless a reset or restart holds it.
       The controller has discarded every slot since its last drain test, so
       no valid sample is in flight. A restart that ends while the idle enable
       is low closes the gate the same way.
   * - a packet in an idle slot
     - taken by the decoder; the samples that come with it are discarded
   * - ``rst_frm_n`` released during a drain
     - the release edge acts as a strobe with ``frm_slot_tx`` low: a new drain
       of ``DRAIN`` starts with the enable high, and the gate closes only once
       it has expired and no sample is in flight

Three-pass derivative
---------------------

``pbs_3pass`` is release 1.2 (revision 1, with the clip counters) built with
three reshaping passes per path. Its ports, clocks, modes and scan ports are
those of ``pbs``, and so are the packets, the timing of every register access
and the outcome wherever requests meet. Everything on this page holds for it
with ``PASSES`` = 3. The values that you will see change are:

.. list-table::
   :header-rows: 1

   * - register or figure
     - release 1.2
     - ``pbs_3pass``
   * - ``ID``
     - 0x5042_5312
     - 0x5042_5313
   * - ``NPASS`` after reset
     - 2
     - 3
   * - ``PASS``\ *p* registers
     - offsets 0x8 and 0x9
     - offsets 0x8 to 0xA
   * - ``GATE_LAT`` after reset
     - 173
     - 248
   * - ``RESTART0`` and ``RESTART1`` after a ``clk_dfe`` reset, cleared at edge
     - *q* + 176
     - *q* + 251
   * - largest legal G
     - 804
     - 1016

``LATENCY`` stays 1033, so the drive outputs keep their timing against the
inputs. Path offsets 0xB and 0xD to 0xF are unmapped.

At three passes some legal fields give a gate latency over ``G_MAX``, so an
``APPLY`` can be refused with ``LIMIT0`` or ``LIMIT1``. Only ``NPASS`` 3 gets
there, because the largest fields give 421 at ``NPASS`` 1 and 804 at
``NPASS`` 2. With ``NPASS`` 3 and ``LOG_L`` 7 on every pass of a path:

.. list-table::
   :header-rows: 1

   * - ``LEAD``
     - ``SPREAD`` of ``PASS0`` to ``PASS2``
     - G
     - ``APPLY``
   * - 28
     - 47, 47, 47
     - 1016
     - accepted
   * - 29
     - 47, 47, 47
     - 1017
     - refused, ``LIMIT``\ *N* set
   * - 31
     - 47, 47, 46
     - 1015
     - accepted
   * - 31
     - 47, 47, 47
     - 1019
     - refused, ``LIMIT``\ *N* set

A refused ``APPLY`` changes no active register, so ``GATE_LAT`` keeps the last
accepted value. ``STATUS`` then reads ``REFUSED`` and the path's ``LIMIT`` bit,
with ``RANGE`` clear unless a field was also out of range. Both paths are
checked at every ``APPLY``, so both ``LIMIT`` bits can be set together.

The derivative's hand-off views are in ``views/3pass/``: the LEF
(``pbs.lef``) and the Liberty views at SS and FF (``pbs_SS.lib`` and
``pbs_FF.lib``), with the cell named ``pbs``. ``make d3-views`` builds them
from the derivative's routed block. The outline is larger than the base's
(specification, "Three-pass derivative"), so take the pin positions from the
derivative's own LEF.

Clear-on-read build
~~~~~~~~~~~~~~~~~~~

``pbs_3pass_read_clear`` is ``pbs_3pass`` with ``CLIPS`` cleared on read
(revision 2, ``ID`` 0x5042_5323, see "Clear on read"). It is made in metal
alone on the derivative's routed layout of release 1.4, so its outline, pins,
pin order, clocks, modes and scan chains are those of ``pbs_3pass``, and
every other register on this page behaves as there. It meets the same port
budgets, with timing views of its own in ``views/3pass_read_clear/``, under
the same file names.
