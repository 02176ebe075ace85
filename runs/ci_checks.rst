Checks seen to fail
===================

Each check of the flow was run once on a broken copy under
``build/flow/broken`` and failed there. None of the copies is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - check
     - broken copy
     - what it printed
   * - constraints, unconstrained endpoint
     - func SDC without the output delays of the partition
     - ``Warning: There are 57 unconstrained endpoints.``, then ``constraints of sic_path func: FAIL``
   * - constraints, name that matches nothing
     - ``ref_data*`` misspelt as ``ref_dta*``
     - ``[WARNING STA-0366] port 'ref_dta*' not found.``, then ``constraints of sic_path func: FAIL``
   * - floorplan, illegal macro
     - SRAM moved off the manufacturing grid and past the east edge
     - ``FAIL  macro u_history.u_sram.u_macro placed: 787.84 693.92 R0 FIRM``
   * - floorplan, unconnected supply
     - VDD of one ``sg13g2_nand2_1`` disconnected
     - ``FAIL  supply pins on VDD and VSS: 1 unconnected (first _30778_/VDD)``

Both constraint failures came through ``make ci-flow`` with
``CONSTRAINTS=build/flow/broken/...``, and both floorplan failures through
``scripts/check_floorplan.py``, which exits with 1 on them. A first version
of the name check only counted queries that matched nothing at all, and let
the misspelt pattern through inside a list; the log is now searched for
OpenSTA's warnings too.

The same constraint check caught a real fault of the top's SDC: the scan
ports were selected by a regular expression over bus bits, which OpenSTA
matched to nothing (``[WARNING STA-0366] port 'scan_in\[(1[0-8]|[0-9])\]'
not found.`` and 38 unconstrained endpoints). The ports are now listed by
bit.

The band utilization item of the top failed on a floorplan whose west band
was wider than its SRAMs need, before the band sizing kept only the inner
halo of an SRAM that stands against the core edge.

Flat timing and IR sum
----------------------

Both scripts were run on bad inputs before any routed top existed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - what it printed
   * - ``scripts/flat_timing.py``
     - a top sign-off folder that does not exist (``--top-out build/nonexistent``)
     - ``FAIL func/slow: missing input build/nonexistent/layout/final.v``, the same for the three other sessions, then ``FLAT TIMING FAIL``, exit 1
   * - ``scripts/ir_total.py``
     - a partition report that does not exist
     - ``FAIL [Errno 2] No such file or directory: 'build/nothing.json'``, ``IR TOTAL FAIL``, exit 1
   * - ``scripts/ir_total.py``
     - a copy of the partition's report with the VDD drop raised to 2.95%
     - ``FAIL VDD: top 2.950% + partition 0.098% = 3.048% (at most 3.0%)``, ``IR TOTAL FAIL``, exit 1

With the partition's report given as both levels, the IR sum passed
(0.196% on VDD, 0.139% on VSS), which shows only that it reads the reports.
Neither script has run on a routed top yet.

Scan shift through the routed netlists
--------------------------------------

On the routed partition the scan-shift check first failed every chain
(``net scan_in[0] reaches 0 scan sinks``): hold repair after the tree puts
``sg13g2_dlygate4sd3_1`` cells on scan paths, which the chain walker did not
follow. It follows them now, and the routed partition's four chains shift
through 532, 532, 532 and 533 flops with the expected delay (``python3
scripts/scan_shift.py --level sic_path --stage 6_final``).
