Whole lane sign-off on the phase decision's layout (lane_signoff_8)
=====================================================================

The lane's whole run on ``lane_ls_1`` (the partition with the least-squares phase
decision, laid out at its 95.85 um outline) ran from 23:00 to 00:09 at 6 jobs with
``--record``, beside the top's rebuild::

    SIGNOFF FAIL bacq_lane (not signed off): 25 passed; failed: mutants

The bench passes all twelve runs, so coverage, gatesim and mutants are measured
again for the first time since the detection run joined the bench.

===========================  ===============  ==================
figure                       lane_signoff_7   lane_signoff_8
===========================  ===============  ==================
verdict                      OPEN             FAIL (mutants)
bench runs passing           11 of 12         12 of 12
setup, worst (func SS)       +11.6 ps         +9.7 ps
hold, worst                  +4.7 ps          +3.0 ps
static drop VDD / VSS        0.62% / 0.46%    0.47% / 0.46%
power at the workload        32.7 mW          38.2 mW
cells after synthesis        69,258           85,580
cell area                                     13,774 um2
coverage, lines / branches   not measured     99.7% / 97.7%
mutants, all / control       not measured     22 of 30 / 13 of 20
===========================  ===============  ==================

Every other check passes, among them gatesim (both netlists, every run), equiv, rtl,
slack in all six scenes, electrical, clocks, sdc, constrained, DRC deck and LVS.

The mutant check misses both bars (26 of 30 and 14 of 20). The survivors:

- in the phase decision (``u_phase``): the scale search of the probe (three), the
  step that latches the probe's mean (two), a bit of the energy and a loop
  constant of the probe;
- in the peak search (``u_peak``, ``u_correlator``): a bit of a check sum, a bit of
  a metric term, the hit counter's address, the history's write address, a bit of
  the triples sum, and search_enable stuck at 1;
- in ``u_anchor`` one magnitude bit, and in ``u_correct`` the reset value of swap_q,
  which was judged equivalent by reasoning before.

The phase decision chooses among 45 rotations with a wide margin on the bench's
bursts, so a bit lost in its mean, scale or energy rarely changes the rotation or
the acceptance, and the system bench cannot see it. The lane's unit testbench then took cases at
these edges and joined the lane's coverage and mutant checks (commit ``225e0bd``);
``lane_signoff_10`` gives the figures with it.
