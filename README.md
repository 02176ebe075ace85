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

The design is **not signed off**. The partition `sic_path` is signed off
(`signoff run signoff/sic_path.toml`: SIGNOFF PASS, 29 checks, both modes,
runs/path_signoff_full.rst, and again from an empty build in
runs/top_route_fourth.rst). Both levels are now routed to GDS by the
committed flow from an empty build, and the top has had its first full
sign-off run (runs/top_route_fourth.rst): DRC, LVS, routing, the supply
grid, IR drop, power, clocks, equivalence and gate-level simulation pass,
while setup (-2.313 ns at the slow corner in func), slew and capacitance on
a few long nets, one unbuffered scan input and 42 antenna violations stay
open (see [Status](#status)).

![routed top, four partitions between the west and east bands](runs/sic_top_routed.png)

RTL freeze: the RTL is frozen at commit `4a97b52` (the RTL that both
levels' routed databases are built from). From here on an RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Targets and results
-------------------

| target | limit | measured | run |
|---|---|---|---|
| clocks per output sample (sustained workload) | at most 8.0 | 8 | `signoff run signoff/sic_top.toml --only bench`, `test=workload` |
| RX in to RX out latency | at most 16 clocks | 12 | same run |
| error to first updated coefficient, partition | at most 8 clocks | 7 in every partition, ERR_DELAY 0, 7, 15 at all eight phases | `make error-bound` |
| error to first updated coefficient, XPIC | at most 8 clocks | 5 | `make error-bound` |
| unknown control outputs after reset (four-state simulation) | none | none in 296,430 probe values | `make four-state` |
| scan shift through every chain | every chain | routed partition: 532, 532, 532 and 533 flops; routed top: 16 partition chains wired through, its own 1,062, 1,063, 1,063 on `clk` and 71 on `pclk`, no scan flop off a chain | `make scan-shift-final` |
| echo reduction, workload | converges | 48.7 dB (H), 48.2 dB (V), frames 2750 to 2999 | `python3 -m model.gen_cases` |
| cross-polar residual, workload | converges | -56.2 dBc (H), -57.0 dBc (V) at frame 3000 | same |
| mutants caught, top | 26 of 30, 14 of 20 control | 29 of 30, 17 of 20 (survivors in Verification plan, Mutant survivors) | `signoff run signoff/sic_top.toml --only mutants` |
| mutants caught, partition | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `signoff run signoff/sic_path.toml --only mutants` |
| coverage, top | 90% lines and branches | 99.5% lines, 98.7% branches | `signoff run signoff/sic_top.toml --only coverage` |
| placed setup slack, partition, slow corner, func | 0 at sign-off; within 0.37 ns for the trial netlist | +0.060 ns | runs, `path, closed` |
| placed setup slack, top, slow corner, func | 0 at sign-off; within 0.37 ns for the trial netlist | -0.148 ns (TNS -2.26 ns) with 20 um margins and a 144 um west band; -2.37 ns on the routable floorplan, after 394 cells were moved off the cluster; -0.259 ns (TNS -6.1 ns) with cells by pipeline stage (placement repair's own figure); -0.259 ns (TNS -6.2 ns) with the moved cells in bins beside the east band's edge | runs, `top, closed`; runs, `top, route trials`; runs, `top, by stage`; runs, `top, bins beside the edge` |
| top setup slack after the tree, slow corner, func | 0 at sign-off | -2.28 ns (placement parasitics) | runs, `top, route trials` |
| routed top, sign-off timing | setup and hold slack at least 0 at every corner | setup -2.313 ns (slow, func; 444 endpoints), hold +0.012 ns (fast), shift setup +0.590 ns | runs, `top, routed` |
| routed top, static IR drop | 1.5% per level, 3% added across the levels | 0.236% (VDD), 0.139% (VSS); 0.357% with the partition's | runs, `top, routed`; `make ir-total` |
| routed top, DRC, LVS, antenna | clean | 0 DRC, LVS clean, 42 nets over the antenna rule | runs, `top, routed` |
| routed top, power on the workload | none set | 181.5 mW (clock 20.1 mW, partitions and SRAMs 129.1 mW) | runs, `top, routed` |
| routed partition, sign-off timing | setup and hold slack at least 0 at every corner | setup +0.110 ns (slow), hold +0.047 ns (fast), both modes | runs, `path, rebuilt` (SIGNOFF PASS) |
| routed partition, static IR drop | 1.5% | 0.120% | runs, `path, rebuilt` |
| routed partition, DRC, LVS, antenna | clean | 0 DRC, LVS clean, 0 antenna | runs, `path, rebuilt` |
| routed partition, power on the workload | none set | 32.2 mW (clock 11.5 mW) | runs, `path, rebuilt` |
| partition cells at synthesis | 17,000 planned, 34,000 ceiling | 32,120 (25,881 without synthesis buffers), `TAPS` = 12 | runs, `path, closed` |
| top's own cells at synthesis | 14,000 planned; `cells` = 28,000 in the limits | 36,979 with synthesis buffers; signoff's size check passes (1.5 times `cells`, buffers aside) | runs, `top, closed`; `signoff run signoff/sic_top.toml --only size` |
| partition utilization | 52% | 52% at the floorplan, 58% placed | runs, `path, closed` |
| top utilization | 54% | 44.4% at the floorplan (west band 20.3% at 240 um, east 53.7%), open | `make top-floorplan`, `build/flow/sic_top/floorplan/floorplan.json` |
| die aspect | about 2:1 | 2,722.56 x 1,773.66 um, 1.54:1, open | same |
| channels | at most 40 um | 39.84 um and 39.90 um | `make top-check` |

Status
------

What is closed:

- specification, interface description, design review table and
  verification plan in `doc/`
- bit-exact reference model in `model/`, which writes the cases in
  `tests/cases/` (`make cases`)
- RTL of both levels in `rtl/`, frozen at `4a97b52`, and the top-level
  testbench in `tb/`, which passes all eight runs bit-exact at both levels
- the partition `sic_path`, routed to GDS (`make path-final`) and signed
  off in full (SIGNOFF PASS), with its hand-off views written from the
  routed database (`make path-abstract`; Interface description, Partition
  hand-off views) and its port budgets in the specification and in
  `signoff/sic_path.toml`
- coverage and mutants at both levels in CI, and `signoff run --early` at
  both levels: the partition on its placed database, the top on its
  synthesized netlist
- both levels routed to GDS by the committed flow from an empty build,
  and the top's first full sign-off run (runs/top_route_fourth.rst)
- the four-state and error-bound scripts run on the RTL; the scan shift,
  the IR sum across the levels (0.357% on VDD against 3%) and flat timing
  run on both routed levels (`make scan-shift-final ir-total flat-timing`)

What is open:

- the top's setup timing: -2.313 ns at the slow corner in func (444
  endpoints), on cells that drive far more routed wire than global
  routing's estimate gave them, and on the XPIC's multiply-accumulate
  paths; hold passes at the top (+0.012 ns), but flat timing finds one
  hold miss of 5 ps at the fast corner, on `scan_in[17]`, the scan input
  without a port buffer (runs/top_route_fourth.rst, sections 4 and 5)
- 16 pins over the slew limit and 37 over the capacitance limit on a few
  long nets at the top, and 42 nets over the antenna rule, since the top's
  detailed routing runs without the antenna repair after it
- flat timing across both levels fails on setup and on 32 to 48 of the
  partitions' port budgets in each mode and corner (the partitions'
  `scan_in` inputs and `u_path_vh`'s `est_data` outputs the most)
- an ECO on the routed top, which sized cells on the extracted parasitics
  and routed the top again, ran once outside the flow and ended worse
  (-2.160 ns, total -308.2 ns, 7 router violations): the buffers that it
  put on the nets crossing the channel were moved to the bands' edges, which
  have the only rows (runs/top_route_fourth.rst, section 6); the flow has
  no ECO stage yet
- the top's utilization is 44.4% against 54%, and its die aspect 1.54:1
  against about 2:1, because the west band and the margins are sized for
  the nets between the bands (Specification, Floorplan and Sizes)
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
| `make scan-shift` | shift through every chain of both placed netlists |
| `make path-route`, `make path-final` | clock tree, routing, fill and GDS of the partition |
| `make path-abstract` | the partition's abstract LEF and its timing views at the slow, typical and fast corners, from the routed database |
| `make top-route`, `make top-final` | the top's clock trunk and tree, routing, fill and GDS, with the partitions' views and GDS |
| `make scan-shift-final` | shift through every chain of both routed netlists |
| `make signoff` | both levels to GDS, `signoff run` at each level, flat timing, IR sum, scan shift, four-state, error bound and floorplan checks |
| `make flat-timing`, `make ir-total` | flat timing of both levels, and the IR drop added across the levels, from the sign-off runs' outputs |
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
| `own_checks` | `make four-state error-bound` | four-state reset simulation and the error-to-coefficient bound |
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
