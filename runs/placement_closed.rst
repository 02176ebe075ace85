Both levels placed within 5% of the period
==========================================

We rebuilt both levels from the committed RTL with ``make path-place
path-abstract top-place FLOW_THREADS=8`` (14.6 minutes) after the top's
paths were rebalanced, the partition's configuration inputs were given 70%
of the period, and the clean-up of chained rebuffer cells was made to match
names inside modules. Timing is read at the slow corner with the sign-off
SDC of each mode, scan flops and clock gates in, 5% derates and 220 ps of
setup uncertainty, and ideal clocks (``make path-report``, ``make
top-report``).

Cause and fix
-------------

The earlier top placements missed by 1.3 to 4.9 ns on paths that the RTL
had to change: the configuration read-back across the die, stage 2 of the
combiner feeding the XPIC operands without a register, the 12x16 XPIC
products in one clock, and decodes of the frame slot fanning out across the
bands. The RTL now registers each partition's read data before its mux,
feeds the XPIC from the ``y`` register, splits every product into registered
12x8 partials and keeps a decoded slot register in each band. The clean-up
of chained rebuffers had removed none in the top, because their names carry
the module path (``u_xpic/rebuffer23621``); it now removed 53.

The worst top endpoints are XPIC partials and the error register::

    u_xpic/low_v_qi[17]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.883    7.032   -0.148 (VIOLATED)
    u_xpic/error_y[13]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    6.840    6.985   -0.145 (VIOLATED)
    u_xpic/low_v_qi[18]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.883    7.013   -0.130 (VIOLATED)
    u_xpic/coef_h_i[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.834    6.941   -0.107 (VIOLATED)

The partition's worst endpoints are its filter partials, with slack to
spare::

    u_fir.partial_ii_high[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.860    6.800    0.060 (MET)
    u_fir.partial_qi_low[20]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    6.727    6.663    0.064 (MET)

.. list-table::
   :header-rows: 1

   * - level
     - before: WNS / TNS, func (ns)
     - after: WNS / TNS, func (ns)
     - shift WNS (ns)
     - placed utilization
   * - ``sic_path``
     - -0.057 / -0.057 (``path, last``)
     - 0.060 / 0
     - 0
     - 58%
   * - ``sic_top``
     - -1.429 / -111.6 (``top, last``)
     - -0.148 / -2.264
     - 0
     - 63.5% (west band 54.5%, east band 64.9%)

Both levels are inside the 0.37 ns (5%) of the period that the trial netlist
allows. ``make top-check`` and ``make path-check`` pass: pins by edge,
every flop on a chain (four partition chains; three top chains on ``clk``
of 1,062 and 1,063 flops and one on ``pclk`` of 71), supplies connected,
routing layers and the flow settings.

Not checked
-----------

Hold is not judged before the clock tree (worst hold slack with ideal
clocks -0.272 ns in the partition and -0.177 ns in the top). The partition
views used by the top come from the placed partition, so their clock
latency is zero. The east band fills from 53.8% at the floorplan to 64.9%
after repair, which routing has not tried yet.
