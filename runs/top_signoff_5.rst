Top sign-off, fifth run (the first whole run to its verdict)
============================================================

The whole sign-off ran on the routed top of ``top_fill_1`` (``top_vt_1`` refilled by
the finish stage of commit ``3e3e53c``: decaps first, 331,779 fill cells instead of
1.8 million) with the signed-off lane's views, by
``signoff run signoff/bacq_top.toml -j 8 --record`` from 07:27 to 10:25, at commit
``3e3e53c``. It wrote the top's figures to ``runs/signoff.csv``.

With the smaller database the command ran its timing sessions side by side: the run
took 2 hours 58 minutes where ``top_signoff_4`` had not reached its timing audits
after 2 hours 28 minutes. One of the mutant check's equivalence jobs was ended by
the machine's memory limit in its first hour; the check reports that as a note, as
it did in ``top_signoff_4``.

Verdict::

    SIGNOFF FAIL bacq_top (not signed off): 26 passed; failed: constrained, exceptions;
      open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Checks::

    PASS  lock, size, design, structure, bench, placement, coverage, grid, crossings
    PASS  equiv, macros, gatesim, lvs, power, electrical, parasitics, slack, corners
    PASS  rtl, mutants, routing, drc, clocks, sdc, levels, goals
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.7251 % (at most 1.2), 47.1 mV at clkbuf_leaf_398_core_clk (282.582, 109.08)
          fail drop/VSS: 7.235 % (at most 1.2), 50.6 mV at output61106 (842.859, 124.47)
    FAIL  exceptions   2 of 3 items passed
          fail paths: 4 of 18 exceptions match no path in any mode: set_max_delay at
          constraints/bacq_top_func.sdc:96 from constraints/bacq_top_func.sdc:95,
          set_max_delay at ...:97, set_false_path at ...:98, set_false_path at ...:99
    FAIL  constrained  16 of 19 items passed
          fail output_delay/func: 32 outputs have no set_output_delay: scan_out[10],
          scan_out[11], scan_out[12], scan_out[13], scan_out[14] and 27 more
          fail endpoints/func: 32 endpoints are unconstrained: scan_out[10], ... and 27 more
          fail endpoints/shift: 32 endpoints are unconstrained: scan_out[10], ... and 27 more
    N/A   record       16 figures were written to runs/signoff.csv, not compared

Figures: setup slack 5.0 ps, hold slack 7.0 ps, 92,556 timed endpoints, 18 exceptions
over 2,512 endpoints, power 310.3 mW (each partition at the 32.7 mW of its own run),
wire length 2.18 m, cell area 23,063 um2, die 178,319 um2.

Timing
------

Worst slack by scene (setup, hold; sign-off's SPEF, the partitions by their views):

=====  ======  ===================================================  ===========
mode   corner  worst setup                                          worst hold
=====  ======  ===================================================  ===========
func   SS      +5.0 ps, u_store.g_bus[0].beat[1] to commit gate     +19.9 ps
func   TT      +83.1 ps, adc_data2[241] to u_lane2                  +11.6 ps
func   FF      +77.1 ps, adc_data2[241] to u_lane2                  +7.0 ps
shift  SS      +800.7 ps, lane_rst_n0 to u_lane0                    +19.9 ps
shift  TT      +777.3 ps                                            +11.6 ps
shift  FF      +764.8 ps                                            +7.0 ps
=====  ======  ===================================================  ===========

Port skew of core_clk's port registers: 19.0 ps at SS against 35.6 ps; clock slew
28.2 ps against 60 ps.

What the failures are
---------------------

*exceptions*: the four lane_clk and core_clk bounds of the top's functional SDC
(``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold`` from and to each
lane clock) match no path at the top. The crossings they bound lie inside the
partitions, which their own SDC bounds, and the partitions' views carry no arc from
one clock to the other. The top's synthesis and the flat timing check, which see the
partitions' insides, do need them, so they moved to a file of their own that only
those two read (``constraints/bacq_top_func_inside.sdc``; ``runs/top_sdc_1.rst``).
The layout built with the split is ``top_fill_1`` byte for byte.

*constrained*: the 32 scan_out ports of the partitions' chains (``scan_out[8]`` to
``scan_out[39]``) go straight from the partition pins to the top's port buffers.
Each partition holds its scan_out at 0 outside scan_mode, but its functional timing
view gives those pins no arc, so sign-off can neither see them held in func nor time
them in shift: ``[[macro]]`` takes one Liberty view per corner, and sign-off times
both modes with the functional one. The partition's shift views
(``bacq_lane_shift_*.lib``) do have the arcs. In func the fix is the project's
(``set_case_analysis 0`` on the partitions' scan_out pins in the top's functional
SDC); it changed the placement in a trial and waits for the next top layout
(``runs/top_sdc_1.rst``). In shift the item stays under a ``tool:`` row, and
the flat timing check stands in: run in shift at SS on this run's top netlist and
parasitics and ``lane_signoff_4``'s, it times all 32 ports, with worst setup
+2,665 ps and worst hold +111 ps.

*ir*: the static drop of the grid as drawn (``doc/floorplan.rst``, Static drop;
``runs/top_grid_3.rst`` for the probes and the dense-grid layout).

The rows of ``signoff/pending`` for constrained and exceptions were written after
this run and no run has judged them yet.
