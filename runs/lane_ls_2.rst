The partition with the search that runs until the report (lane_ls_2)
=====================================================================

The lane's search was changed so that a detection on the quiet noise before a burst
no longer blinds the lane (Redondo-BurstAcq specification, Timing and attempts).
The reversal test now keeps its own copy of the nine sign words of its anchor, the
anchor test and the sign history run until the report, and the correlator's
matching and the hit counters stop at the detection on a clock gate of their own
(``u_detect_gate``). The partition was laid out anew from synthesis by the flow at
its 196.56 x 95.85 um outline, at commit ``9865d41``, and signed off in
``lane_signoff_11``.

=================================  ==============  ==============
figure                             lane_ls_1       lane_ls_2
=================================  ==============  ==============
cells after synthesis              85,580          86,312
cell area, sign-off (um2)          13,774          14,014
placed cells, sign-off             92,518          93,526
utilization at placement           73.8%           75.0%
utilization, sign-off              74.7%           76.0%
setup, worst (func SS)             +9.7 ps         +3.6 ps
hold, worst (FF)                   +3.0 ps         +1.2 ps
static drop VDD / VSS              0.47% / 0.46%   0.51% / 0.50%
power at the workload              38.2 mW        41.0 mW
=================================  ==============  ==============

The flow's routed ECO ended at -0.3 ps at SS, and the routed-level gate, which times
the DEF's extraction, read +3.4 ps of setup and +6.5 ps and +1.2 ps of hold at SS
and FF::

    route_gate: ss_func setup 3.4 ps, hold 6.5 ps
    route_gate: ff_func setup 97.8 ps, hold 1.2 ps
    route_gate: pass

Sign-off's whole run (``lane_signoff_11``, 4 jobs, 81 minutes) ended in SIGNOFF
PASS with 26 checks passed. The lane's unit bench counts as an extra bench there,
as before: mutants 27 of 30 and 16 of 20, coverage 99.7% of lines and 99.1% of
branches. The final DEF's MD5 begins ``eb12a357``.

What got worse
--------------

- The workload's power rose by 2.8 mW (7%). In each burst the search clock now runs
  about 90 cycles instead of about 15, for the sign history and the anchor test,
  and the 288 flops of the copied sign words load from the free core clock with an
  enable, so their clock pins toggle in every cycle. A clock gate that opens only
  on an anchor would take them off the free clock; it was not laid out.
- Utilization rose from 74.7% to 76.0% with the copy and its 288 enable
  multiplexers, against 62%.
- Hold at FF keeps 1.2 ps.
