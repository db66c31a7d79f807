Lane sign-off, third run
========================

The third whole sign-off of ``bacq_lane`` ran with ``signoff run
signoff/bacq_lane.toml -j 4 --record`` on the routed lane of the integrated build
(lane flow, RTL and constraints of commit ``b31e7e7``, bench of ``8d36991``). It took
55 minutes. Every check passed, and the run wrote ``runs/signoff.csv``, the figures
that later runs are compared with. It failed only on the project's own pending row
``bacq_lane:record``, under which nothing failed any more, so the row is removed.

::

    PASS  placement, size, structure, design, crossings, grid, lvs, equiv, routing
    PASS  parasitics, electrical, corners, power, ir, bench, exceptions, constrained
    PASS  slack        36 of 36 items passed
    PASS  clocks, sdc, coverage, rtl, drc, gatesim, mutants
    N/A   frozen, rebuilt, antenna, macros, levels, goals, faults
    FAIL  record       fail pending/*: nothing fails under the pending row bacq_lane:record: remove the row

Figures
-------

===================  ===========
figure               value
===================  ===========
synthesized cells    69,258
core area            18,526 um2
cell area            11,580 um2
power                32.70 mW
setup slack          +11.6 ps
hold slack           +4.7 ps
timed endpoints      47,142
samples per cycle    128
===================  ===========

The DRC deck ran on 40 of the die's 200 windows, as the command draws them, and
18,416 markers lie in 13 rules that stock blocks also break, which the command does
not judge.
