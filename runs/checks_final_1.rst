Project checks on the routed design, first run
==============================================

The flat timing and clock checks ran on the routed top of ``top_integrated_1``
(sign-off's exported netlist and SPEF of ``top_signoff_1``) with the routed lane of
``lane_route_2`` in all four partitions (its DEF's extraction for both corners).
The top had been routed with scan_in as a false path in functional mode, and the
checks read the constraints of commit ``b31e7e7``, which bound scan_in to 711 ps.

Flat timing
-----------

=====  ======  ==============  ==============
mode   corner  setup WNS (ps)  hold WNS (ps)
=====  ======  ==============  ==============
func   SS      -245.6          -12.9
func   FF      +98.0           -22.0
shift  SS      +298.4          +15.1
shift  FF      +501.8          -19.8
=====  ======  ==============  ==============

The setup misses at SS are of two kinds. The worst (-245.6 ps down to -84 ps) are
scan_in's wires to far chain heads, which the flow of this build did not repair
because they were a false path then; the flow now times them. The rest (about
-65 ps) end at the store's skid registers and burst control's grant registers
behind the tap and MAC ports. The hold misses are at output ports (mac_grant_ready,
eq_sample_data). Every miss is on a port path. Sign-off of the top alone, against
the partitions' views, passes these in every scene (+7.2 ps setup, +7.1 ps hold). A
flat run takes the mean clock arrival of each budget over every register of the
hierarchy, the partitions' too, while the budgets count from the mean arrival at
the top's own port registers, so port paths move by the difference. The flat check
therefore still fails, and its port paths need a reference of their own before
its figures can be used.

Clock report
------------

==============================  ========  ======  ======
figure                          measured  limit   result
==============================  ========  ======  ======
core_clk insertion              624.5 ps  650 ps  pass
core_clk skew, whole hierarchy  414.3 ps  120 ps  fail
core_clk skew in a partition    405 to    60 ps   fail
                                414 ps
lane_clk insertion              199.4 ps  380 ps  pass
lane_clk skew                   14.1 ps   60 ps   pass
==============================  ========  ======  ======

The core_clk skew figures count the partitions' 2,570 lane_clk registers behind
the clock mux as core_clk sinks (the earliest sink is an elastic buffer word), so
they are not the skew of the core_clk registers. The flow's own report gives the
top's core_clk registers 569 to 607 ps and the partition's 206 to 220 ps behind its
pin. The check's sink selection is a fault of the check and is open.

Not run
-------

The Gray report, utilization, threshold mix, channels, scan shift and four-state
checks were not rerun on the routed design. The scan shift check would fail the
top's chains of up to 2,658 flops against its 2,000-flop limit.
