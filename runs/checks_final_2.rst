Project checks on the routed design, second run
===============================================

Every project check ran on the routed lane and top that the flow builds from the
design, flow and constraints of commit ``d298302`` (unchanged up to the run). The
netlists are those of the flow's final stage (``build/bacq_lane/final.v`` and
``build/bacq_top/final.v``). The SPEF of each level was extracted for this run
from its final DEF with ``scripts/extract_spef.tcl``, and one file serves both
corners because the kit has one set of RC rules. The utilization and channel
checks read the final DEFs and the lane's abstract. The check scripts were those
of commit ``120f58d``. A dry run of each target showed that no layout stage would
run, and each was called as

.. code-block:: sh

   make TARGET LANE_NETLIST=... TOP_NETLIST=... LANE_SPEF_SS=... LANE_SPEF_FF=... \
     TOP_SPEF_SS=... TOP_SPEF_FF=... LANE_DEF=build/bacq_lane/final.def \
     TOP_DEF=build/bacq_top/final.def CHECKS=... RESTAMP=0

Results
-------

=============  =======================================  ==================  ===========  ======
check          figure                                   measured            limit        result
=============  =======================================  ==================  ===========  ======
flat timing    setup WNS, func SS and FF                +6.0, +98.0 ps      0 ps         pass
               hold WNS, func SS and FF                 +15.1, +4.7 ps      0 ps         pass
               setup WNS, shift SS and FF               +338.9, +524.6 ps   0 ps         pass
               hold WNS, shift SS and FF                +15.1, +4.7 ps      0 ps         pass
clock report   core_clk insertion                       551.2 ps            650 ps       pass
               core_clk skew, whole hierarchy           140.2 ps            120 ps       fail
               core_clk skew in each partition          15.7 ps             60 ps        pass
               lane_clk insertion, each lane            199.4 ps            380 ps       pass
               lane_clk skew, each lane                 14.1 ps             60 ps        pass
Gray report    largest bit delay, SS and FF             136.3, 59.2 ps      711 ps       pass
               largest bus spread, SS and FF            8.2, 5.0 ps         250 ps       pass
utilization    lane                                     62.8%               62%          fail
               top                                      40.8%               62%          pass
threshold mix  SLVT share of lane, top and design       22.9, 19.4, 21.7%   28%          pass
channels       each of the three channels               7.776 um            10 um        pass
scan shift     longest of the lane's 8 chains           1,464 flops         2,000 flops  pass
               longest of the top's 40 chains           2,658 flops         2,000 flops  fail
               chains shifted with the traced length    48 of 48            all          pass
four-state     edges with a control output unknown      0                   0            pass
=============  =======================================  ==================  ===========  ======

Every check also failed its bad input in ``make checks-selftest``:

=============  ===================================================================
check          result on the bad input
=============  ===================================================================
flat timing    setup WNS -394.0 ps at func SS
clock report   core_clk insertion 1,251.2 ps
Gray report    bit 2 of lane 1 at 2,075.2 ps, spread 1,947.3 ps
utilization    lane at 70.0%
threshold mix  66.7% SLVT in each partition
channels       20.304 um between each pair of partitions
scan shift     chain 5 tied to a constant, 121 of 256 bits wrong
four-state     eq_tap_out_valid, eq_tap_in_ready and mac_grant_ready unknown
=============  ===================================================================

Flat timing
-----------

The first run's port path misses came from the reference of the port budgets. The
SDC counts each budget from a register near the mean clock arrival, and in a flat
session that mean runs over every register of the hierarchy. The session also read
the SDC before the SPEF, so it chose the reference without wires. On this build it
took ``u_lane2/u_elastic.read_data[100]``, whose arrival is 502.3 ps with the SPEF,
while the top's own registers average 428.8 ps. Port paths thus moved by 73.5 ps
against the top's sign-off, where the partitions are views and only the top's
registers count.

