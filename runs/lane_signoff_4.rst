Lane sign-off, fourth run
=========================

The fourth whole sign-off of ``bacq_lane`` ran with ``signoff run
signoff/bacq_lane.toml -j 4`` (no ``--record``) on the same routed lane as
``lane_signoff_3``, started from a work tree at commit ``a0685ee`` (lane flow, RTL
and constraints unchanged since ``b31e7e7``); the top flow changes of ``7f28945``
entered the work tree during the run and touch no file that the lane's checks read. It started at 16:35 and ended at 17:53,
partly beside the top's runs. Its record check compared its figures with
``runs/signoff.csv`` and passed, so the lane is signed off::

    PASS  lock, size, design, structure, lvs, grid, crossings, equiv, parasitics
    PASS  electrical, slack (36 of 36), corners, placement, rtl, bench, exceptions
    PASS  constrained, clocks, sdc, power, coverage, routing, ir, drc, gatesim, mutants
    PASS  record       18 of 18 items passed
    N/A   rebuilt, frozen, antenna, macros, levels, goals, faults
    SIGNOFF PASS bacq_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its figures equal those of ``lane_signoff_3``: setup +11.6 ps, hold +4.7 ps, power
32.70 mW, 47,142 timed endpoints, cell area 11,580 um2.
