Whole top sign-off on top_views_2 (top_signoff_10)
==================================================

The top's whole run on ``top_views_2``, with the bench lists that hold the detection
run and the shift constraints that hold core_rst_n at 1, ran from 14:15 to 15:41 at
8 jobs with ``--record``, alone on the machine but for the project's checks::

    SIGNOFF OPEN bacq_top (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, ir, constrained, levels

Every failing item stands on a pending row. *sdc*, which failed in ``top_signoff_9``
on the 5 ns shift bound, passes 27 of 27 with core_rst_n held at 1 in shift.

===========================  ===============  ================================
figure                       top_signoff_9    top_signoff_10
===========================  ===============  ================================
layout                       top_reset_2      top_views_2
verdict                      FAIL (sdc)       OPEN
setup, worst (func SS)       +0.13 ps         +1.05 ps, core_rst_n to
                                              mac_grant_ready
hold, worst (FF)             +4.98 ps         +7.16 ps
static drop VDD / VSS        6.57% / 7.18%    7.01% / 7.04%
power at the workload        304.9 mW         305.5 mW
cell area                    22,036 um2       22,413 um2
wire length                  2.066 m          2.109 m
bench runs passing           12 of 12         11 of 12 (detection fails)
coverage, mutants            99.4% / 97.9%,   not measured (detection)
                             29 of 30
===========================  ===============  ================================

The open items:

- *bench*, *gatesim*: the detection run fails on the RTL and on both netlists, as
  listed (``runs/detection_limit_1.rst``).
- *coverage*, *mutants*: cannot be measured while a run fails.
- *ir*: 7.01% on VDD and 7.04% on VSS against 1.2%.
- *constrained*: the 32 scan_out ports of the partitions in shift, which sign-off times
  through the partitions' functional view alone (the ``tool:`` row; still so in
  signoff 1.6d). The flat timing check times them (``checks_final_8``).
- *levels*: the lane's own run, ``lane_signoff_7``, is open.

The worst setup end is the reset gate of mac_grant_ready, with 1.05 ps in hand at
SS, the same path that flat timing reads at 1.1 ps.
