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

Early check of the top
----------------------

``make ci-early-top`` synthesizes the top alone into ``build/ci/sic_top``
and runs ``signoff run --early`` on that netlist, with ``sic_path`` timed by
views written from the placed partition. We ran it once on a scratch copy
whose west inputs in ``constraints/sic_top_ports.sdc`` named ``rx_in_vld``
for ``rx_in_valid``. The copy is not kept. It failed in both modes::

    FAIL  constrained  15 of 19 items passed, 13 s
            fail input_delay/func: 1 inputs have no set_input_delay: rx_in_valid
            fail endpoints/func: 1 endpoints are unconstrained: u_frame/rx_pin_valid$_DFF_PN0_/D
    FAIL  sdc          21 of 23 items passed, 14 s
            fail read/func: constraints/sic_top_ports.sdc:5: port 'rx_in_vld' not found
    SIGNOFF FAIL sic_top (not signed off): 1 passed; failed: sdc, constrained; ...

and make stopped with exit 2. On the committed SDC the same target ends in
SIGNOFF PARTIAL, its best verdict for an early run.

The views decide how much is judged. With ``-D partition_views`` naming a
folder without views, the run passes with the note ``there is no Liberty
yet for sic_path (...), so its paths, unconstrained endpoints and unclocked
registers were not judged``, and the register clock, endpoint,
generated-clock and unclocked-register items drop out. The unconstrained
endpoint above would then go unreported.

.. list-table::
   :header-rows: 1

   * - SDC
     - partition views
     - verdict
     - sdc
     - constrained
     - timed endpoints
   * - committed
     - placed partition
     - SIGNOFF PARTIAL
     - 23 of 23
     - 19 of 19
     - 13,552
   * - ``rx_in_vld`` for ``rx_in_valid``
     - placed partition
     - SIGNOFF FAIL
     - 21 of 23
     - 15 of 19
     - 13,550
   * - committed
     - none
     - SIGNOFF PARTIAL
     - 23 of 23
     - 12 of 12
     - not reported

The whole of ``.ci/run`` was then run from an empty build folder with
``FLOW_THREADS=4 TOP_THREADS=4 SIGNOFF_CORES=4``, while another placement
ran on 8 threads of the same machine, at least at the start. It closed
with ``9 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
   * - ``tools``
     - 1
   * - ``cases``
     - 5
   * - ``function_top``
     - 215
   * - ``function_path``
     - 66
   * - ``own_checks``
     - 7
   * - ``flow_path``
     - 166
   * - ``early_path``
     - 14
   * - ``floorplan``
     - 2
   * - ``early_top`` (synthesis 22 s)
     - 48
   * - total
     - 524
