Top sign-off, third run
=======================

The whole sign-off ran on the routed top of ``top_splice_1`` (flow of commit
``7f28945``: scan_out buffers at their pins, the hclk run of chain 7 spliced into its
core_clk run, the partitions' tap cell at the top, a second post-tree setup repair,
a routed setup ECO at a 12 ps margin) with the signed-off lane's views, by
``signoff run signoff/bacq_top.toml -j 6 --record`` from 17:19. The pending rows of
that work tree still named lvs and electrical, which have since been removed.

::

    PASS  lock, size, design, structure, bench, coverage, equiv, gatesim, mutants
    PASS  rtl, crossings, drc, parasitics, corners, placement
    FAIL  lvs          7 of 8 items passed   (only: nothing fails under the pending row bacq_top:lvs)
    FAIL  electrical   13 of 14 items passed (only: nothing fails under the pending row bacq_top:electrical)
    OPEN  slack        41 of 42 items passed
    N/A   frozen, rebuilt, antenna

At 20:51 the run had not yet reported grid, macros, routing, power, ir, clocks, sdc,
constrained, exceptions, levels, goals, faults or record: the timing audit of the
functional SS scene had run for over an hour. An IR run of its own (``--only ir``)
was started beside it.

Timing
------

Setup misses in one scene, by 1.0 ps, on a path of the store's tap state machine
that passes a dozen buffers::

    fail setup/func/SS: -0.00101 ns (at least 0), u_store.tap_state[2]$_SDFFE_PP0P_/QN
         to u_store.tap_state[0]$_SDFFE_PP0P_/D; 2 of 45523 endpoints miss, by 0.002001 ns in all

Hold passes in every scene. The MAC port paths that missed by 4.2 ps in
``top_signoff_2`` now pass, as do the eq_tap_out_ready paths into the tap output
registers, which the flow's own extraction read at -8.7 ps after its routed setup
ECO.

LVS, DRC and electrical
-----------------------

LVS passes every item: the top now uses the partitions' tap cell
(TAPCELL_ASAP7_75t_L), and the 704 n-wells that ``top_signoff_2`` reported inside
the partitions reach a tap. The DRC deck passes on the 374 of the die's 1,870 windows
that the command drew; 89,430 markers lie in 16 rules that stock blocks also break,
which the command does not judge. Slew and load pass: the scan_out port buffers now
stand at their pins, and the repairs buffer the wire in front of them.

Static drop
-----------

The IR run of its own (``signoff run signoff/bacq_top.toml --only ir -j 4``, 62
minutes) reads::

    fail drop/VDD: 6.7557 % (at most 1.2), 47.3 mV at clkbuf_leaf_398_core_clk (282.582, 109.08)
    fail drop/VSS: 7.2339 % (at most 1.2), 50.6 mV at output61106 (842.859, 124.47)
    note: static, with ideal supplies: VDD over its 41 pin shapes on M7; VSS over its 39 pin shapes on M7

Both worst points lie just south of the partitions, VSS's at the east edge beside
the output port buffers. The grid is that of ``top_signoff_2`` (6.69% and 7.51%);
the floorplan document's section on static drop gives the grid probes.
