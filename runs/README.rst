Flow runs
=========

The flow runs from ``make path-place`` and ``make top-place`` into
``build/flow/sic_path`` and ``build/flow/sic_top``. A stage reruns only when
the content of its inputs changes. Timing is read at the slow corner with
the sign-off SDC of each mode and ideal clocks (``make path-report``,
``make top-report``), and the floorplan and scan targets are held by
``make path-check`` and ``make top-check``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - cells at synthesis
     - outline (um)
     - placed WNS / TNS, func (ns)
     - record
   * - path, first drop
     - ``sic_path``, ``TAPS`` = 16
     - 33,278
     - 987.84 x 816.48
     - -1.096 / -81.1
     - Partition placed at full size
   * - path, split multiply
     - ``sic_path``, ``TAPS`` = 16
     - 33,402
     - 910.56 x 884.52
     - -0.951 / -209.6
     - Partition placed at full size
   * - path, fourth
     - ``sic_path``, ``TAPS`` = 12
     - 30,982
     - 829.92 x 892.08
     - -1.015 / -160.2
     - Partition placed at full size
   * - path, last
     - ``sic_path``, ``TAPS`` = 12, paths rebalanced
     - 32,120
     - 950.88 x 816.48
     - -0.057 / -0.057
     - Partition placed at full size
   * - top, first
     - ``sic_top``, views at ``TAPS`` = 16
     - 37,247
     - 2522.88 x 1849.26
     - -4.938 / -188.8
     - Top placed with early partition views
   * - top, second
     - ``sic_top``, views at ``TAPS`` = 12
     - 36,161
     - 2351.52 x 1864.38
     - -1.279 / -33.4
     - Top placed with early partition views
   * - top, last
     - ``sic_top``, views of the last partition
     - 35,978
     - 2623.68 x 1713.18
     - -1.429 / -111.6
     - Top placed with early partition views
   * - checks
     - both
     -
     -
     -
     - Checks seen to fail

Cell counts include the synthesis buffers, which the floorplan removes
before the cells are sized into the rows.

.. image:: sic_path_placed.png
   :alt: placed partition, SRAM at the north-east corner, pins on the west edge

.. image:: sic_top_placed.png
   :alt: placed top, four partitions in a 2x2 cluster between the west and east bands

In the pictures flops are red, buffers green, other cells blue, SRAMs grey
and partitions violet. Rows are pale blue and placement blockages beige.
