Top closure with the outbound tap pair (top_rtl_1)
==================================================

Every top layout since the RTL freeze had its worst setup paths from the
eq_tap_out_ready port to the store's tap output and skid registers. The port's
budget puts it 285 ps into the cycle, and it enabled 385 registers spread over the
east edge, so each placement spent a long buffer tree on it. ``top_fill_1``
met these paths by 5.0 ps in sign-off (``top_signoff_5``) and missed them by 6.2 ps
in the flow's own reading; other placements of the same netlist missed them by 30
to 135 ps (``top_sdc_1b``, ``top_grid_3``). Holding the partitions' scan_out pins
at 0 in the functional SDC, which sign-off's *constrained* check needs, moved the
placement enough to lose them again.

Cause and fix
-------------

A path from the layout after the tree (placement of ``top_opt_1``, below) shows the
buffer tree that the port's fanout forced::

  285.0  285.0 ^ input external delay
   27.0  313.7 ^ port_buffer62515/Y (BUFx2_ASAP7_75t_L)
  ...     (16 more buffers and gates, most of them repeaters on the wire)
   24.0  780.1 v remap253889/Y (AND2x4_ASAP7_75t_SL)
          782.7   u_store.skid_out_valid$_SDFFE_PP0P_/D

The store's outbound port is now a two-entry buffer. The recall chain writes beats
into it while its registered count leaves room, and the port reads it by a pointer,
one copy for each 24-bit slice of eq_tap_out_data. eq_tap_out_ready reaches only
the count, eq_tap_out_valid and the eight pointer copies. The record's latency and
beat order are unchanged. The store's unit test (607 checks, with random stalls on
both tap ports), the top bench (20 of 20), coverage (3 of 3) and both proofs of the
top (synthesized and routed netlists, about 70 s each) pass on it.

Results
-------

Both layouts come from the flow with the layout hooks. ``top_rtl_1`` has the new
store and the scan_out case analysis. Figures are the flow's own, at SS in
functional mode, on the DEF's extraction after routing.

===========================  ==============================  ==============================
stage                        top_fill_1                      top_rtl_1
===========================  ==============================  ==============================
placed setup                 -105.5 ps (-33,440.8 ps)        -27.5 ps (-22,554.9 ps)
tree, top regs (mean)        510.1 to 554.0 ps (523.6)       504.0 to 548.6 ps (516.7)
post-tree setup              -47.6 ps (-5,024.4 ps)          -32.7 ps (-212.3 ps)
routed, after hold ECO       -30.0 ps (-223.3 ps)            -21.5 ps (-177.9 ps)
after the setup ECO          -8.7 ps (-80.6 ps)              +12.3 ps (0)
after the threshold ECO      -6.2 ps (-15.8 ps), 128 swaps   +11.4 ps (0), no swap
hold, SS and FF              +7.0 ps                         +19.6 ps, +7.2 ps
cells                        177,684                         174,074
router DRC, wiring faults    0, 0                            0, 0
===========================  ==============================  ==============================

The routed-level gate passes on ``top_rtl_1`` (setup +11.4 ps at SS and +77.1 ps at
FF in func, +316.4 ps and +528.8 ps in shift; hold +19.6 ps and +7.2 ps). Its
functional mode reads 44 unconstrained endpoints where ``top_fill_1`` read 76: the
32 scan_out ports of the partitions are timed now. The worst paths after the tree
moved to burst control's state commit registers (-32.7 ps), which the ECOs mended.

Other trials
------------

- Repair price (``top_opt_1``): the layout tool's repairs stop when buying slack
  costs more area than their default price, which at the top, whose cells fill a
  fifth of the free area, left slack on the table at every stage. Setup repair at
  20% of area for 1% of the period, with the repair told to go on to the ends
  within reach, on the old store and the case analysis, read -138.5 ps at
  placement, -178.9 ps after the tree and -77.8 ps after the setup ECO. The tap
  paths stayed worst, so the setting did not land, and it was not tried with the
  new store.
- Dense grid (``top_grid_4``): the grid of ``top_grid_3`` with M7 at 0.544 um every
  10.8 um, on the new store. The tree came out 47 ps later (554.6 to 585.8 ps) and
  setup read -70.3 ps at placement and -108.3 ps after the tree (-65,911.5 ps in
  all), now on the solver's datapath in the west part. The run was stopped at the
  routed ECO. The dense grid costs about 100 ps across the logic, not only on the
  tap paths, so the static drop needs another approach.
- Layout hooks: with the layout tool's own commands behind the procedures of
  ``tools/layout_hooks.tcl``, the lane flow rebuilt the same final DEF, netlist,
  GDS, SPEF, LEF and timing views, and the top flow the same final DEF as
  ``top_fill_1`` (same MD5).

What failed or went unchecked
-----------------------------

- No sign-off run has judged ``top_rtl_1``. ``top_signoff_6`` judged ``top_fill_1``
  with the old store.
- The flow's message on the router's violations after each routing step prints an
  empty count, because the check command reports the count without returning it.
  The finish stage counts the final DRC report instead (0), and the routed-level
  gate reads the same report.
