r05: placement with stitched scan chains
========================================

The flow of commit 2a535db (``make scan-place``, 4 threads, work folder
build/scan) adds the stitching hook after global placement: 16 chains by
location, a ``scan_en`` buffer tree (one BUFx12 root, 4 BUFx12 branches, 16
BUFx8 chain buffers and 247 BUFx4 leaves of 24 flops) and a lockup latch
(``DLLx1_ASAP7_75t_L``) at each change from ``clk_frm`` to ``clk_dfe`` flops.

.. list-table::
   :header-rows: 1

   * - figure
     - r02 (no chains)
     - r05 (chains stitched)
   * - chains
     - none
     - 16: seven of 361 flops, nine of 360
   * - lockup latches
     - none
     - 2 (the 19 ``clk_frm`` flops lead chains 6 and 7)
   * - placed cells, ties included, taps aside
     - 52,893
     - 53,135
   * - SLVT share
     - 10.3%
     - 10.4%
   * - setup at SS
     - WNS −19.5 ps, TNS −217.3 ps
     - WNS −17.4 ps, TNS −169.6 ps
   * - setup at FF
     - WNS +200.9 ps
     - WNS +202.2 ps

The first version of the ``scan_en`` tree had only a root, chain buffers and
leaves, and its shared trunk reached a 530 ps slew against the 320 ps limit;
the branch level was added for that.

The scan shift simulation (``make scan-sim``) writes the placed netlist, builds
cell models from the SS Liberty, and shifts a walking one and a period-4
pattern through every chain with ``test_mode`` and ``scan_en`` high::

    scan_shift_sim: pattern of period 4
    SCAN SHIFT PASS: 16 chains

On a copy with one link of chain 0 cut (``make scan-sim-bad``) it fails, as it
must::

    chain 0 length 360, expected 361
    SCAN SHIFT FAIL: 2 errors

The alternating pattern alone cannot find a chain one flop short, because the
lost inversion of the QN-only scan flop cancels the lost cycle; the walking one
and the period-4 pattern both find it.

Not checked: shift-mode hold with a built clock tree, equivalence and
crossings with the lockup latches. The chain tails are the drive-output
registers, so each carries one extra buffer input on a functional output.
