r47: the clear-on-read ECO with a register stage
================================================

r47 is ``make rc-eco`` (and its phases run one by one) on seven threads in
build/read_clear, on r46's layout of the derivative (:doc:`r46_3pass_closed`),
after the clear gained its register stage (interface, "Clear on read";
specification, "Clear path"). It is not a release. Three tries are part of
this record.

First try: the stage alone
--------------------------

The patch step joined 119 spares, and the route step routed 183 nets in
metal alone with no violation. The stage split the clear as planned, but
the bank's read path, which had 15.2 ps to spare at SS, fell to -303.2 ps:

::

    start      SS  func  max  worst at the change's endpoints     15.2 ps at u_config.u_queue.g_entry\[1\].entry\[13\]$_DFF_P_/D
    routed     SS  func  max  worst at the change's endpoints   -303.2 ps at u_config.u_queue.g_entry\[3\].entry\[11\]$_DFF_P_/D
    routed     SS  func  max  clear of path 0, start      -159.0 ps at pbs_spare_c17_ff1/D
    routed     SS  func  max  clear of path 1, counters   -165.3 ps at u_config.u_queue.g_entry[3].entry[11]$_DFF_P_/D
    routed     SS  func  hold  worst of the block      8.6 ps, 0 endpoints below 0

A probe on the start and routed databases found two causes. The decoder's
address registers, single-width flip-flops, now drove the change's gates a
cluster or two away directly, and their edges slowed from 27 to 172 ps
(``fields[33]``) and from 137 to 247 ps (``fields[35]``). And the read's
zeroing sat on the read value itself, in front of the queue entries, whose
clock leaf arrives 107 ps before the bank's. The decode also had eleven
levels from the address to the spanned flag, with each gate placed at the
bank's centre, so that it hopped between clusters.

Second try: taps, hold register, zeroing at the counters
--------------------------------------------------------

The fixes:

- Each register output that the change reads goes through a spare buffer of
  its own beside the register.
- The decode is a tree of two-input gates placed beside their inputs, seven
  levels to the spanned flag.
- Reads see the pending state one edge late through a hold register beside
  the counters, on the ungated input of a configuration clock gate there.
  The hold zeroes the counters' read and, carried back to the bank, blocks
  a new clear. This is exact because reads are at least 13 edges apart
  (interface, "Clear on read"); the bench's new test ``clips_opening``
  tells it from the old rule.
- The zeroing moved from the read value to the one load of each counter
  bit that leads to the queue (slack at least 204 ps at SS), found by
  walking the netlist forward, through an inverter where the count shares
  one.

The patch step joined 172 spares. The router, with 267 nets to route,
left 51 violations twice, shorts and end-of-line spacing on M2 and M3 at the
pins of three clusters whose 16 cells were nearly all in use. The route step
then took the wires of every data net out to route them again, which would
have broken the configuration's goal of rerouted nets; after 20 minutes
with 3,581 violations open it was stopped.

Third try: at most ten cells of a cluster
-----------------------------------------

A cluster now gives at most ten of its sixteen cells where another cluster
has the kind free. The patch step joined 170 spares, 14.5 um from their
cones on average and 34.4 um at most, and clocked ten spare flip-flops. The
route step, told that the change is metal-only, routed 265 nets with no
router violation in 1,776 s and held the clock trunk. The bank's read path
is back to a few picoseconds of its start, and every stage of the clear
meets at SS but path 0's new clear, yet 15 endpoints still miss:

::

    routed     SS  func  max  clear of path 0, start       -65.5 ps at pbs_spare_c16_ff1/D
    routed     SS  func  max  clear of path 0, counters    159.6 ps at u_path0.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 0, hold         83.3 ps at u_config.u_queue.g_entry[3].entry[13]$_DFF_P_/D
    routed     SS  func  max  clear of path 1, start         3.8 ps at pbs_spare_c28_ff0/D
    routed     SS  func  max  clear of path 1, counters     29.7 ps at u_path1.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 1, hold         14.7 ps at u_config.u_queue.g_entry[3].entry[14]$_DFF_P_/D
    routed     SS  func  setup worst of the block   -112.6 ps, 15 endpoints below 0
    routed     SS  func  hold  worst of the block     18.0 ps, 0 endpoints below 0
    routed     FF  func  hold  worst of the block      5.0 ps, 0 endpoints below 0
    routed     FF  shift hold  worst of the block      4.1 ps, 0 endpoints below 0

