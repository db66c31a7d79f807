Both levels laid out with the phase decision (lane_ls_1, top_ls_1 to top_ls_3)
===============================================================================

The lanes' least-squares phase decision (Redondo-BurstAcq specification, Peak search
and detection) and burst control's weight normalizer changed the RTL of both levels.
Both were laid out anew from synthesis by the flow: the lane at its 95.85 um outline
(``lane_ls_1``, see ``runs/lane_outline_1.rst`` for the outline decision), then the
top on the new lane's views. The figures before are those of ``lane_signoff_7`` and
``top_views_2``.

============================  ==========  ==========
figure                        before      now
============================  ==========  ==========
lane cells after synthesis    69,258      85,580
lane cell area, synthesized   10,109 um2  12,204 um2
top cells after synthesis                 100,377
top cells, routed             176,446     183,286
============================  ==========  ==========

Burst control
-------------

The normalizer finds the scale of the template block of MINV and rounds its ten
entries to 6-bit weights. Done in parallel, it left the top's first routed timing
35 ps short on its adders, and the threshold ECO then stopped on a shift hold
miss. It now runs serially, one shift step a cycle over 20 steps after each commit,
which is within the configuration's settling time. With the serial normalizer, the
top's placement pulled the gate that joins mac_grant_valid into mac_grant_ready's
next state far into burst control's logic, and the routed top missed by 548 ps on
mac_grant_valid to mac_grant_ready. The gate's other input is now kept
(``ready_base``), so that mac_grant_valid joins at the last gate.

Skew ECO (top_ls_1)
-------------------

After the setup and threshold ECOs the top ended 4.3 ps short at SS by the DEF's
extraction:

=============================================  ==============  ===============
end                                            slack           its limit
=============================================  ==============  ===============
u_burst.mac_grant_ready register, from the     -4.3 ps         every cell SLVT
store's recall stage across 290 um
mac_grant_ready port, from core_rst_n          -3.3 ps         LVT port buffer
u_solver.target_part[1][28] and [0][21]        -0.8, -0.3 ps   every cell SLVT
=============================================  ==============  ===============

The register of mac_grant_ready is clocked 3.7 ps after the mean register and its
own paths out keep 117 ps, so a later clock costs it nothing. The new routed stage
``flow/bacq_top/eco_skew.tcl`` puts one BUFx4 in front of the clock pin of each
register that ends within 3 ps of its setup limit, where the register's paths out
keep 20 ps, its data and scan inputs 18 ps of hold at SS and FF, and its clock
arrives no more than 10 ps after the mean. An output port path that misses gets the
SLVT twin of its port buffer, which keeps the BUFx2 size. A first trial took every
candidate with 12 ps of hold and left u_solver.norm_part[2][36] at -2.5 ps of hold
at FF on its scan input, since the buffer cost about 15 ps of hold there, so the
hold bound is 18 ps. ``top_ls_1`` then read +0.6 ps of setup and +3.5 ps of hold,
and the routed-level gate passed it.

Port budgets (top_ls_2, top_ls_3)
---------------------------------

Sign-off's whole run on ``top_ls_1`` (stopped after its timing checks) failed setup
at SS on 23 paths from eq_tap_in_data into the store's input registers::

    fail setup/func/SS: -0.013124 ns (at least 0), eq_tap_in_data[137] to u_store.in_data_q[137]$_DFF_P_/D; 23 of 47322 endpoints miss, by 0.1784 ns in all

The flow had read the same path at +5.0 ps. The port budgets count from the
register whose clock arrives at the mean, and the constraints pick that register
when they are read. Sign-off reads them after its parasitics, and the flow's
routed stages and the gate read them before, when the register picked lay 16 ps
before the routed mean. Read again over the DEF's extraction, the same layout gave
-12.5 ps, and the gate now fails ``top_ls_1`` on it::

    route_gate: ss_func setup -12.5 ps, hold 12.6 ps
    route_gate: FAIL, negative slack in ss_func not listed in pending

The routed stages and the gate now read the constraints again after the parasitics.
In ``top_ls_2`` the setup ECO did too, buffered those paths in the store's crowded
input rows, and left 103 router violations that the later stages could not clear
(61 in the final layout, which the finish stage refused). In ``top_ls_3`` the setup
ECO keeps its budgets from before the parasitics, as in ``top_ls_1``, and gives the
same result byte for byte. The threshold ECO, which moves no wire, then reads the
routed budgets and swapped 1,828 cells (615 in ``top_ls_1``). The skew ECO no longer
delays a clock gate's clock (it did once in ``top_ls_2``, which cost hold across the
gated branch), and gives a register whose scan input alone lacks the hold a BUFx2
on that input as well. Its check session swaps cells on paths that its wires left
within 5 ps of setup for their SLVT twins.

Results
-------

==============================================  ============  ============  ============
figure                                          top_ls_1      top_ls_2      top_ls_3
==============================================  ============  ============  ============
threshold ECO swaps                             615           1,828         697
registers delayed / scan inputs buffered        4 / 0         7 / 2         5 / 1
setup ss_func, flow (routed budgets)            -12.5 ps      0.0 ps        +2.1 ps
hold at FF, flow                                +3.5 ps       +1.4 ps       +3.5 ps
router violations in the final layout           0             61            0
sign-off setup, worst scene                     -13.1 ps                    +1.2 ps
sign-off hold, worst scene                                                  +3.5 ps
==============================================  ============  ============  ============

On ``top_ls_3`` the routed-level gate passes (ss_func +2.1 ps, hold +3.5 ps at FF
in both modes), and the routed netlist is proved equal to the RTL. Sign-off's worst
setup is again eq_tap_in_data[137] into u_store.in_data_q[137], now at +1.2 ps at
SS, and its worst hold +3.5 ps at FF. The mac_grant_ready port buffer is
BUFx2_ASAP7_75t_SL, and the registers of mac_grant_ready and four solver sums are
delayed. The lane is the layout of ``lane_ls_1`` unchanged.

A clean checkout of commit ``1f8636e`` rebuilt both levels from synthesis and gave
the lane's final DEF byte for byte (MD5 5b57005c); the lane's flow has not changed
since. A checkout of commit ``c5e5d64`` rebuilt the top from its floorplan and gave
``top_ls_3``'s final DEF byte for byte (MD5 2be1b7a7).

Not checked here: sign-off's whole verdict on ``top_ls_3`` and the flat timing of
the hierarchy, which ``top_signoff_12`` and ``checks_final_9`` give.
