Project checks on the routed design, sixth run
==============================================

Every project check ran on the routed top of ``top_rtl_2`` (the outbound tap pair,
the scan_out case analysis, and the setup and threshold ECOs of commit ``34a67de``)
with the signed-off lane. The netlists and SPEFs are those that sign-off wrote: the
top's from ``top_signoff_8``, the lane's from ``lane_signoff_4``. The check scripts
are those of commit ``34a67de``::

    make checks LANE_NETLIST=<lane_signoff_4>/layout/final.v TOP_NETLIST=<top_signoff_8>/layout/final.v \
      LANE_SPEF_SS=... LANE_SPEF_FF=... TOP_SPEF_SS=... TOP_SPEF_FF=...

``make checks`` ended with ``checks: 5 passed, 3 failed``.

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                +4.1, +87.1 ps      0 ps         pass
               hold WNS, func SS and FF                 +15.1, +3.8 ps      0 ps         pass
               setup WNS, shift SS and FF               +344.5, +528.8 ps   0 ps         pass
               hold WNS, shift SS and FF                +15.1, +3.8 ps      0 ps         pass
clock report   core_clk insertion                       575.9 ps            650 ps       pass
               core_clk skew, whole hierarchy           158.9 ps            120 ps       fail
               core_clk skew in each partition          15.7 ps             60 ps        pass
               lane_clk insertion, each lane            200.1 ps            380 ps       pass
               lane_clk skew, each lane                 14.1 ps             60 ps        pass
Gray report    largest bit delay, SS and FF             136.3, 63.2 ps      711 ps       pass
               largest bus spread, SS                   8.2 ps              250 ps       pass
utilization    lane                                     62.8%               62%          fail
               top                                      39.7%               62%          pass
threshold mix  SLVT share of the top and design         27.0%, 24.4%        28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     every chain of both levels shifts        40 of 40            all          pass
               top chain length                         up to 2,660 flops   2,000        fail
four-state     control outputs unknown after reset      none                none         pass
=============  =======================================  ==================  ===========  ======

Flat timing now passes in every scene. The -5.0 ps of ``checks_final_5`` on the
bounded scan_in path into lane 3 is gone with the new placement. The same check on
``top_rtl_1`` with ``top_signoff_7``'s parasitics read the same clock, Gray, channel
and scan figures, setup +11.0 ps at SS, and an SLVT share of 33.1% at the top,
which the threshold ECO of ``top_rtl_2`` brought to 27.0%.

The top's registers sit at 414.5 to 480.6 ps, the SRAM clock pins at 380.0 to
420.4 ps and the partitions' registers at 482.2 to 538.9 ps (midpoints of early and
late). Without the SRAM pins the spread is 124.4 ps. The partitions still sit late
because the lane's views understate its clock latency (``runs/top_closure_1.rst``).

The lane's utilization and the top's chain lengths are those of ``checks_final_5``.
