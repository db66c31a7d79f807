Project checks on the routed design, ninth run
==============================================

Every project check ran on the routed top of ``top_ls_3`` with the lane of
``lane_ls_1``, the layouts with the lanes' least-squares phase decision. The
netlists and SPEFs are those that sign-off wrote in its whole runs on these
layouts (the top's ``top_signoff_12``, which ended later out of memory, had
written them; the lane's ``lane_signoff_8``)::

    make checks LANE_NETLIST=<lane run>/layout/final.v TOP_NETLIST=<top run>/layout/final.v \
      LANE_SPEF_SS=... LANE_SPEF_FF=... TOP_SPEF_SS=... TOP_SPEF_FF=...

The netlist and SPEF variables must be given: left out, the top's netlist resolves
to the synthesized one. ``make checks`` ended with ``checks: 6 passed, 2 failed``,
in 6 minutes 18 seconds.

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                +1.4, +65.7 ps      0 ps         pass
               hold WNS, func SS and FF                 +12.6, +2.9 ps      0 ps         pass
               setup WNS, shift SS and FF               +333.2, +610.6 ps   0 ps         pass
               hold WNS, shift SS and FF                +12.6, +2.9 ps      0 ps         pass
clock report   core_clk insertion                       566.5 ps            650 ps       pass
               core_clk skew, whole hierarchy           99.8 ps             120 ps       pass
               core_clk skew in each partition          17.3 ps             60 ps        pass
               lane_clk insertion, each lane            182.4 ps            380 ps       pass
               lane_clk skew, each lane                 9.4 ps              60 ps        pass
Gray report    largest bit delay, SS and FF             126.3, 58.4 ps      711 ps       pass
               largest bus spread, SS                   6.1 ps              250 ps       pass
utilization    lane                                     74.7%               62%          fail
               top                                      40.5%               62%          pass
threshold mix  SLVT share of a lane, the top, design    17.2, 16.9, 17.1%   28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     every chain of both levels shifts        40 of 40            all          pass
               top chain length                         up to 2,771 flops   2,000        fail
four-state     control outputs unknown after reset      none                none         pass
=============  =======================================  ==================  ===========  ======

The worst setup paths at SS in func are eq_tap_in_data[137] into
u_store.in_data_q[137] (+1.4 ps), the same path that sign-off reads at +1.2 ps, and
the reset gate of mac_grant_ready (171.7 ps against 174 ps). The hierarchy skew
meets its limit for the first time: the top's registers lie at 460.1 to 526.0 ps,
the partitions' at 462.9 to 527.7 ps and the SRAM clock pins at 427.9 to 477.7 ps.

The placed design holds 542,182 cells: 92,518 in each partition and 172,110 at the
top, fill aside. The lane's cells fill 74.7% of its core after routing (13,774 um2
of cells, 56.5 um2 of taps), and the top's eight chains hold 2,765 to 2,771 flops
(22,162 in all). Both stand in ``signoff/pending`` as ``lane_utilization`` and
``top_scan_chains``; the checks count a listed figure as a failure.
