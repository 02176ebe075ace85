Partition clock tree and global route, trial
============================================

We took the placed partition of run ``path, fourth`` (``TAPS`` = 12, before
the paths were rebalanced) through the clock tree and global routing at 4
threads, to see whether the floorplan routes and where the time goes, ahead
of the first full pass.

Result
------

Global routing finished with no overflow. Metal2 carries most of the demand,
as expected with the pins of the cells on Metal1::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2           57032         38428           67.38%             0 /  0 /  0
    Metal3          106572         56590           53.10%             0 /  0 /  0
    Metal4          145174         38552           26.56%             0 /  0 /  0
    Metal5          178681         16780            9.39%             0 /  0 /  0

The global router inserted 20 antenna diodes and then found no antenna
violation. After the tree and repair the design area read 71% of the rows.
Setup at global route read -1.698 ns on that RTL, against -1.015 ns at
placement, which is the pessimism of the routed estimate on paths that had
not been fixed yet.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - setup and hold repair after the tree (``post_cts.tcl``)
     - 380
   * - repair after global routing
     - 904
   * - pin access
     - 269
   * - clock tree
     - 16

Not checked
-----------

Detailed routing was not started, because timing was not near closure on
that RTL. Hold after the tree was repaired (45 buffers) but not read at the
fast corner by sign-off. The run used the flow as it stood and is not kept.
