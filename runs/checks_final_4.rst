Project checks on the routed design, fourth run
===============================================

Every project check ran on the routed top of ``top_splice_1`` (flow of commit
``7f28945``) with the signed-off lane (``lane_signoff_3``). The netlists and SPEFs are
those that sign-off wrote: the top's from the whole run ``top_signoff_3``, the lane's
from ``lane_signoff_3``; one file serves both corners. The check scripts are those of
commit ``7f28945``. The inputs were passed on the command line::

    make checks LANE_NETLIST=<lane_signoff_3>/layout/final.v TOP_NETLIST=<top_signoff_3>/layout/final.v \
      LANE_SPEF_SS=... LANE_SPEF_FF=... TOP_SPEF_SS=... TOP_SPEF_FF=...

``make checks`` ended with ``checks: 4 passed, 4 failed`` after 9 minutes.

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                -5.0, +87.1 ps      0 ps         fail
               hold WNS, func SS and FF                 +15.1, +4.7 ps      0 ps         pass
               setup WNS, shift SS and FF               +293.9, +488.2 ps   0 ps         pass
               hold WNS, shift SS and FF                +15.1, +4.7 ps      0 ps         pass
clock report   core_clk insertion                       574.0 ps            650 ps       pass
               core_clk skew, whole hierarchy           186.8 ps            120 ps       fail
               core_clk skew in each partition          15.7 ps             60 ps        pass
               lane_clk insertion, each lane            200.1 ps            380 ps       pass
               lane_clk skew, each lane                 14.1 ps             60 ps        pass
Gray report    largest bit delay, SS and FF             136.3, 63.2 ps      711 ps       pass
               largest bus spread, SS                   8.2 ps              250 ps       pass
utilization    lane                                     62.8%               62%          fail
               top                                      40.5%               62%          pass
threshold mix  SLVT share of the top and design         24.7%, 23.6%        28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     every chain of both levels shifts        40 of 40            all          pass
               top chain length                         up to 2,658 flops   2,000        fail
four-state     control outputs unknown after reset      none                none         pass
=============  =======================================  ==================  ===========  ======

Flat timing
-----------

Three endpoints miss setup at SS in functional mode::

    scan_in -> u_lane3/u_accumulate.delay[0][84]/SI   required 672.6  arrival 677.6  -5.0
    u_store.tap_state[0]/D                            required 1149.0 arrival 1150.3  -1.3
    u_store.g_commit[0].u_commit_gate.u_icg/ENA       required 1043.1 arrival 1043.9  -0.8

The first is scan_in into lane 3's first chain flop, bounded to 711 ps in functional
mode, as in ``checks_final_3``. The top alone, timed from the DEF's extraction by
the routed-level gate, misses by 8.7 ps on the eq_tap_out_ready paths into the tap
output registers, which the flat run meets. The flat run restates the port budgets
from the top register nearest the mean arrival; why the two differ on these paths
has not been studied.

Clocks
------

The insertion fell from 639.3 ps to 574.0 ps. The top's registers now sit at 419.5
to 477.3 ps and the partitions' registers at 495.1 to 536.4 ps, so the whole
hierarchy spans 186.8 ps (142.4 ps in ``checks_final_3``). The tree builder balances
the top's registers against the partitions' clock pins plus the latency of the lane's
timing view. The lane's own registers read the same latency under the layout tool's
extraction and under sign-off's (mean 206.7 ps and 206.6 ps, timed alone at SS), so
the view is not what moved. (Corrected in ``checks_final_5``: timed the same way, the extraction that the views
are written from, the routed database's own, reads the lane's registers at a mean late
arrival of 134.9 ps against 188.5 ps from sign-off's SPEF, so the views understate the
lane's latency.) The flow's own report after the tree put the top's
registers at 510.1 to 554.0 ps, from wire estimates, against 419.5 to 477.3 ps here
from the extraction: the estimate of the top's clock wires runs about 75 ps long, and
a balance struck against it leaves the partitions late once the wires are routed. The
SRAM clock pins (349.6 to 464.4 ps) are tapped early on purpose for their read
paths.

Scan
----

Every chain of both levels shifts with its traced length and inversion. The top's
chain 7 now holds two lockup latches, where its hclk run is spliced into its
core_clk run, and the top's eight chains hold up to 2,658 flops against 2,000,
because the top has 21,263 flops for its eight ports.