.. list-table::
   :header-rows: 1

   * - endpoints
     - slack at SS
     - cause
   * - bits 0 and 1 of both counters
     - -112.6 to -15.5 ps
     - the restart's reset comes from a leaf of the reset tree, at 842 ps,
       and passes three spare gates after it
   * - path 0's toggle and spanned flag
     - -65.5 and -9.8 ps
     - eleven levels from the queue pointers, the room compare first, to a
       toggle on an ungated leaf that arrives at 200.8 ps
   * - the queue entries' bit 4
     - -19.5 ps
     - the ID's ``AND2`` on a read value bit that had 29.2 ps
   * - the queue entries' bits 13 and 11
     - -11.7 and -0.1 ps
     - the read path, which had 15.2 ps, slowed by the taps' loads

Hold meets at FF in both modes.

Sign-off, in part
-----------------

``signoff run signoff/pbs_3pass_read_clear.toml --only
lock,frozen,equiv,rtl,design,structure,routing,drc,goals`` on the third
try's final database (out build/signoff/r47_rc, three threads):

::

    PASS  lock         1 of 1 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  frozen       10 of 10 items passed
            note: clock_tree: frozen.except allows 10 changes
    PASS  routing      5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    ERROR goals        5 of 8 items passed

The frozen check's figures: 0 cells added, 0 removed, 0 resized and 0
moved, 289 nets rerouted against the configuration's goal of at most 540.
The goals check erred only on the three goals of the locked limits whose
figures (bench throughput, die area and aspect) come from checks that this
partial run left out.

Fourth try: an earlier reset and the room last
----------------------------------------------

The restart's reset now comes from the shallowest level of the reset tree
within 40 um of each counter bit and enters at the last gate before the
register's own, and the queue's room enters the new clear one level ahead of
it (commit 16dc70d). The patch and route steps ran in a folder of their own
(/var/cache), so that the third try's database stayed for its sign-off run.
The patch step joined 170 spares and clocked the same ten flip-flops but
one; the route step routed with no router violation in 2,030 s.

::

    routed     SS  func  max  clear of path 0, start       -13.6 ps at pbs_spare_c16_ff1/D
    routed     SS  func  max  clear of path 0, counters    142.3 ps at u_path0.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 1, start       126.5 ps at pbs_spare_c28_ff0/D
    routed     SS  func  max  clear of path 1, counters     43.3 ps at u_path1.u_drive.clips[1]$_SDFFE_PP0P_/D
    routed     SS  func  max  clear of path 1, hold        -11.7 ps at u_config.u_queue.g_entry[3].entry[14]$_DFF_P_/D
    routed     SS  func  setup worst of the block    -65.6 ps, 23 endpoints below 0
    routed     FF  func  hold  worst of the block      5.0 ps, 0 endpoints below 0
    routed     FF  shift hold  worst of the block      3.5 ps, 0 endpoints below 0

The worst miss fell from -112.6 to -65.6 ps, at bit 0 of path 1's counter,
whose restart now passes the carried spanned flag and seven spare gates in
five clusters, because the cap spreads the counters' functions. Path 0's new
clear misses by 13.6 ps. The other 20 failing endpoints are the queue
entries' bits 4, 5, 11, 13 and 14 (-23.6 to -0.9 ps), the bank's read path,
which had 15 to 29 ps before the change and loses it to the taps' loads,
the ID's gate and the hold's gates on the counters' read loads.

What is open
------------

- The clear misses setup at SS: the best worst slack is -65.6 ps (fourth
  try, 23 endpoints), and the third try's -112.6 ps on 15 endpoints is the
  one whose sign-off checks ran. ``pbs_3pass_read_clear`` is not signed off.
  What limits it: RVT x1 spare gates in clusters 16 um apart cost 45 to
  125 ps a level, the restart passes about seven of them after the carried
  spanned flag, and the bank's read path had only 15 to 29 ps to give to the
  change's loads. Next: build the restart's sum beside the counters from
  fewer levels (the carry from one ``AOI22``), let the counters' functions
  take cells of one or two clusters, and take the ID's bit 4 into the read
  multiplexer's own decode term instead of a gate on the read value.
- The ECO build's views and own checks were not run.
