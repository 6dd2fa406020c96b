r01: trial synthesis and the pass count
=======================================

The full RTL was synthesized with the project's flow settings (ORFS, WC
corner, LVT, RVT and SLVT, no adder map) at ``PASSES`` 3 and at ``PASSES`` 2,
each in a work folder of its own, from the RTL of commit 3041911 with the
datapath and pass in the working tree.

.. list-table::
   :header-rows: 1

   * - ``PASSES``
     - cells
     - macros
     - cell and macro area (um²)
     - sequential area
   * - 3
     - 58,960 + 20 macros
     - 20
     - 12,316.7
     - 1,956.7 (15.9%)
   * - 2
     - 52,971 + 16 macros
     - 16
     - 10,620.8
     - not read

From ``synth_stat.txt``::

    58980 1.23E+04 cells          (PASSES 3)
    52987 1.06E+04 cells          (PASSES 2)
    Chip area for module '\pbs': 10620.846820

One pass of both paths costs about 6,000 cells. Placement adds repair buffers
and ties and the clock tree and hold repair come later, so three passes would
place at about 60,000 cells and two at about 53,000. Two passes come nearest
the planned 50,000 placed cells, so ``PASSES`` is 2 and the block has 16
macros (8 ``fakeregfile_128x64`` and 8 ``fakeregfile_64x64``). The twenty
Booth multipliers, about 1,600 cells each, are most of the logic, and no
smaller multiplier serves the drive arithmetic.

With two passes no legal setting reaches the gate-latency limit ``G_MAX``
(the largest gives G = 804), so the ``LIMIT0`` and ``LIMIT1`` bits cannot be
set at this build; the bench shows the largest settings accepted.
