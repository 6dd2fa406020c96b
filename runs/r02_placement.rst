r02: first placement at two passes
==================================

Synthesis, floorplan, macro rows, pins, power grid, taps, scan flop swap,
global placement with timing and routability drive, setup repair at SS and FF
and detailed placement, with the flow of commit 926180f
(``make -f flow/flow.mk flow-place``, 8 threads, 12 min 42 s for ``ci-place``
from synthesis to global placement).

.. image:: r02_placement.png

The picture was drawn from the placed DEF by ``scripts/layout_picture.py``.
Path 0's eight macros stand along the north edge and path 1's along the south
edge, as mirrored pairs whose pin edges face a shared channel.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 183.654 × 115.56 um (core 181.494 × 113.40 um, 1.60:1)
   * - utilization at floorplan
     - 52.0% (cells and macros over the core); 55% after the scan swap
   * - placed cells
     - 52,893 (7,032 um²) and 5,360 taps and end caps
   * - scan flops
     - 5,767 ``SDFHx1_ASAP7_75t_L``; 4 reset synchronizer flops stay without scan
   * - SLVT share
     - 5,431 of 52,893 cells (10.3%)
   * - setup at SS
     - WNS −19.5 ps, TNS −217.3 ps, 42 endpoints
   * - setup at FF
     - WNS +200.9 ps, TNS 0

The placement gate of the trial netlist is a worst setup slack no worse than
−41 ps (5% of the period) at SS; r02 meets it with −19.5 ps.

Worst paths
-----------

Before repair the placed design read −32.0 ps and a TNS of −2,373 ps; setup
repair (resizing and Vt swaps of 173 cells, 14 buffers) took it to −19.5 ps.
Every remaining violation is the correction window loop of one pass:

.. code-block:: text

   Startpoint: u_path1.gen_pass[0].u_pass.u_window_ram.u_macro (clk_dfe)
   Endpoint: u_path1.gen_pass[0].u_pass.u_window_ram.u_macro
     239.8  239.8 v .../u_window_ram.u_macro/rdata_out[32] (fakeregfile_64x64)
      19.7  259.5 v _54882_/Y (AND2x4_ASAP7_75t_SL)
      32.3  291.9 v _54883_/Y (MAJx2_ASAP7_75t_SL)
      ... 12 more MAJx2 stages of about 28 ps ...
      14.2  756.4 v _54950_/Y (INVx3_ASAP7_75t_SL)
                758.3   data arrival time
                738.8   data required time (813.8 - 25 uncertainty - 50 setup)
                -19.5   slack (VIOLATED)

The macro read takes 239.8 ps with its 10% derate and feeds the carry of the
16-bit saturating add, which synthesis maps as a ripple of majority cells
because it sees the macro output arriving at time zero. The plan closes this
loop with an early window read clock in the skew schedule, which gives the
loop the offset without touching the write side; that is the clock tree's
stage and is not in this run. No RTL change was made for it at this stage.
The next paths (clk_frm, the reset bounds) have more than 377 ps.

Congestion
----------

A trial global route on the placed database had no overflow (M2 38.6%,
M3 26.9%, M4 17.3% usage).

Checks
------

``ci-place`` ran its checks on ``3_3_place_gp.odb``: no pattern of either
constraints file matches nothing, ``check_setup`` finds nothing and no
endpoint is unconstrained in ``func`` or ``shift``, all 16 macros are legal,
and no supply pin is unconnected. The early sign-off run on the placed
database (``signoff run --early``) passed lock, placement (taps), sdc,
constrained and exceptions.

Not checked or open
-------------------

* Hold is not repaired before the tree, and shift-mode hold is not repaired
  by the flow at all yet.
* ``scan_en`` reaches 5,799 pins with no buffer tree; it needs one before the
  clock tree and routing.
* The scan chains are not stitched; each scan flop's SI follows its D pin.
* 1,054 tie cells, most of them on the constant write masks of the window and
  boxcar macros, one a bit.
* The timing rests on the typical-only fakeregfile Liberty and is an estimate.
