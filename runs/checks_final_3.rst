Project checks on the routed design, third run
==============================================

Every project check ran again on the routed top of ``top_port_buffers_3`` (flow of
commit ``1f79ad8``, every port buffered) with the routed lane of the same rebuild as
``checks_final_2``. The top's SPEF is the routed-level gate's extraction of that
run's final DEF, and the lane's is an extraction of its final DEF. One file serves
both corners. The check scripts are those of commit ``120f58d``. Inputs were passed
on the command line as in ``checks_final_2``, and ``make checks`` ended with
``checks: 4 passed, 4 failed``.

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                -4.0, +87.1 ps      0 ps         fail
               hold WNS, func SS and FF                 +15.1, +4.7 ps      0 ps         pass
               setup WNS, shift SS and FF               +204.3, +459.5 ps   0 ps         pass
               hold WNS, shift SS and FF                +15.1, +4.7 ps      0 ps         pass
clock report   core_clk insertion                       639.3 ps            650 ps       pass
               core_clk skew, whole hierarchy           142.4 ps            120 ps       fail
               core_clk skew in each partition          15.7 ps             60 ps        pass
               lane_clk insertion, each lane            200.1 ps            380 ps       pass
               lane_clk skew, each lane                 14.1 ps             60 ps        pass
Gray report    largest bit delay, SS and FF             136.3, 63.2 ps      711 ps       pass
               largest bus spread, SS and FF            8.2, 5.0 ps         250 ps       pass
utilization    lane                                     62.8%               62%          fail
               top                                      39.9%               62%          pass
threshold mix  SLVT share of the top and design         15.1%, 20.1%        28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     every chain of both levels shifts        40 of 40            all          pass
               top chain length                         up to 2,658 flops   2,000        fail
four-state     control outputs unknown after reset      none                none         pass
=============  =======================================  ==================  ===========  ======

Flat timing
-----------

The top alone meets setup by +5.4 ps at SS from the same extraction, but the flat
run misses by up to 4.0 ps on two kinds of path::

    u_burst.grant_data_q[21]/D               required 1154.4  arrival 1158.3  -4.0
    scan_in[37] -> u_lane3/u_accumulate.delay[0][84]/SI
                                             required  672.6  arrival  676.3  -3.7

The first are MAC input port paths into burst control. The flat check takes the
top register nearest the mean arrival (510.0 ps) as the budgets' reference, while
sign-off's SDC helper picks its own, so port paths can move by a few picoseconds
between the two. The second is scan_in into lane 3's first chain flop, bounded to
711 ps in functional mode. The top delivers it to the partition pin through the new
port buffer and ten repeaters at 530 ps, and the partition's own path is about 4 ps
slower in the flat run than its timing view says. The routed setup ECO aims at a
5 ps margin at the top alone, which these paths use up. A margin of 10 ps there
would cover both, and has not been run.

Clocks
------

The core_clk insertion grew from 551.2 ps to 639.3 ps with the new floorplan. The
flow's own report gives the top's registers 550 to 590 ps on this tree, about 50 ps
later than on the previous one. The cause of the later tree has not been studied. The hierarchy's skew, 142.4 ps, counts the 13 SRAM clock pins, which
are tapped about 80 ps early on purpose for their read paths.
