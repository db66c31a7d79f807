Project checks on the routed design, seventh run
================================================

Every project check ran on the routed top of ``top_reset_2`` (the reset repair and
the slew ECO) with the lane of ``lane_signoff_6``. The netlists and SPEFs are those
that sign-off wrote: the top's from its ``--only electrical`` run on ``top_reset_2``,
whose extraction the whole run ``top_signoff_9`` repeats, and the lane's from
``lane_signoff_6``::

    make checks LANE_NETLIST=<lane_signoff_6>/layout/final.v TOP_NETLIST=<top electrical run>/layout/final.v \
      LANE_SPEF_SS=... LANE_SPEF_FF=... TOP_SPEF_SS=... TOP_SPEF_FF=...

``make checks`` ended with ``checks: 4 passed, 4 failed``.

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                +0.7, +81.5 ps      0 ps         pass
               hold WNS, func SS and FF                 +15.1, -0.8 ps      0 ps         fail
               setup WNS, shift SS and FF               +374.6, +580.3 ps   0 ps         pass
               hold WNS, shift SS and FF                +15.1, -3.7 ps      0 ps         fail
clock report   core_clk insertion                       632.2 ps            650 ps       pass
               core_clk skew, whole hierarchy           162.9 ps            120 ps       fail
               core_clk skew in each partition          15.7 ps             60 ps        pass
               lane_clk insertion, each lane            200.1 ps            380 ps       pass
               lane_clk skew, each lane                 14.1 ps             60 ps        pass
Gray report    largest bit delay, SS and FF             136.3, 63.2 ps      711 ps       pass
               largest bus spread, SS                   8.2 ps              250 ps       pass
utilization    lane                                     62.8%               62%          fail
               top                                      39.5%               62%          pass
threshold mix  SLVT share of the top and design         20.8%, 22.2%        28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     every chain of both levels shifts        40 of 40            all          pass
               top chain length                         up to 2,762 flops   2,000        fail
four-state     control outputs unknown after reset      none                none         pass
=============  =======================================  ==================  ===========  ======

Two hold paths into the partitions miss at FF. Both end at a register whose clock
inside the partition arrives about 95 ps after the launching register's at the top,
and the top's hold repair, which times the partitions by their views, saw them met::

    u_lane1/rst_n$_DFF_P_/D (SDFHx4_ASAP7_75t_R)                       410.2  409.4   -0.8 (VIOLATED)   func FF
    u_lane2/u_accumulate.group_p[2][3][5]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)  428.1  424.5   -3.7 (VIOLATED)   shift FF

The first is the top's reset hop ``lane_core_rst_n[1]`` into the partition's
registered core_rst_n, the second runs from scan_in[28] to a chain head. Both are
the known understatement of the partition's clock latency in its views
(``runs/top_closure_1.rst``), which also sets the hierarchy's skew. The top's clock
tree came out later than in ``top_rtl_2`` (insertion 632.2 ps against 575.9 ps), and
flat setup at SS is down to +0.7 ps. A repair would give the paths into the
partitions' pins the hold margin that the views leave out. It is not made here.
