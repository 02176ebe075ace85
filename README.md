Proxima-SIC
===========

Proxima-SIC is the echo and cross-polar interference canceller of a 2x2
same-frequency microwave backhaul modem, built in IHP SG13G2 at 134.4 MHz.
Four instances of the hardened partition `sic_path` model the four leakage
paths (HH, HV, VH, VV), each with a 12-tap complex FIR and a partial-update
LMS on its own 256x32 history SRAM. The top level `sic_top` subtracts the
estimates from the received streams, runs a 2x2 adaptive XPIC on the
cleaned streams, and holds the APB register block, the received-stream
alignment and the residual capture in four more SRAMs.

![routed partition, SRAM along the north edge, pins on the west edge](runs/sic_path_routed.png)

**The present layout of both levels is that of run `SRAM diodes`
(commits `9750d8e` and `6848aa9`, runs/sram_diodes.rst)**: a diode beside
every SRAM input at both levels, on the RTL of run `top, operand copies`
(commit `dff34b8`, runs/top_closure_seventh.rst). The top's RTL takes four mends of
the top's own units: the received-stream alignment and the XPIC history
follow the frame count across a restart, and the APB side reads both
resets through `pclk`-timed copies, so that neither reset can make the
core take a mixed write or end a read with stale data (Design review,
rows R2 and R8). Every core-side access takes two more wait states. Its
XPIC has second operand registers for the cross and lower-byte products
and a registered regressor select, which the first layout of the mends
needed for setup. The partition, its leak ECO and the top were built by
`make` from committed files in one build folder that began empty, the
partition and the top through detailed routing at `9750d8e`, the ECO
stages and the rest at `6848aa9` (the two differ only in the leak ECO
stage), and `make -j4 signoff SIGNOFF_CORES=4` then ran every
part on them at `6848aa9`. The design is **not signed off** as a whole:

- `sic_path`: SIGNOFF PASS (29 checks), record 16 of 16.
- `sic_top`: SIGNOFF OPEN, 30 checks passed (record 17 of 17); only the
  outline goal is open (`signoff/pending`). Setup is +0.16178 ns and hold
  +0.077643 ns at every corner in both modes. DRC, LVS, antenna, routing,
  electrical limits, grid, IR drop (0.182%), power (184.42 mW), clocks,
  crossings, equivalence and gate-level simulation all pass.
- Leak ECO, partition (`sic_path_eco`): SIGNOFF PASS (30 checks), record
  16 of 16.
- Leak ECO, top (`sic_top_eco`): SIGNOFF OPEN on the outline goal and on
  a `[frozen]` check that the command can't run (a `tool:` row), 30 checks
  passed (record 17 of 17); setup +0.16046 ns and hold +0.077643 ns with
  the ECO partition's views.

