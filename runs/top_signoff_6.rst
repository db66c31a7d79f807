Top sign-off, sixth run (SIGNOFF OPEN on top_fill_1)
====================================================

The whole sign-off ran again on the routed top of ``top_fill_1``, now with the
top's functional constraints split (``constraints/bacq_top_func_inside.sdc`` holds
the four lane_clk and core_clk bounds that only synthesis and the flat timing check
read), by ``signoff run signoff/bacq_top.toml -j 8 --record`` from 14:12 to 16:35,
at commit ``3c0ffef`` (signoff 1.6d). The layout, netlist and views are the same
byte for byte as in ``top_signoff_5``. It wrote the top's figures to
``runs/signoff.csv``.

Verdict::

    SIGNOFF OPEN bacq_top (not signed off): 27 passed; open: ir, constrained;
      not applicable: frozen, antenna, rebuilt, faults, record

Every check that failed is on the pending list. Against ``top_signoff_5``,
*exceptions* now passes (3 of 3; 14 exceptions over the same 2,512 endpoints,
where the four moved bounds had matched nothing), and so the run is open instead of
failed.

Checks::

    PASS  lock, size, design, structure, bench, placement, coverage, crossings, grid
    PASS  macros, equiv, gatesim, lvs, power, electrical, parasitics, slack, corners
    PASS  rtl, routing, mutants, drc, exceptions, clocks, sdc, levels, goals
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.7251 % (at most 1.2), 47.1 mV at clkbuf_leaf_398_core_clk (282.582, 109.08)
          fail drop/VSS: 7.235 % (at most 1.2), 50.6 mV at output61106 (842.859, 124.47)
    OPEN  constrained  16 of 19 items passed
          fail output_delay/func: 32 outputs have no set_output_delay: scan_out[10], ... and 27 more
          fail endpoints/func: 32 endpoints are unconstrained: scan_out[10], ... and 27 more
          fail endpoints/shift: 32 endpoints are unconstrained: scan_out[10], ... and 27 more
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures: setup +5.0 ps and hold +7.0 ps over all six scenes (func SS +5.0 ps and
+19.9 ps, TT +83.1 ps and +11.6 ps, FF +77.1 ps and +7.0 ps; shift SS +294.0 ps),
92,556 timed endpoints, power 310.3 mW, clock skew 58.3 ps, port skew 31.5 ps,
clock slew 28.2 ps, mutants 90.0% (control 70.0%), coverage 99.4% of lines and
98.1% of branches, 0 DRC violations.

What stays open
---------------

- *ir*: the static drop of the grid as drawn, the same figures as in
  ``top_signoff_5``.
- *constrained*, func: the partitions' scan_out pins are held at 0 by the
  top's functional SDC from commit ``1ff748e`` on. That layout is ``top_rtl_1``,
  which the early run passes on constrained (19 of 19), so the two func rows left the
  pending list with it.
- *constrained*, shift: the ``tool:`` row. The command's ``[[macro]]`` Liberty is
  still keyed by corner name or role alone in 1.6d, so a partition's shift view
  cannot be given for shift mode. The flat timing check stands in
  (``runs/top_signoff_5.rst``).

What failed or went unchecked
-----------------------------

The run judged the store as frozen at ``7ce1eb9``. The store's outbound tap pair
(``14e4426``) and the layout built with it, ``top_rtl_1``, came after it.
