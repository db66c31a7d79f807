Project checks on the routed design, eighth run
===============================================

Every project check ran on the routed top of ``top_views_2`` (partition views from
the DEF's extraction) with the lane of ``lane_signoff_6``, whose layout
``lane_signoff_7`` judged again unchanged. The netlists and SPEFs are those that
sign-off wrote: the top's from its ``--only electrical`` run on ``top_views_2``, and
the lane's from ``lane_signoff_6``::

    make checks LANE_NETLIST=<lane_signoff_6>/layout/final.v TOP_NETLIST=<top electrical run>/layout/final.v \
      LANE_SPEF_SS=... LANE_SPEF_FF=... TOP_SPEF_SS=... TOP_SPEF_FF=...

``make checks`` ended with ``checks: 5 passed, 3 failed``.

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                +1.1, +66.9 ps      0 ps         pass
               hold WNS, func SS and FF                 +15.1, +4.7 ps      0 ps         pass
               setup WNS, shift SS and FF               +341.3, +601.3 ps   0 ps         pass
               hold WNS, shift SS and FF                +15.1, +4.7 ps      0 ps         pass
clock report   core_clk insertion                       629.7 ps            650 ps       pass
               core_clk skew, whole hierarchy           153.3 ps            120 ps       fail
               core_clk skew in each partition          15.7 ps             60 ps        pass
               lane_clk insertion, each lane            200.1 ps            380 ps       pass
               lane_clk skew, each lane                 14.1 ps             60 ps        pass
Gray report    largest bit delay, SS and FF             136.3, 63.2 ps      711 ps       pass
               largest bus spread, SS                   8.2 ps              250 ps       pass
utilization    lane                                     62.8%               62%          fail
               top                                      39.8%               62%          pass
threshold mix  SLVT share of the top and design         16.5%, 20.7%        28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     every chain of both levels shifts        40 of 40            all          pass
               top chain length                         up to 2,762 flops   2,000        fail
four-state     control outputs unknown after reset      none                none         pass
=============  =======================================  ==================  ===========  ======

Flat hold at FF, which missed on two paths into the partitions in ``checks_final_7``,
now holds 4.7 ps in both modes. The worst setup paths at SS in func are the reset
gate of mac_grant_ready (172.9 ps against 174 ps) and scan_in into the partitions'
chain heads (1.8 ps in hand). The hierarchy skew fell from 162.9 ps to 153.3 ps and
stays over its limit: its earliest sinks are the SRAM clock pins (437.1 to 508.8 ps),
which the flow clocks ahead of the registers, and the latest are the top's registers
(490.2 to 590.4 ps); the partitions' registers lie at 520.7 to 561.3 ps. The three
failing figures stand in ``signoff/pending`` as ``clock_skew``, ``lane_utilization``
and ``top_scan_chains``.
