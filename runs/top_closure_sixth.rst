Top closure, sixth pass: the XPIC's arithmetic as kept prefix levels
====================================================================

Run ``top, staged write`` (``runs/top_closure_fifth.rst``) failed sign-off
setup by 0.73269 ns in the XPIC's filter sums, from
``u_xpic/total_h_i[0]`` through a 45-cell carry chain, and by 0.281 ns in
the multiply ``u_xpic/coef_v_q[2]`` to ``low_v_qi``. The RTL wrote the sums'
final adder as a Kogge-Stone prefix network, but synthesis maps each kept
module of the top as a whole with ABC's area script, and that script
rebuilt the network as a ripple chain. The multipliers were Yosys's own,
with ripple final adders.

1. The change
-------------

Commit ``eed0f20`` (on the staged write without forwards, ``ffea6e1``, and
its unit bench) moves the XPIC's arithmetic to ``rtl/sic_arith.sv``:

- ``sic_prefix_adder`` is a Kogge-Stone adder whose levels, all but the
  last, are instances of ``sic_prefix_level``. Synthesis keeps every module
  of the top and maps it alone, so no carry can run through more than one
  level's cell. The levels alternate in polarity (AOI and NAND from true
  terms, OAI and NOR from inverted ones), one inverting cell a bit. A first
  form with true polarity in every level mapped each AO21 as two NANDs and
  an inverter, at twice the area.
- ``sic_multiplier`` is a Baugh-Wooley array (rows of 12 bits, the sign
  weights as inverted bits and one constant) reduced in carry-save steps to
  two words that ``sic_prefix_adder`` adds. A form with sign-extended rows
  was 11% larger.
- The filter sums, the 16 filter multipliers, the 4 update multipliers, the
  rounding shift and the staged write's four sums use them. Every output is
  unchanged: the top bench passes 12 of 12, ``make xpic-unit`` passes with
  the same counts as before, and ``make arith-unit`` checks the multipliers
  on every operand pair and the adders on 2,000,016 pairs.

Timing of the synthesized ``sic_xpic`` alone in OpenSTA, slow corner, ideal
clock, no wire (synthesis buffers included):

.. list-table::
   :header-rows: 1

   * - worst path to
     - ``ffea6e1``
     - ``eed0f20``
   * - ``total_h_i`` (filter sums)
     - 5.53 ns
     - 3.52 ns
   * - ``low_v_qi`` (filter multiply)
     - 4.98 ns
     - 3.35 ns
   * - ``update_iq`` (update multiply)
     - 5.49 ns
     - 3.68 ns
   * - ``staged_i`` and ``staged_q`` (staged write)
     - 5.74 ns
     - 3.34 ns

The top's cells grew from 684,273 um2 to 722,256 um2 at synthesis, and
from 473,615 um2 to 547,791 um2 with scan flops and without synthesis
buffers at the floorplan, all of it in the XPIC (382,419 to 456,596 um2).
The floorplan widens the east band from 510.88 um to 588.16 um at the same
utilization (53.8%), so the die grows from 2,732.64 x 1,773.66 um to
2,809.92 x 1,773.66 um (4,983,843 um2).

2. Run ``top, kept prefix levels`` (``eed0f20``)
------------------------------------------------

Placement to GDS (``make top-final``) at 8 threads, on the partition of run
``top, reset third stage``.

.. list-table::
   :header-rows: 1

   * - stage
     - ``top, staged write``
     - ``top, staged write without forwards``
     - ``top, kept prefix levels``
   * - placement, worst slack (flow)
     - +0.12 ns
     - -0.10 ns
     - +0.33 ns
   * - global route, after repair
     - -0.180 ns, 38 endpoints
     - -0.425 ns, 33 endpoints
     - -0.009 ns, 3 endpoints
   * - global route, stage report
     - -1.002 / -25.1 ns
     - -0.566 / -7.6 ns
     - -0.08 / -0.10 ns

At global route with the slow corner's capacitance scaled by 1.12, as
sign-off scales it, the worst path was the multiply
``u_xpic/held_v[16]`` to ``low_v_iq[18]`` (-0.076 ns). The launching
flip-flop (``sdfrbpq_1``) drives 86 fF at 0.55 ns of slew, and its clock
arrives 0.29 ns after the capturing one's. The sums had +0.588 ns. No
overflow.

Detailed routing ended with 0 violations after its ninth iteration.
The ECO stage::

    [INFO FLW-0990] eco routed, sign-off parasitics: setup 0.135 ns (total 0.0), hold -0.031 ns
    [INFO FLW-0938] u_combiner_h: y clocked through 0 buffers, setup into y 2.873 ns, out of y 2.900 ns
    [INFO FLW-0938] u_combiner_v: y clocked through 0 buffers, setup into y 2.749 ns, out of y 3.381 ns
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO FLW-0990] eco after repair, before placement: setup 0.135 ns (total 0.0), hold 0.100 ns
    [INFO FLW-0995] eco: 85 diodes beside the gates of nets over the antenna rule
    [INFO FLW-0991] eco: 149 cells new, removed, resized or moved; wires removed from 46757 nets
    [INFO FLW-0990] eco rerouted, sign-off parasitics: setup 0.117 ns (total 0.0), hold -0.017 ns

Its detailed routing ended with 0 violations, and two antenna rounds
left 0 nets over the rule. With no setup repair needed, the stage's
estimate and the rerouted figure agree within 0.018 ns of setup.

3. Sign-off of the ECO stage's database
---------------------------------------

