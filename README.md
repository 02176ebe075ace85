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

**Release 1.0 is commit `56aa3aa`.** Every figure below comes from one
`make -j4 signoff SIGNOFF_CORES=4` on a clean checkout of that commit with
an empty build folder (run `release 1.0`, runs/release.rst), unless its row
names another run. The design is **not signed off** as a whole:

- `sic_path`: SIGNOFF PASS (29 checks), also with `--release`.
- `sic_top`: SIGNOFF OPEN, 30 checks passed; only the outline goal is open
  (`signoff/pending`). Setup is +0.023 ns and hold +0.001 ns at every corner
  in both modes. DRC, LVS, antenna, routing, electrical limits, grid, IR
  drop, power, clocks, equivalence and gate-level simulation all pass.
  `--release`: SIGNOFF FAIL on the outline goal alone, since a release bar admits no open item.
- Leak ECO, partition (`sic_path_eco`): SIGNOFF PASS (30 checks), also with
  `--release`.
- Leak ECO, top (`sic_top_eco`): SIGNOFF OPEN on the outline goal and on a
  `[frozen]` check that the command can't run (a `tool:` row).
  `--release`: SIGNOFF FAIL on the outline goal and the `[frozen]` check.

**Since release 1.0.** The partition's scan port budgets now allow 2.0 ns
for the top's wiring (Specification, Port budgets). The partition's layout
is unchanged (its DEF rebuilt from the changed constraints is byte for byte
that of release 1.0), its sign-off timing passes with the same slack at
both partition levels, and on release 1.0's databases every scan budget is
met (run `flat, scan budgets`). The leak ECO's 99 new registers are now
scan flops on the partition's chains, and the ECO partition passes sign-off
with setup +0.020 ns and hold +0.073 ns (run `path, leak ECO scan`,
runs/path_eco_scan.rst). No `make signoff` of the present commit has
been run, so the figures of release 1.0 stand for the release.

A top whose core reset keeps one synchronizer copy per band, with a
0.1 ns setup margin in its ECO stage, met setup (+0.018377 ns) and hold
(+0.040669 ns) at sign-off, and flat timing of it passed with every
budget met, but it failed the crossing check, because the
synchronizer's first stage fed both copies (run `top, reset wrapper 3`,
runs/top_closure_third.rst, sections 9 and 10). It is not on main.
The form with two synchronizer stages and then one register per band,
cleared by the synchronized reset, passed the crossing check in a full
`make signoff` of its commit (`d273d51`), but that top missed setup
(-0.33314 ns) and hold (-0.1121 ns) at sign-off on `u_combiner_h`'s
station-to-`y` paths, whose useful skew ran out after the ECO stage's
rerouting (run `top, reset third stage`, section 11). Flat timing of
that top met every partition port budget, `rst_n` included. It is not on
main either. With each combiner's second-stage registers fixed before
global placement, so that the subtraction and saturation lie in one block
at the east band's edge, that top's combiners kept +2.850 and +2.573 ns
of setup into `y` on the routed database without useful skew, and hold
was met (+0.089301 ns), but sign-off's setup failed at -0.44999 ns on
the XPIC's coefficient update, which the ECO stage did not repair, since
its estimate after repair came from wire-load models (run `top, anchored
second stage`, runs/top_closure_fourth.rst). Only sign-off's `slack`
check was run on that database, and neither that top nor the ECO stage's
parasitics source (commit `6876ac0`) is on main: with that source the
ECO stage's repair strung about 40 rebuffer cells on one XPIC net and the
rerouted top read -3.735 ns.