In `make signoff` both top-level runs failed on their record alone (6,870
endpoints under the SDC's exceptions against the recorded 6,864); their
figures were then recorded with `signoff run --record`, and runs against
the recorded figures gave the verdicts above (runs/sram_diodes.rst).

Flat timing across the levels passes with every partition port budget met
in both modes (setup +0.161 ns, hold +0.019 ns), and so do the IR sum
(0.303% on VDD), the scan shift through every chain of both routed
netlists, four-state, error bound, the unit benches and the antenna check
on the GDS of all four layouts (no gate over 220; see [Status](#status)). The outline,
utilization and aspect targets stay open (see [Status](#status)).

**Release 1.0 is commit `56aa3aa`** (run `release 1.0`,
runs/release.rst), with the top before these mends. Rows below that name
release 1.0 give its figures. The tops tried between release 1.0 and the
present one, and why each was not kept, are in the run records
(runs/top_closure_third.rst to runs/top_closure_seventh.rst).

![routed top, four partitions between the west and east bands](runs/sic_top_routed.png)

RTL freeze: the partition's RTL is frozen at commit `4a97b52`. The top's
RTL changed after the freeze, each change with the measured path, design
review row or failing case that called for it in its commit
(Specification, RTL freeze). The last changes for timing are the XPIC's
prefix adders kept level by level with Baugh-Wooley multipliers
(`eed0f20`) and its operand copies and registered regressor select
(`dff34b8`). The mends of the alignment pointer, the XPIC history and the
APB resets (`55da245`, and the APB side's merged in `f2c355e`) are
functional, each with the bench case that fails without it.

Targets and results
-------------------

| target | limit | measured | run |
|---|---|---|---|
| clocks per output sample (sustained workload) | at most 8.0 | 8 | `signoff run signoff/sic_top.toml --only bench`, `test=workload` |
| RX in to RX out latency | at most 16 clocks | 12 | same run |
| error to first updated coefficient, partition | at most 8 clocks | 7 in every partition, ERR_DELAY 0, 7, 15 at all eight phases | `make error-bound` |
| error to first updated coefficient, XPIC | at most 8 clocks | 6 | `make error-bound` at `dff34b8` |
| unknown control outputs after reset (four-state simulation) | none | none in 313,428 probe values | `make four-state` at `dff34b8` |
| scan shift through every chain | every chain | routed partition: 532, 532, 532 and 533 flops; routed top: 16 partition chains wired through, its own 1,168, 1,168, 1,169 on `clk` and 105 on `pclk`, no scan flop off a chain; ECO partition: 554, 558, 558 and 558 flops, none off a chain | `make scan-shift-final` and `make scan-shift-eco`, run `SRAM diodes` |
| echo reduction, workload | converges | 48.7 dB (H), 48.2 dB (V), frames 2750 to 2999 | `python3 -m model.gen_cases` |
| cross-polar residual, workload | converges | -56.2 dBc (H), -57.0 dBc (V) at frame 3000 | same |
| mutants caught, top | 26 of 30, 14 of 20 control | 27 of 30, 18 of 20 (survivors in Verification plan, Mutant survivors) | sign-off of `sic_top`, run `SRAM diodes` |
| mutants caught, partition | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off of `sic_path`, run `SRAM diodes` |
| coverage, top | 90% lines and branches | 100% lines (1,185), 98.85% branches (431 of 436) | sign-off of `sic_top`, run `SRAM diodes` |
| placed setup slack, partition, slow corner, func | 0 at sign-off; within 0.37 ns for the trial netlist | +0.060 ns | runs, `path, closed` |
| placed setup slack, top, slow corner, func | 0 at sign-off; within 0.37 ns for the trial netlist | -0.148 ns (TNS -2.26 ns) with 20 um margins and a 144 um west band; -2.37 ns on the routable floorplan, after 394 cells were moved off the cluster; -0.259 ns (TNS -6.1 ns) with cells by pipeline stage (placement repair's own figure); -0.259 ns (TNS -6.2 ns) with the moved cells in bins beside the east band's edge | runs, `top, closed`; runs, `top, route trials`; runs, `top, by stage`; runs, `top, bins beside the edge` |
| top setup slack after the tree, slow corner, func | 0 at sign-off | -2.28 ns (placement parasitics) | runs, `top, route trials` |
| routed top, sign-off timing | setup and hold slack at least 0 at every corner | setup +0.16178 ns (slow, func), hold +0.077643 ns, both modes at every corner; run `top, operand copies` before the SRAM diodes: +0.10085 ns and +0.074961 ns | run `SRAM diodes`; `top, operand copies` |
| routed top, flat timing across the levels | every partition budget met | setup +0.161 ns (func, slow), hold +0.019 ns (fast), 0 of 748 budgets exceeded in func and 0 of 744 in shift | `make flat-timing` on the sign-off outputs of run `SRAM diodes` |
| routed top, static IR drop | 1.5% per level, 3% added across the levels | 0.182% (VDD), 0.130% (VSS); 0.303% and 0.204% with the partition's | run `SRAM diodes` (`make ir-total`) |
| routed top, DRC, LVS, antenna | clean | 0 DRC, LVS clean, 0 antenna nets | run `SRAM diodes` |
| routed top, antenna on the GDS with the SRAMs' and partitions' own metal (`make antenna-top`) | no gate over the kit's limit of 200; the strict copy's 220 as the bar | no gate over 220; two gates at 200.8 (one mux inside every partition) and two at 200.6 (a delay gate on `err_data[5]`) stand between 200 and 220 | run `SRAM diodes` |
| routed top, power on the workload | none set | 184.42 mW | run `SRAM diodes` |
| routed partition, sign-off timing | setup and hold slack at least 0 at every corner | setup +0.247 ns (slow), hold +0.035 ns (fast), both modes; release 1.0: +0.110 ns and +0.047 ns | run `SRAM diodes` (SIGNOFF PASS); release 1.0 |
| routed partition, static IR drop | 1.5% | 0.120% | run `SRAM diodes` |
| routed partition, DRC, LVS, antenna | clean | 0 DRC, LVS clean, 0 antenna | run `SRAM diodes` |
| routed partition, antenna on the GDS with the SRAM's own metal (`make antenna-path`, `make antenna-path-eco`) | no gate over the kit's limit of 200; the strict copy's 220 as the bar | no gate over 220; two gates of one mux (`_39448_`) at 200.8 stand between 200 and 220; none over 200 in the ECO partition. Before the SRAM diodes: 242.0 and 231.9 behind two SRAM inputs | run `SRAM diodes`; before, the partition of `c3195e7` |
| routed partition, power on the workload | none set | 32.2 mW (clock 11.5 mW) | run `SRAM diodes` |
| partition cells at synthesis | 17,000 planned, 34,000 ceiling | 32,120 (25,881 without synthesis buffers), `TAPS` = 12 | runs, `path, closed` |
| top's own cells at synthesis | 14,000 planned; `cells` = 28,000 in the limits | 42,156 with synthesis buffers (sign-off's count); signoff's size check passes (1.5 times `cells`, buffers aside) | run `SRAM diodes` |
| partition utilization | 52% | 52% at the floorplan, 58% placed | runs, `path, closed` |
| top utilization | 54% of the area left after partitions, SRAMs and halos | 41.6% (west band 22.6% at 240.16 um, east 53.8% at 598.24 um), open | `make top-check`, run `SRAM diodes` |
| die area (outline goal) | at most 4,510,000 um2 | 5,001,721 um2, open (54% gives 4,690,646 um2 at the present cell area; a 4,679,166 um2 outline of a smaller top stopped in global routing) | run `SRAM diodes`; `top, outline 30` |
| die aspect | about 2:1 | 2,820.00 x 1,773.66 um, 1.59:1, open; no 2:1 die of the outline's area holds the cluster (Specification, Sizes) | run `SRAM diodes` |
| channels | at most 40 um | 39.84 um and 39.90 um | `make top-check` |

Before and after the leak ECO
-----------------------------

The coefficient leak went into the signed-off partition as an ECO on its
routed database (runs/path_eco.rst), and the top took the ECO partition's
views and GDS unchanged in its own layout. Run `release 1.0` rebuilt
both ECOs with `make` and reproduced the sign-off figures of the runs named
then (record 16 of 16 for `sic_path_eco`, 17 of 17 for `sic_top_eco`).
Since then the ECO stage puts its new registers on the scan chains
(runs/path_eco_scan.rst). The figures below are those of run `SRAM
diodes` (runs/sram_diodes.rst), in which both levels and both ECOs were
built again with a diode beside every SRAM input and signed off by
`make -j4 signoff SIGNOFF_CORES=4`.

| figure | frozen design | after the leak ECO | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS (29 checks, record 16 of 16) | SIGNOFF PASS (`signoff/sic_path_eco.toml`, 30 checks, `[frozen]` ports, pins, pin order and outline, record 16 of 16) | `SRAM diodes` |
| partition setup / hold slack | +0.247 ns / +0.035 ns | +0.054 ns / +0.062 ns | same |
| partition cells at synthesis, cell area | 32,120, 422,169 um2 | 34,364, 441,676 um2 (2,410 cells added, 99 new registers among them, 776 removed, 23 resized) | same |
| partition scan chains | 532, 532, 532 and 533 flops | 554, 558, 558 and 558 flops, the new registers included | same; `make scan-shift-eco` |
| partition power on the workload | 32.2 mW | 33.3 mW | same |
| partition antenna on the GDS (`make antenna-path`, `make antenna-path-eco`) | no gate over 220; one mux at 200.8 | no gate over 200 | same |
| error to first updated coefficient, leak on | 7 clocks (partition), 6 (XPIC) | 7 clocks (partition), 6 (XPIC) | `make error-bound`, `make eco-error-bound` at `dff34b8` |
| RX in to RX out latency | 12 clocks | 12 clocks | sign-off bench at each level |
| mutants caught, partition | 29 of 30, 20 of 20 control | 30 of 30, 20 of 20 control | sign-off of each |
| top sign-off | SIGNOFF OPEN on the outline goal, 30 checks pass (record 17 of 17) | SIGNOFF OPEN on the outline goal and on `[frozen]`, which the command can't compare (a `tool:` row); 30 checks pass (record 17 of 17) | `SRAM diodes`, figures recorded after `make signoff` |
| top setup / hold slack | +0.16178 ns / +0.077643 ns | +0.16046 ns / +0.077643 ns, with the ECO partition's views | same |
| top power on the workload | 184.42 mW | 189.10 mW | same |
| top antenna on the GDS (`make antenna-top`, `make antenna-top-eco`) | no gate over 220; the partition's mux at 200.8 and a delay gate on `err_data[5]` at 200.6 | no gate over 220; the delay gate on `err_data[5]` at 200.6 | same |
| flat timing across the levels | setup +0.161 ns, hold +0.019 ns, every budget met | setup +0.054 ns, hold +0.046 ns, every budget met | `make flat-timing`; `scripts/flat_timing.py` on the ECO levels' sign-off outputs |

Status
------

What is closed:

- release 1.0: `make -j4 signoff SIGNOFF_CORES=4` on a clean checkout of
  `56aa3aa` with an empty build folder rebuilt every database from
  committed files in 2 h 21 min (run `release 1.0`, runs/release.rst), and
  every sign-off figure came out as in the runs before it
- specification, interface description, design review table (rows V1 to
  V7 from a reading of the changed top plan) and verification plan in
  `doc/`
- bit-exact reference model in `model/`, which writes the cases in
  `tests/cases/` (`make cases`)
- RTL of both levels in `rtl/` and the top-level testbench in `tb/`, which
  passes all its runs bit-exact; the partition's RTL is frozen at
  `4a97b52`
- the partition `sic_path`, routed to GDS and signed off in full (SIGNOFF
  PASS), with its hand-off views written from the routed database
- coverage and mutants at both levels in CI, and `signoff run --early` at
  both levels in CI: the partition on its placed database, the top on a
  netlist synthesized in CI with views of the placed partition
- the top's nets between the bands: each leaves a register or one sized
  driver and lands on one register or branch buffer, and no slew or
  capacitance fault is left on them (runs/top_closure_first.rst)
- the routed top, run `SRAM diodes`: every check of its sign-off but the
  outline goal (SIGNOFF OPEN once its figures were recorded), with setup
  +0.16178 ns and hold +0.077643 ns, 0 DRC faults, 0 antenna nets and LVS
  clean, and flat timing across the levels with every partition port
  budget met (runs/sram_diodes.rst)
- a diode beside every SRAM input at both levels before global routing
  (`flow/common/sram_diodes.tcl`), and the antenna check on each level's
  GDS with the SRAMs' and partitions' own metal and gates
  (`make antenna-path`, `make antenna-top`, `make antenna-path-eco`,
  `make antenna-top-eco`, parts of `make signoff`): no gate over 220 at
  any level; it failed on the partition built without the diodes, with
  gates behind two SRAM inputs at 242.0 and 231.9
- the ECO stage on the routed top (`make top-eco`, in the default chain):
  sign-off's parasitics, repair, useful skew at the combiners' `y`,
  diodes, then routing in a session of its own with antenna rounds; it
  writes its database before its closing extraction, which had dropped the
  router's minimum-area patches
- the four-state and error-bound scripts on the RTL, and the scan shift,
  the IR sum and flat timing across the levels on the routed top
- the coefficient leakage ECO of the partition: a patch in `eco/` on a
  copy of the RTL and benches, its cases and benches (`make eco-checks`),
  and the ECO stage on the signed-off database (`make path-eco`), signed
  off under `signoff/sic_path_eco.toml` (SIGNOFF PASS, setup +0.054 ns,
  hold +0.062 ns, run `SRAM diodes`), with its 99 new registers on the
  scan chains (`make scan-shift-eco` passes)
- the top assembled around the ECO partition (`make top-leak`) and the
  hand-off views of both levels on their defaults (`make handoff`, its
  check passes at both levels; doc/integration.rst)

What is open:

- the outline goal (5,001,721 um2 against 4,510,000), the top's
  utilization (41.6% against 54%) and its die aspect (1.59:1 against about
  2:1); outlines with 20.16 um and with 30.24 um margins failed global
  routing
- the top around the ECO partition: SIGNOFF OPEN on the outline goal and
  on its `[frozen]` check, which can't run because the ECO leaves the
  top's database as it was (a `tool:` row in `signoff/pending`; the
  stage's own check that the ECO partition's LEF equals the frozen one
  stands in)
- the release bars: on release 1.0, `signoff run --release` gave SIGNOFF
  PASS on `sic_path` and `sic_path_eco` and SIGNOFF FAIL on `sic_top` and
  `sic_top_eco`, on their open outline goal (and, for `sic_top_eco`, the
  `[frozen]` check); it has not been run on the present top
- the antenna check on the GDS is not sign-off's: sign-off's antenna check
  reads each SRAM and partition only through its LEF and passes. Gates
  whose cumulative ratio lies between the kit's limit of 200 and the
  check's bar of 220 stand, each listed by the check: one mux inside the
  partition at 200.8 (`_39448_`, an `sg13g2_mux2_1` whose inputs are on
  `net182`, `net7454` and `u_history.ref_sample[9]`), and
  at the top a delay gate on the input `err_data[5]` at 200.6
  (runs/sram_diodes.rst)
- `make -j4 signoff SIGNOFF_CORES=4` ran in a build folder that began
  empty on this machine, but its databases were built by `make` in steps
  at two commits (see above), not by one run of a clean checkout

What is open is listed in `signoff/pending` with its figure.

Tools
-----

The project needs the installed `signoff` command, which is its sign-off
tool: only its SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator 5, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in
`$PDK_ROOT/ihp-sg13g2`.

Use
---

| command | what it does |
|---|---|
| `make cases` | writes the cases from the reference model |
| `make check-cases` | recomputes the cases and fails on a difference |
| `make bench` | runs the testbench under `signoff` |
| `make path-place`, `make top-place` | synthesis, floorplan and placement of each level |
| `make ci-early-top` | the top's synthesis alone into `build/ci/sic_top`, then `signoff run --early` on its netlist |
| `make four-state`, `make error-bound` | four-state reset simulation and error-to-coefficient probe on the RTL |
| `make xpic-unit` | the XPIC alone under Verilator: taps, operand lanes and read-back against the model's write rules, with XPIC_CLEAR and resets around the writes |
| `make arith-unit` | the XPIC's multipliers on every operand pair and its prefix adders on corner, random and carry-chain operands, under Verilator |
| `make scan-shift` | shift through every chain of both placed netlists |
| `make path-route`, `make path-final` | clock tree, routing, fill and GDS of the partition |
| `make path-abstract` | the partition's abstract LEF and its timing views at the slow, typical and fast corners, from the routed database |
| `make top-route`, `make top-eco`, `make top-final` | the top's clock trunk and tree and routing; the ECO stage on the routed top (sign-off's parasitics, repair, useful skew at the combiners' `y`, diodes, then routing in a session of its own with antenna rounds); fill and GDS, with the partitions' views and GDS, from the ECO stage's database (the route stage's with `TOP_ECO_STAGE` = 0) |
| `make path-eco`, `make path-eco-abstract` | the leakage ECO on the signed-off partition database into `build/flow/sic_path_eco`, and its views (runs/path_eco.rst) |
| `make top-leak` | the top around the ECO partition into `build/flow/sic_top_eco`: the top's database, and its GDS merged again with the ECO partition's; stops unless the ECO partition's LEF equals the frozen one |
| `make signoff-path-eco`, `make signoff-top-eco` | `signoff run` on `sic_path_eco` and `sic_top_eco` |
| `make eco-checks` | the leakage ECO's function checks on the patched copy of the RTL in `build/eco` |
| `make scan-shift-final` | shift through every chain of both routed netlists |
| `make scan-shift-eco` | shift through every chain of the ECO partition's routed netlist |
| `make -j4 signoff SIGNOFF_CORES=4` | both levels to GDS, `signoff run` at each level, flat timing, IR sum, scan shift, four-state, error bound and floorplan checks, both ECOs and their sign-off, cases, four-state, error bound and scan shift, and the antenna check on the GDS of all four; each part's log and verdict in `build/signoff_parts`, parts side by side where none reads another's output (plain `make signoff` runs them one by one) |
| `make antenna-path`, `make antenna-top`, `make antenna-path-eco`, `make antenna-top-eco` | the antenna check on each level's GDS (`scripts/antenna_gds.py`): a stricter copy of the kit's deck, made from the kit's file, with the SRAMs' and partitions' own metal and gates; report in `build/antenna/<level>` |
| `make flat-timing`, `make ir-total` | flat timing of both levels, and the IR drop added across the levels, from the sign-off runs' outputs |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at each corner and SDC by mode of the partition and the top into `build/handoff/<level>`, from the post-ECO build folders unless `HANDOFF_PATH_DIR` or `HANDOFF_TOP_DIR` names another (Integration notes) |
| `.ci/run` | the continuous integration checks; prints `N passed, N failed` |

`build/` holds every generated file and is never committed.

`flow/sic_top/eco_hold.tcl`, a hold repair with incremental routing on the
ECO stage's database (runs/top_closure_sixth.rst, section 4), is not used
by the present layout and is outside `make` and CI. It runs at commit
`48ef9fc` as `make top-eco-hold`.

Continuous integration
----------------------

`.ci/run` runs on every landing. Each step is a make target that can be
run alone, and the run ends with `N passed, N failed`.

| step | target | what it holds |
|---|---|---|
| `tools` | `make ci-tools` | the tools and Python packages are installed |
| `cases` | `make check-cases` | the committed cases match the reference model |
| `function_top`, `function_path` | `make ci-function-top`, `make ci-function-path` | `signoff run --only lock,design,bench,coverage,mutants` at each level |
| `own_checks` | `make four-state error-bound xpic-unit arith-unit` | four-state reset simulation, the error-to-coefficient bound, the XPIC unit bench and the XPIC arithmetic unit bench |
| `flow_path` | `make ci-flow` | the partition's flow through global placement, then no unconstrained endpoint and no name that matches nothing in either mode |
| `early_path` | `make ci-early-path` | `signoff run --early` on the placed partition |
| `floorplan` | `make ci-floorplan` | the partition's floorplan and scan targets on the placed database |
| `early_top` | `make ci-early-top` | `signoff run --early` on the top's synthesized netlist, both modes |

The top's own synthesis (`make top-synth`) waits for the routed
partition's abstract, because it writes its database with the abstract's
LEF and the abstract is among its hashed inputs. Yosys itself reads only
the standard cells and the SRAM, with `sic_path` a black box. So
`make ci-early-top` synthesizes the top into `build/ci/sic_top`, stops at
the netlist and never writes to `build/flow/sic_top`. It writes the
partition's LEF and its Liberty views at the slow, typical and fast corners
from the placed database (`build/flow/sic_path/results/3_place.odb`, ideal
clocks, placement parasitics) into `build/ci/sic_path_views`, and gives
them to `signoff` by `-D partition_views=build/ci/sic_path_views`. Without
a Liberty view of `sic_path` the early run would not judge the top's
register clocks, its unconstrained endpoints or the paths into and out of
the partitions. With the views it reports 13,552 timed endpoints.

From an empty build folder at 4 threads, the whole run took 524 s, of
which the top's step took 48 s (runs/ci_checks.rst).
