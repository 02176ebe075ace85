Leak ECO on the partition database, first runs
==============================================

The stage (``make path-eco``, ``flow/sic_path_eco/eco.tcl`` and
``flow/sic_path_eco/cones.py``) synthesizes the patched RTL with the
partition's settings, finds the changed registers' cones by signature
against the routed netlist, copies them into the signed-off database,
removes the dead cells and legalizes the new ones with the unchanged cells
locked. The router could not read the partition's own wires back
(DRT-1010), so the stage routes the partition again, globally and in
detail, on its placement.

The one sign-off run (``signoff run signoff/sic_path_eco.toml``) that was
read finished 17 minutes after the landed version of the stage was
committed. It ran on the database that the stage had built, and it failed:

- setup -4.851 ns, ``u_coef.source_leak[3]`` to ``u_coef.current_i[22]``,
  49 of 4,363 endpoints, -145.8 ns in all
- 8,165 minimum-area faults and 3 Metal2 spacings in the routing check,
  26,014 M2.d and 1 M2.b in DRC
- no row for ``sic_path_eco`` in ``runs/signoff.csv``

The minimum-area faults match those of the top's ECO stage, whose routing
after its wires were removed also kept no patch
(``runs/top_closure_second.rst``). The stage was still being changed
after that run, outside what landed. The top has not been assembled around
the ECO partition.
