Top slew and threshold repairs (top_rtl_2)
==========================================

``top_rtl_1`` closed setup in the flow, but two of its figures missed. The whole
sign-off ``top_signoff_7`` failed *electrical* on it, and the project's threshold
check read 33.1% SLVT cells at the top against 28%.

Slew and load
-------------

Sign-off's electrical check found 37 pins over the slew limit and 4 outputs over
their load at SS::

    fail slew/func/SS: 37 pins over; worst scan_out_gate_7/B 3.591 ns (at most 0.32), scan_out_gate_0/B 3.581 ns
    fail capacitance/shift/SS: 4 pins over; worst scan_out_gate_0/Y 113 fF (at most 92.16)

The nets are scan_mode's, which crosses the die from its port buffer to the
partitions, the clock muxes and the top's scan_out gates, the partitions' scan_out
nets to their port buffers, and parts of scan_en's tree. The placement's estimate
saw these nets within their limits, and the routed ECO judges slew and load by the
router's own extraction, which reads long routed nets at a fraction of their
capacitance. In ``top_fill_1`` the placement had happened to buffer them.

The setup ECO, which already times the routed top from the DEF's extraction, now
repairs slew and load before setup. It buffered the long nets, and the
re-extraction after its routing read setup at -76.5 ps, which the threshold ECO's
swaps to SLVT (201 cells on 53 paths) brought back to +6.6 ps.

Threshold share
---------------

The repairs of placement and the tree swap thresholds freely. After its swaps to
SLVT, the threshold ECO now takes cells whose outputs keep 40 ps of setup slack at
SS back to their LVT twins, most slack first, until the top's SLVT share is 27%.
Cells on clock nets keep their thresholds, and a cell on a path that then ends
within 5 ps would take SLVT again (none did).

Results
-------

Figures of the flow at SS in functional mode on the DEF's extraction, and of the
project's quick check of slew and load (``report_check_types`` on the final
database with the DEF's extraction, functional mode at SS).

=================================  ======================  ======================
figure                             top_rtl_1               top_rtl_2
=================================  ======================  ======================
setup, hold (SS)                   +11.4 ps, +19.6 ps      +6.6 ps, +19.6 ps
hold (FF)                          +7.2 ps                 +7.2 ps
slew and load violations           24                      0
SLVT share of the top              33.1%                   27.0%
cells                              174,074                 174,783
router DRC, wiring faults          0, 0                    0, 0
=================================  ======================  ======================

The routed-level gate passes on ``top_rtl_2`` (setup +6.6 ps at SS and +77.1 ps at
FF in func, +316.3 ps and +528.8 ps in shift; hold +19.6 ps and +7.2 ps), and its
routed netlist is proved equal to the RTL. The flow at the commit of these changes
rebuilt ``top_rtl_2`` from ``top_rtl_1``'s routed ECO byte for byte (final DEF MD5
``95a7d8d2``).

What failed or went unchecked
-----------------------------

- Sign-off's partial run ``top_signoff_8`` on ``top_rtl_2`` passes electrical (13
  of 13) and slack (42 of 42). No whole run has judged ``top_rtl_2``.
- The threshold recovery swaps by the slack at a cell's output in functional mode.
  Shift mode has over 300 ps of setup slack, and hold was checked in both modes
  after the swaps.
