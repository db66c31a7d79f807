Top sign-off, eighth run (partial, top_rtl_2)
=============================================

A partial run judged the layout-level checks on ``top_rtl_2``, the top that the flow
at commit ``34a67de`` builds, by ``signoff run signoff/bacq_top.toml --only
placement,routing,macros,grid,parasitics,slack,electrical,corners,power,ir,lvs,equiv
-j 4`` from 17:53 to 18:30, on the main build, which the flow had rebuilt from the
routed ECO of ``top_rtl_1`` (final DEF the same byte for byte as the trial's).

Verdict::

    SIGNOFF PARTIAL bacq_top (not signed off): 11 passed; open: ir; not run: lock,
      design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, ...

Checks::

    PASS  placement, grid, equiv, lvs, macros, power, parasitics, electrical, slack
    PASS  corners, routing
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.9887 % (at most 1.2), 48.9 mV at clkbuf_leaf_614_core_clk (325.269, 110.16)
          fail drop/VSS: 7.5739 % (at most 1.2), 53 mV at hold115230 (842.913, 119.61)

Figures: setup +4.0 ps and hold +4.4 ps over all six scenes (func SS +4.0 ps and
+19.6 ps, TT +83.1 ps and +12.0 ps, FF +77.1 ps and +4.4 ps; shift SS +344.5 ps),
power 306.9 mW (leakage 2.40 mW against 2.49 mW on ``top_rtl_1``), 163,528 placed
cells, 0 router violations.

The electrical check that failed on ``top_rtl_1`` (``top_signoff_7``) passes, 13 of 13.
Setup at SS reads 2.6 ps less than the flow's own reading (+6.6 ps).

What went unchecked
-------------------

The checks left out here passed on ``top_rtl_1`` in ``top_signoff_7``, apart from
*levels*, which needs the lane's new run. The DRC deck, clocks, sdc, exceptions,
constrained, crossings, rtl and gatesim have not judged ``top_rtl_2``, whose netlist
differs from ``top_rtl_1``'s by the setup ECO's buffers and the threshold swaps.
