r04: trial clock tree and global route with the stock tree builder
==================================================================

To see what the clock tree stage will face, the placed database of r02 was
taken through the flow's stock clock tree step (``clock_tree_synthesis`` with
sink clustering, no own trunk and no skew schedule), the constraints read again
after the tree, repair at both corners, and global routing, with the flow of
commit 926180f in a scratch work folder (4 threads; global routing with its
repair took 24 min).

Global routing had no overflow::

    Total          2677562        511811           19.11%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 384353 um

Timing with global-route parasitics and propagated clocks, read in a session
of its own for each corner:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - SS
     - −47.7 ps
     - −4,910 ps
     - +24.5 ps
   * - FF
     - +187.4 ps
     - 0
     - +4.3 ps

The stock tree is not the planned clock structure, and the figures do not
count toward sign-off. They show the causes that the clock tree stage has to
remove:

* ``report_clock_skew`` reads 517 ps at SS between the ``clk_dfe`` reset
  synchronizer (685 ps of latency) and the root gate's own clock pin; the
  stock builder treats the ungated clock ahead of the root gate as a tree of
  its own.
* Setup at SS lost 28 ps from placement to global route, most of it on the
  correction window loops, which the early window read clock of the skew
  schedule is meant to recover.
* Hold repair on this tree inserted 2,475 hold buffers in an earlier trial of
  the same flow (2.4% of the cell area on ``4_cts.odb``), within the 10%
  limit.

Not done here: the own trunk on M6 and M7, the skew schedule, the balance of
``clk_frm`` to the ``clk_dfe`` mean, detailed routing and any sign-off check.