With the XPIC's new coefficient value registered before the write (the
first updated XPIC coefficient then comes at 6 clocks of the 8-clock
bound), no coefficient-update endpoint missed on that top, but sign-off's
setup failed at -0.73269 ns (28 endpoints) on the XPIC's H and V sums
from `u_xpic/total_h_i[0]`, hold was met (+0.09215 ns), and the ECO
stage's estimate again read +0.097 ns before its rerouting (run `top,
staged write`, runs/top_closure_fifth.rst). Only sign-off's `slack`
check was run on it, and it is not on main.

With the XPIC's prefix adders built from one module per level, so that
synthesis keeps their structure, and its multipliers as Baugh-Wooley
carry-save arrays into the same adder, that top met setup at sign-off
(+0.11664 ns, slow, func) and every check but one passed, DRC, LVS,
equivalence and gate-level simulation among them. Hold missed by
0.016672 ns on one configuration crossing into the east station, which
the ECO stage's rerouting moved after its repair (run `top, kept prefix
levels`, runs/top_closure_sixth.rst). Flat timing of it met every
partition port budget in both modes, `rst_n` included, and missed only
that hold endpoint (-0.019 ns). A hold repair with incremental routing on
the rerouted database stalled in detailed routing (411,459 violations
after its first iteration), so the ECO stage's own hold repair is to get
the margin instead. That top is not on main either.

The project's own checks: flat timing across the levels still fails (a
reset path into a partition's clock gate at -0.156 ns, and that
partition's `rst_n` budget), as do the outline, utilization and aspect targets (see
[Status](#status)). The IR sum, scan shift, four-state, error-bound and
leak-case checks pass.

![routed top, four partitions between the west and east bands](runs/sic_top_routed.png)

RTL freeze: the partition's RTL is frozen at commit `4a97b52`. The top's
RTL changed after the freeze for timing closure, each change with the
measured path or design review row that called for it in its commit
(Specification, RTL freeze). The last change (the XPIC's adders as
carry-save trees into a prefix adder, `cc86b37`) is in every run since
`top, prefix adders`; a prefix adder for the combiners' differences was
tried and not kept.

Targets and results
-------------------

| target | limit | measured | run |
|---|---|---|---|
| clocks per output sample (sustained workload) | at most 8.0 | 8 | `signoff run signoff/sic_top.toml --only bench`, `test=workload` |
| RX in to RX out latency | at most 16 clocks | 12 | same run |
| error to first updated coefficient, partition | at most 8 clocks | 7 in every partition, ERR_DELAY 0, 7, 15 at all eight phases | `make error-bound` |
| error to first updated coefficient, XPIC | at most 8 clocks | 5 | `make error-bound` |
| unknown control outputs after reset (four-state simulation) | none | none in 297,861 probe values | `make four-state`, release 1.0 |
| scan shift through every chain | every chain | routed partition: 532, 532, 532 and 533 flops; routed top: 16 partition chains wired through, its own 1,115, 1,115, 1,115 on `clk` and 71 on `pclk`, no scan flop off a chain; ECO partition: 554, 558, 558 and 558 flops, none off a chain | `make scan-shift-final`, release 1.0; `make scan-shift-eco`, run `path, leak ECO scan` |
| echo reduction, workload | converges | 48.7 dB (H), 48.2 dB (V), frames 2750 to 2999 | `python3 -m model.gen_cases` |
| cross-polar residual, workload | converges | -56.2 dBc (H), -57.0 dBc (V) at frame 3000 | same |
| mutants caught, top | 26 of 30, 14 of 20 control | 28 of 30, 17 of 20 (survivors in Verification plan, Mutant survivors) | sign-off of `sic_top`, release 1.0 |
| mutants caught, partition | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | sign-off of `sic_path`, release 1.0 |
| coverage, top | 90% lines and branches | 99.55% lines, 98.53% branches | sign-off of `sic_top`, release 1.0 |
| placed setup slack, partition, slow corner, func | 0 at sign-off; within 0.37 ns for the trial netlist | +0.060 ns | runs, `path, closed` |
| placed setup slack, top, slow corner, func | 0 at sign-off; within 0.37 ns for the trial netlist | -0.148 ns (TNS -2.26 ns) with 20 um margins and a 144 um west band; -2.37 ns on the routable floorplan, after 394 cells were moved off the cluster; -0.259 ns (TNS -6.1 ns) with cells by pipeline stage (placement repair's own figure); -0.259 ns (TNS -6.2 ns) with the moved cells in bins beside the east band's edge | runs, `top, closed`; runs, `top, route trials`; runs, `top, by stage`; runs, `top, bins beside the edge` |
| top setup slack after the tree, slow corner, func | 0 at sign-off | -2.28 ns (placement parasitics) | runs, `top, route trials` |
| routed top, sign-off timing | setup and hold slack at least 0 at every corner | setup +0.023 ns (slow, func), hold +0.001 ns (fast, func), both modes at every corner; before: -0.466 ns and -0.005 ns on the route stage's database | release 1.0 (the same figures as run `top, y skew`); before, `top, prefix adders` |
| routed top, flat timing across the levels | every partition budget met | setup -0.156 ns (func, slow, a reset path into `u_path_hh`), hold +0.001 ns; 1 of 748 budgets exceeded (`u_path_hh/rst_n`, 3.924 ns against 3.72); with the ECO partition setup +0.023 ns, hold +0.001 ns, the same budget exceeded | `scripts/flat_timing.py` on the databases of release 1.0 with the scan budgets of run `flat, scan budgets` |
| routed top, static IR drop | 1.5% per level, 3% added across the levels | 0.188% (VDD); 0.308% with the partition's | release 1.0 (`make ir-total`) |
| routed top, DRC, LVS, antenna | clean | 0 DRC, LVS clean, 0 antenna nets; before: 32 antenna nets on the route stage's database | release 1.0 |
| routed top, power on the workload | none set | 181.6 mW | release 1.0 |
| routed partition, sign-off timing | setup and hold slack at least 0 at every corner | setup +0.110 ns (slow), hold +0.047 ns (fast), both modes | release 1.0 (SIGNOFF PASS) |
| routed partition, static IR drop | 1.5% | 0.120% | release 1.0 |
| routed partition, DRC, LVS, antenna | clean | 0 DRC, LVS clean, 0 antenna | release 1.0 |
| routed partition, power on the workload | none set | 32.3 mW (clock 11.5 mW) | release 1.0 |
| partition cells at synthesis | 17,000 planned, 34,000 ceiling | 32,120 (25,881 without synthesis buffers), `TAPS` = 12 | runs, `path, closed` |
| top's own cells at synthesis | 14,000 planned; `cells` = 28,000 in the limits | 36,750 with synthesis buffers at `cc86b37` (36,979 at the freeze); signoff's size check passes (1.5 times `cells`, buffers aside) | runs, `top, prefix adders`; `signoff run signoff/sic_top.toml --only size` |
| partition utilization | 52% | 52% at the floorplan, 58% placed | runs, `path, closed` |
| top utilization | 54% of the area left after partitions, SRAMs and halos | 39.8% (west band 21.3% at 240.16 um, east 54.0%), open | floorplan check on run `top, prefix adders` |
| die area (outline goal) | at most 4,510,000 um2 | 4,840,815 um2, open (54% gives 4,527,959 um2 at the present cell area; a 4,679,166 um2 outline stopped in global routing) | runs, `top, prefix adders`; `top, outline 30` |
| die aspect | about 2:1 | 2,729.28 x 1,773.66 um, 1.54:1, open; no 2:1 die of the outline's area holds the cluster (Specification, Sizes) | runs, `top, prefix adders` |
| channels | at most 40 um | 39.84 um and 39.90 um | `make top-check` |

Before and after the leak ECO
-----------------------------

The coefficient leak went into the signed-off partition as an ECO on its
routed database (runs/path_eco.rst), and the top took the ECO partition's
views and GDS unchanged in its own layout. Run `release 1.0` rebuilt
both ECOs with `make` and reproduced the sign-off figures of the runs named
then (record 16 of 16 for `sic_path_eco`, 17 of 17 for `sic_top_eco`).
Since then the ECO stage puts its new registers on the scan chains
(runs/path_eco_scan.rst), and the partition's figures below are those of
that run. The top's figures are still those with release 1.0's ECO
partition.

| figure | frozen design | after the leak ECO | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS (`signoff/sic_path_eco.toml`, 30 checks, `[frozen]` ports, pins, pin order and outline) | `path, rebuilt`; `path, leak ECO scan` (commit `82711ef`) |
| partition setup / hold slack | +0.110 ns / +0.047 ns | +0.020 ns / +0.073 ns | same |
| partition cells at synthesis, cell area | 32,120, 421,280 um2 | 34,364, 440,778 um2 (2,100 cells copied, 776 removed, 99 new registers) | same |
| partition scan chains | 532, 532, 532 and 533 flops | 554, 558, 558 and 558 flops, the new registers included | same; `make scan-shift-eco` |
| partition power on the workload | 32.2 mW | 33.5 mW | same |
| error to first updated coefficient, leak on | 7 clocks (partition), 5 (XPIC) | 7 clocks (partition), 5 (XPIC) | `make eco-error-bound` |
| RX in to RX out latency | 12 clocks | 12 clocks | sign-off bench at each level |
| mutants caught, partition | 29 of 30, 20 of 20 control | 30 of 30, 20 of 20 control | sign-off of each |
| top sign-off | SIGNOFF OPEN on the outline goal | SIGNOFF OPEN on the outline goal and on `[frozen]`, which the command can't compare (a `tool:` row); 30 checks pass | `top, y skew`; `signoff run signoff/sic_top_eco.toml` |
| top setup / hold slack | +0.023 ns / +0.001 ns | +0.023 ns / +0.001 ns, with the ECO partition's views | same |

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
- the routed top, run `top, y skew`: every check of its sign-off but the
  outline goal (SIGNOFF OPEN), with setup +0.023 ns and hold +0.001 ns, 0
  DRC faults, 0 antenna nets and LVS clean (runs/top_closure_third.rst)
- the ECO stage on the routed top (`make top-eco`, in the default chain):
  sign-off's parasitics, repair, useful skew at the combiners' `y`,
  diodes, then routing in a session of its own with antenna rounds; it
  writes its database before its closing extraction, which had dropped the
  router's minimum-area patches
- the four-state and error-bound scripts on the RTL, and the scan shift and
  the IR sum across the levels on the routed top
- the coefficient leakage ECO of the partition: a patch in `eco/` on a
  copy of the RTL and benches, its cases and benches (`make eco-checks`),
  and the ECO stage on the signed-off database (`make path-eco`), signed
  off under `signoff/sic_path_eco.toml` (SIGNOFF PASS, setup +0.020 ns,
  hold +0.073 ns), with its 99 new registers on the scan chains
  (`make scan-shift-eco` passes)
- the top assembled around the ECO partition (`make top-leak`) and the
  hand-off views of both levels on their defaults (`make handoff`, its
  check passes at both levels; doc/integration.rst)

What is open:

- flat timing across both levels: setup -0.156 ns on a reset path from
  the east band into the frozen `u_path_hh`'s clock gates, and its `rst_n`
  budget (3.924 ns against 3.72); synthesis merged the core reset
  synchronizer's west copy into its east one. With the ECO partition the
  setup is met (+0.023 ns) and the `rst_n` budget is not. With a copy
  per band, run `top, reset wrapper` met this path and the budget, but
  that top fails the crossing check (runs/top_closure_third.rst, sections
  7 and 10). With two stages and one register per band behind them, the
  crossing check passes, but that top missed setup and hold in
  `u_combiner_h` (run `top, reset third stage`, section 11), and with the
  combiners' second stage placed as one block it misses setup by 0.45 ns
  in the XPIC's coefficient update (run `top, anchored second stage`). The scan port budgets are met since the partition's allow
  2.0 ns for the top's wiring (run `flat, scan budgets`, section 8).
- the outline goal (4,840,815 um2 against 4,510,000), the top's
  utilization (39.8% against 54%) and its die aspect (1.54:1 against about
  2:1); outlines with 20.16 um and with 30.24 um margins failed global
  routing
- the top around the ECO partition: SIGNOFF OPEN on the outline goal and
  on its `[frozen]` check, which can't run because the ECO leaves the
  top's database as it was (a `tool:` row in `signoff/pending`; the
  stage's own check that the ECO partition's LEF equals the frozen one
  stands in)
- the top around the ECO partition with scan (`make top-leak`, the
  sign-off of `sic_top_eco` and flat timing) has not been run; the ECO
  partition's LEF still equals the frozen one
- the release bars: `signoff run --release` gives SIGNOFF PASS on
  `sic_path` and `sic_path_eco` and SIGNOFF FAIL on `sic_top` and
  `sic_top_eco`, on their open outline goal (and, for `sic_top_eco`, the
  `[frozen]` check); 30 checks pass at each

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
| `make -j4 signoff SIGNOFF_CORES=4` | both levels to GDS, `signoff run` at each level, flat timing, IR sum, scan shift, four-state, error bound and floorplan checks, both ECOs and their sign-off, cases, four-state, error bound and scan shift; each part's log and verdict in `build/signoff_parts`, parts side by side where none reads another's output (plain `make signoff` runs them one by one) |
| `make flat-timing`, `make ir-total` | flat timing of both levels, and the IR drop added across the levels, from the sign-off runs' outputs |
| `make handoff` | GDS, LEF, netlist, Liberty and SPEF at each corner and SDC by mode of the partition and the top into `build/handoff/<level>`, from the post-ECO build folders unless `HANDOFF_PATH_DIR` or `HANDOFF_TOP_DIR` names another (Integration notes) |
| `.ci/run` | the continuous integration checks; prints `N passed, N failed` |

`build/` holds every generated file and is never committed.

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