The check now reads the SDC with the budgets on the clock edge, and once the
parasitics are in, it restates every budget of core_clk and hclk from the top
register nearest the mean of the top's own registers. The lane clocks keep their
budgets at the pin. It fails if a budget is left on the clock edge. The log shows
the choice::

   flat_timing: core_clk budgets from u_quad_y.stage_i[77]$_DFF_P_/CLK at 428.8 ps,
     top mean 428.8 ps over 20039 registers, whole hierarchy 471.0 ps over 56595
   flat_timing: core_clk restated 2992 port budgets

A session of the top alone against the lane's SS view gave the SDC's own mean as
428.7 ps for core_clk and 322.3 ps for hclk (the check takes 321.1 ps).

On the same inputs:

=====  ======  ============  ============  ===========  ===========
mode   corner  setup before  setup after   hold before  hold after
=====  ======  ============  ============  ===========  ===========
func   SS      -67.4 ps      +6.0 ps       -9.1 ps      +15.1 ps
func   FF      +98.0 ps      +98.0 ps      -15.6 ps     +4.7 ps
shift  SS      +338.9 ps     +338.9 ps     -11.5 ps     +15.1 ps
shift  FF      +524.6 ps     +524.6 ps     -18.1 ps     +4.7 ps
=====  ======  ============  ============  ===========  ===========

The worst misses before were port paths (mac_grant_data into
``u_burst.grant_data_q`` for setup, and the eq_sample_data outputs for hold in both
modes). The worst setup path is now inside the
solver (``u_solver.pair_coef``). The worst port paths in functional mode are +13.3 ps
for setup (mac_grant_data[7] at SS) and +27.4 ps for hold (eq_tap_in_data[3] at FF).

Clock report
------------

``all_registers -rise_clock core_clk`` lists the partitions' lane_clk registers as
well, because it ignores the case analysis that blocks core_clk at each partition's
clock mux. The report now counts a register as a sink of a clock only where the
timer carries that clock to its pin, and it fails on a pin that carries two clocks.
On this build 11,508 listed registers were left out of core_clk.

================================  ============  ==========
figure                            before        after
================================  ============  ==========
core_clk skew, whole hierarchy    345.8 ps      140.2 ps
core_clk skew in a partition      311.6 to      15.7 ps
                                  345.8 ps
================================  ============  ==========

The whole-hierarchy skew still misses its limit, and the cause lies in the layout.
The midpoints of the clock arrival fall into three groups:

===================  ======  ==================
group                sinks   midpoints (ps)
===================  ======  ==================
top registers        20,039  406.3 to 465.0
SRAM clock pins      13      374.8 to 442.0
partition registers  36,556  465.2 to 515.0
===================  ======  ==================

The registers alone span 108.7 ps. The SRAMs are clocked ahead of their registers on
purpose, but the clocking plan counts their pins in the 120 ps, and the earliest
lies 140.2 ps before the latest partition register.

Other faults found and fixed
----------------------------

The routed netlists have port and slew buffers on scan_mode, so the scan shift
trace did not recognize the scan_mode gate in front of each scan_out and traced no
chain. It now looks through buffers on that input. The channel check's bad input
had placed the partitions 20.3 um apart for the earlier, narrower lane outline and
made them overlap with the current one. It now places them 20.3 um apart again.

Open
----

- core_clk skew over the hierarchy, 140.2 ps against 120 ps, set by the early SRAM
  clock pins.
- Lane utilization 62.8% against 62% (11,580.1 um2 of cells and 56.5 um2 of taps
  over a core of 18,525.6 um2).
- The top's chains 0 to 7 hold 2,657 and 2,658 flops against the 2,000-flop limit.
  Every chain of both levels still shifted its pattern with the traced length and
  inversion.

Every check ran. The four partitions take one lane netlist and SPEF, so their
figures are equal. Because the good input also fails on the hierarchy's skew, the
clock report's self-test now rests on the insertion alone. The flat check's
reference counts the rising-edge flops only, which gives hclk 1.2 ps less than the
SDC's own mean in the top's session.
