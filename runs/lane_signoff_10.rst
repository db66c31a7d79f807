Whole lane sign-off with the unit bench (lane_signoff_9, lane_signoff_10)
==========================================================================

The lane's layout is ``lane_ls_1`` unchanged (the partition with the least-squares
phase decision). Since ``lane_signoff_8`` the lane's unit testbench
(``tests/unit/lane_tb.sv``, six runs at the phase decision's edges) is listed in the
lane's sign-off configuration as an extra bench, and the pending rows of the
detection run and of the lane's mutants are gone.

``lane_signoff_9`` (from 02:20, 4 jobs) had passed every check up to slack and
corners when the session that ran it ended, and gave no verdict. ``lane_signoff_10``
ran from 06:04 to 07:21 at 4 jobs with ``--record``; from 06:04 to 06:24 the top's
whole run shared the machine, until it ran out of memory::

    PASS  mutants      2 of 2 items passed, 4100 s
            note: all: 73.3% by the design's own bench alone, which is what binds at a release
            note: control: 65.0% by the design's own bench alone, which is what binds at a release
    PASS  rtl          6 of 6 items passed, 4621 s
    SIGNOFF PASS bacq_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Figures
-------

============================  ===============  ==================
figure                        lane_signoff_8   lane_signoff_10
============================  ===============  ==================
verdict                       FAIL (mutants)   PASS
bench runs passing            12 of 12         12 of 12, and 6 of 6 unit runs
setup, worst (func SS)        +9.7 ps          +9.7 ps
hold, worst (FF)              +3.0 ps          +3.0 ps
static drop VDD / VSS         0.47% / 0.46%    0.47% / 0.46%
power at the workload         38.2 mW          38.2 mW
cell area                     13,774 um2       13,774 um2
utilization                                    74.7%
coverage, lines / branches    99.7% / 97.7%    99.7% / 99.1%
mutants, all / control        22 of 30 /       27 of 30 / 16 of 20
                              13 of 20         (bars 85% and 70%)
============================  ===============  ==================

With the system bench alone, coverage is 99.7% of lines and 97.7% of branches, and
22 of 30 and 13 of 20 mutants are caught. Sign-off counts an extra bench for both
checks, but not at a release, so a release run of the lane misses both mutant
bars. The survivors of both benches:

- in the peak search: bit 3 of a check sum in the correlation (``u_peak``), bit 0
  of the hit counter's read address, bit 1 of the history's write address
  (``u_correlator``), and search_enable held at 1;
- in the phase decision's scale search (``u_phase``): three changes to the test of
  whether a probe fits a scale.

The uncovered points are in ``bacq_accumulate``: the second wrap of the rotation
amount (lines 111 and 112), which no rotation needs, and the case of a window that
ends before the lane's report (the else branch at line 128), which the timing of a
detection never allows.
Every other check passes as in ``lane_signoff_8``: gatesim (24 of 24), equiv, rtl,
slack in all six scenes, electrical, clocks, sdc, constrained, the DRC deck on 40 of
200 windows, and LVS.
