Release 1.0: make signoff from a clean checkout
===============================================

Commit ``56aa3aa`` was cloned into an empty folder, its build folder linked
to an empty cache folder, and ``make -j4 signoff SIGNOFF_CORES=4`` run
once (run ``release 1.0``). Every database was built from committed files:
the partition's flow to GDS and its abstract, the top's flow with its ECO
stage to GDS, the partition's leak ECO on the signed-off database and the
top around it, then every sign-off part. The run took 8,469 s (2 h 21 min)
at 8 flow threads per level, 4 for the partition ECO and 4 per sign-off
run, parts side by side where none reads another's output.

1. Before the run
-----------------

The first start at ``1a837ea`` stopped after 12 minutes: under ``make -j``
the partition ECO's stage began before the partition's own database
existed, since it hashed that database's stamp without waiting for it. The
stage now has the partition's final stage as a prerequisite (``56aa3aa``),
and the run was started again from an empty build folder.

2. Parts
--------

``build/signoff_parts`` holds each part's log and verdict::

    make signoff-path: PASS
    make signoff-top: PASS
    make flat-timing: FAIL
    make ir-total: PASS
    make scan-shift-final: PASS
    make four-state: PASS
    make error-bound: PASS
    make path-check: PASS
    make top-check: FAIL
    make signoff-path-eco: PASS
    make signoff-top-eco: PASS
    make eco-check-cases: PASS
    make eco-four-state: PASS
    make eco-error-bound: PASS

A sign-off part passes when the command exits 0, which SIGNOFF OPEN does;
the verdicts are::

    SIGNOFF PASS sic_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF OPEN sic_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS sic_path_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
    SIGNOFF OPEN sic_top_eco (not signed off): 30 passed; open: frozen, goals; not applicable: rebuilt, faults

Each compared its figures with ``runs/signoff.csv`` (record 16 of 16 at
the partition levels, 17 of 17 at the top levels), so the databases of
runs ``path, rebuilt``, ``path, leak ECO``, ``top, y skew`` and ``top,
leak ECO``, which were partly built by hand, came out of ``make`` with the
same figures: the top's setup +0.023065 ns and hold +0.000941 ns, 181.63
mW; the partition's +0.10978 ns and +0.046855 ns. The routed pictures of
both levels drawn from this run are byte for byte those committed; the
picture of the top's tree is new, since the earlier one came from a
tree stage that was later run again.

3. What failed
--------------

Flat timing (``scripts/flat_timing.py``), as in run ``top, y skew``::

    FAIL func/slow setup: WNS -0.156 ns, TNS -0.226 ns, 2 endpoints violate
    FAIL func/slow budgets: 34 of 748 port budgets exceeded
    FAIL func/fast budgets: 32 of 748 port budgets exceeded
    FAIL shift/slow budgets: 33 of 744 port budgets exceeded
    FAIL shift/fast budgets: 33 of 744 port budgets exceeded

Hold passes in both modes at both corners (+0.001 ns at the fast corner).
The floorplan check of the top fails on the utilization targets, which
``signoff/pending`` lists::

    FAIL  west band utilization, floorplan: 61904 / 289959 um2 = 0.213, 240.16 um wide
    FAIL  top utilization, floorplan: 475095 / 1055035 um2 = 0.450
    FAIL  top utilization by the requirement's definition, floorplan: 475088 / (4840815 - 3648166) um2 = 0.398

The IR sum passes (VDD 0.188% + 0.120% = 0.308%, VSS 0.161% + 0.074% =
0.235%), as do the scan shift through every chain of the routed top (its
own 1,115, 1,115, 1,115 and 71 flops, the 16 partition chains through),
the four-state and error-bound scripts on the frozen and the patched RTL,
and the leak cases.

4. Release bars
---------------

``signoff run --release`` on this run's databases, each into a folder of
its own::

    SIGNOFF PASS sic_path: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS sic_path_eco: 30 passed; not applicable: rebuilt, levels, goals, faults
    SIGNOFF FAIL sic_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL sic_top_eco (not signed off): 30 passed; failed: frozen, goals; not applicable: rebuilt, faults

At the release bars an item on the pending list fails: the outline goal at
both top levels, and the ``[frozen]`` check of ``sic_top_eco``, which the
command can't run on a database that the ECO left as it was. Every other
check passes at both top levels, with the same figures as the runs without
``--release``.