``signoff run signoff/sic_top.toml`` (full, 12 jobs, about 55 minutes, most of
it DRC)::

    FAIL  slack        37 of 39 items passed, 193 s
            fail hold/func/fast_1p32V_m40C: -0.016655 ns (at least 0), u_cfg_bridge/xpic_step[2]$_DFF_PN0_/Q to u_east_station/station_xpic_step[2]$_DFF_PN0_/D; 1 of 7315 endpoints miss, by 0.01665 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.016672 ns (at least 0), u_cfg_bridge/xpic_step[2]$_DFF_PN0_/Q to u_east_station/station_xpic_step[2]$_DFF_PN0_/D; 1 of 7311 endpoints miss, by 0.01667 ns in all
    FAIL  levels       0 of 1 items passed, 0 s
            fail sic_path: build/signoff/sic_path/report.json says PASS, but changed since: rtl/sic_xpic.sv
    FAIL  record       11 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.11664 hold_slack_ns=-0.016672 ...
    SIGNOFF FAIL sic_top (not signed off): 27 passed; failed: slack, levels, record; open: goals

Setup is met at every corner in both modes (+0.11664 ns, slow, func), for
the first time on a top with the staged write. Every other check passes:
DRC, LVS, antenna, routing, electrical limits, grid, IR drop (0.159%),
power (183.32 mW), clocks, crossings, equivalence, RTL comparison,
gate-level simulation, coverage and mutants (27 of 30, 17 of 20 in control
logic). ``levels`` fails because the partition's sign-off report predates
the XPIC change, which the partition's bench reads (the top bench runs at
both levels); ``record`` fails because the figures moved from
``runs/signoff.csv``. Both need a new run, not a design change.

The one hold miss is a configuration crossing from the west band into the
east station. Its capturing clock arrives 0.48 ns after the launching one
(the east branch of the trunk), and the ECO stage's rerouting of the
crossing's far end took 0.117 ns from it after the repair had left it at
the 0.1 ns margin.

``make scan-shift-final`` passed on this database (16 partition chains
wired through, 1,128, 1,128 and 1,128 top flops on ``clk`` and 71 on
``pclk``). ``make top-check`` passed every item but the three utilization
targets (41.1% by the requirement's definition; west band 21.4%).

4. A hold stage on the rerouted database
----------------------------------------

A scripted stage after the ECO stage repaired hold on sign-off's
parasitics to a margin of 0.03 ns, legalized the new cells around locked
ones and routed incrementally, with wires removed only from the nets whose
cells changed::

    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0990] eco after hold repair, before placement: setup 0.117 ns (total 0.0), hold 0.052 ns
    [INFO FLW-0983] eco hold: 1 cells added, wires removed from 2 nets

Detailed routing then stopped with DRT-1010 (non-orthogonal wire) on
routed nets that it only read, each with a wire ending in a jog at an
off-grid pin of a west SRAM (x = 123.45 um) or a partition edge
(x = 260.16 and 2,201.76 um): 27 nets, then 13 and then 11 more after
their wires were removed, a clock net among them. With the wires of every
net on an SRAM or partition pin removed (1,191 nets), it stopped on nets
to the top's own pins on the north edge (``prdata``, ``scan_out``), 2, 6,
3 and 2 at a time. With the wires of every net on an SRAM, partition or
top pin removed (1,480 nets) it read the database, but its first
iteration left 411,459 violations, as the ECO stage's first form had
(runs/top_closure_first.rst), so the run was stopped and the stage was
not kept.

For the next run, the ECO stage, which routes the whole top again anyway,
repairs hold to 0.15 ns in place of the flow's 0.1 ns. After the same
rerouting that would have left this endpoint at +0.033 ns.

5. Flat timing of the ECO stage's database
------------------------------------------

``make flat-timing`` on the sign-off outputs of both levels (the partition
signed off again on the present bench: SIGNOFF PASS, 29 checks, setup
+0.10978 ns, hold +0.046855 ns)::

    PASS func/slow setup: WNS 0.116 ns, TNS 0.000 ns, 0 endpoints violate
    PASS func/slow budgets: 0 of 748 port budgets exceeded
    FAIL func/fast hold: WNS -0.019 ns, TNS -0.019 ns, 1 endpoints violate
    PASS func/fast budgets: 0 of 748 port budgets exceeded
    PASS shift/slow budgets: 0 of 744 port budgets exceeded
    FAIL shift/fast hold: WNS -0.019 ns, TNS -0.019 ns, 1 endpoints violate

Every partition port budget is met in both modes at both corners,
``rst_n`` included, and setup is met flat. The one hold miss is the
crossing endpoint above.

6. Run ``top, ECO hold margin``
-------------------------------

The ECO stage was run again on the route stage's database of ``top, kept
prefix levels`` with its hold repair at a margin of 0.15 ns in place of
the flow's 0.10 ns, every other input unchanged::

    eco after repair, before placement: hold +0.148 ns
    eco rerouted, sign-off parasitics:  hold -0.011 ns

``signoff run signoff/sic_top.toml --only lock,slack`` on its final
database gave setup +0.1263 ns and hold -0.010961 ns, on the same
endpoint (``u_cfg_bridge/xpic_step[2]`` to
``u_east_station/station_xpic_step[2]``). The rerouting took 0.159 ns
from the endpoint, against 0.117 ns in run ``top, kept prefix levels``,
so nearly all the delay that the repair puts on the far net is lost when
the top is routed again, whatever the margin. The margin change was
therefore not kept.

The crossings from the west band into the east station now take a delay
gate (``sg13g2_dlygate4sd3_1``, about 0.19 ns more than the ``buf_4`` at
the fast corner) as their far cell from placement on, so that their hold
no longer rests on the ECO stage's repair. Its first run is the next top
run.
