Whole lane sign-off with the detection run in the bench (lane_signoff_7)
========================================================================

The lane's whole run after the bench lists took the preamble detection runs in as
the run ``detection`` (with ``late_taps`` and ``tap_handshake`` joined as ``taps``)
ended::

    SIGNOFF OPEN bacq_lane (not signed off): 22 passed; open: bench, coverage, mutants, gatesim

The lane's layout is unchanged, and every layout, timing, electrical, power, DRC,
LVS and equivalence figure is that of ``lane_signoff_6`` (setup +11.6 ps, hold
+4.7 ps, static drop 0.62%, 32.7 mW). The four open checks all come from the
detection run, which fails at seed 1 as on the RTL before, and each stands on its
pending row:

- *bench*: 11 of 12 runs pass; ``detection`` fails ("burst 44: its search ends
  before the estimation window", the bench's error limit in the noise part, after
  the rotation and rotation_dc parts have failed).
- *gatesim*: the same run fails on the synthesized and the routed netlist.
- *coverage* and *mutants*: neither can be measured, since every run must pass with
  no mutant on. Without the detection run the other eleven runs reach 100% of lines
  and 97.9% of branches, the same as before.

The run took from 13:34 to 14:12 at 6 jobs, beside the top's layout.
