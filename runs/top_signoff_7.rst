Top sign-off, seventh run (top_rtl_1)
=====================================

The whole sign-off ran on ``top_rtl_1``, the first layout with the store's outbound
tap pair and the scan_out case analysis, by
``signoff run signoff/bacq_top.toml -j 8 --record`` from 16:28 to 18:16, in a clean
worktree of commit ``15c86e0`` whose build the flow had rebuilt (the final DEF the
same byte for byte as the trial's).

Verdict::

    SIGNOFF FAIL bacq_top (not signed off): 25 passed; failed: electrical, levels;
      open: ir, constrained; not applicable: frozen, antenna, rebuilt, faults, record

Checks::

    PASS  lock, size, design, structure, bench, placement, coverage, grid, crossings
    PASS  equiv, gatesim, lvs, parasitics, slack, corners, macros, power, rtl, mutants
    PASS  routing, drc, exceptions, clocks, sdc, goals
    FAIL  electrical   4 of 13 items passed
          fail slew/func/SS: 37 pins over; worst scan_out_gate_7/B 3.591 ns (at most 0.32)
          fail capacitance/shift/SS: 4 pins over; worst scan_out_gate_0/Y 113 fF (at most 92.16)
          (and the same nets at TT and FF in both modes)
    FAIL  levels       0 of 1 items passed
          fail bacq_lane: <lane_signoff_4>/report.json says PASS, but changed since: rtl/bacq_store.sv
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.9796 % (at most 1.2), 48.9 mV at clkbuf_leaf_614_core_clk (325.269, 110.16)
          fail drop/VSS: 7.5753 % (at most 1.2), 53 mV at hold115230 (842.913, 119.61)
    OPEN  constrained  18 of 19 items passed
          fail endpoints/shift: 32 endpoints are unconstrained: scan_out[10], ... and 27 more

Figures: setup +11.8 ps and hold +4.4 ps over all six scenes (func SS +11.8 ps and
+19.6 ps, FF +77.1 ps and +4.9 ps; shift FF hold +4.4 ps), power 307.0 mW, 15
exceptions over 2,512 endpoints, mutants 96.7% (control 75.0%), coverage 99.4% of
lines and 98.1% of branches, 0 DRC violations.

Against ``top_signoff_6`` (``top_fill_1``): the two func items of *constrained*
pass, as the early run had shown, and setup gains 6.8 ps.

What failed
-----------

- *electrical*: long nets left without buffers (scan_mode's, the partitions'
  scan_out nets, parts of scan_en's tree), which the routed ECO could not see by
  the router's extraction. The setup ECO now repairs them from the DEF's
  extraction (``runs/top_rtl_2.rst``).
- *levels*: the lane's sign-off lists every RTL file of the design among its
  inputs, the store's too, because the lane is tested by the top's bench. The
  store's change therefore needs a new lane sign-off (``lane_signoff_5``).
- *ir* and the shift item of *constrained* stand on their pending rows.

The figures went to this run's own copy of ``runs/signoff.csv``, which the
repository keeps for the top from ``top_signoff_6`` until a whole run judges the
layout that the flow now builds.
