Top sign-off, second run
========================

The whole sign-off ran on the routed top of ``top_port_buffers_3`` (flow of commit
``1f79ad8``, every port buffered, die 844.56 x 211.138 um) with the rebuilt lane's
views, alone on the machine apart from the runs named below, with ``-j 2`` and
``--record``. It started at 02:34 and had not ended when the session closed, so it
gives no verdict and wrote no ``runs/signoff.csv``. The items it had judged:

::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    10 of 10 items passed
    PASS  bench        20 of 20 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  placement    4 of 4 items passed
    FAIL  mutants      2 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        8 of 8 items passed
    FAIL  lvs          1 of 3 items passed
    FAIL  electrical   6 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        41 of 42 items passed
    PASS  corners      11 of 11 items passed
    FAIL  ir           0 of 2 items passed

Setup and hold pass in every scene but one::

    fail setup/func/SS: -0.004162 ns (at least 0), mac_grant_data[21] to u_burst.grant_data_q[21]$_DFF_P_/D; 3 of 45522 endpoints miss, by 0.01067 ns in all

The flow's extraction of the same DEF read +5.4 ps on the top alone, so sign-off
reads these MAC port paths about 10 ps worse, and the flat check of
``runs/checks_final_3.rst`` missed on the same endpoints by 4.0 ps. The routed setup
ECO aims at a 5 ps margin, which is too little for this spread.

The electrical misses are two scan_out port buffers::

    fail slew/func/SS: 4 pins over; worst port_buffer62144/Y 0.6029 ns (at most 0.32), port_buffer62138/Y 0.5433 ns (at most 0.32)
    fail capacitance/shift/SS: 1 pins over; worst port_buffer62144/Y 93.97 fF (at most 92.16)

They drive scan_out[6] and scan_out[0]. Each is inserted after the chain's scan_out
gate, which stands at the chain's last flop, and is kept from the repairs, so it
drives the whole wire to the south pin. The partition places and repairs its scan
outputs with the scan enables free of case analysis, and the top needs the same.

The mutant check caught enough mutants and failed only on the pending row that the
work tree of this run still had; the row is gone since. The power note says that
the partitions' and SRAMs' power comes from their Liberty alone, so power and IR
drop are estimates.

LVS and the GDS merge
---------------------

The first LVS failed before tracing::

    fail gds/cells: 1 cells differ between the GDS and the database: bacq_lane is not drawn as in its library

The router's GDS merge had added the partition file's copies of the kit's cells to
the top's own, so every standard cell inside the partitions was drawn twice (146
shapes in BUFx2_ASAP7_75t_L against 73). The top now streams the partitions empty
and ``scripts/merge_gds.py`` puts the partition's file in, each of its cells
replacing the top's cell of the same name. A second LVS run (``--only lvs``) on
that GDS passed the cell comparison and failed two items::

    fail gds/wires: 22776 wires, vias or pins of the database are missing from the GDS: on M4 at 424.352 43.266 um ...
    fail wells: 704 n-wells reach no tap (fill every row): 712.584,184.758 um, 712.584,179.898 um ...

The missing shapes came from one generated via, VIA_VIA45_1_2_58_58, which both
levels define with different sizes (the top's on the SRAM grid is 0.384 um tall, the
partition's 0.184 um), so the partition's copy replaced the top's. The merge now
renames a partition cell whose name the top uses for other content. The n-well
items lie inside partition u_lane3 at x = 712.584 um (98.28 um into the partition),
where the partition's own LVS reports no fault. Their cause has not been found.

A third LVS run (``--only lvs``) on the renamed merge passed 6 of 7 items, the
wires among them, and still failed the wells as above.

IR drop
-------

::

    fail drop/VDD: 6.6896 % (at most 1.2), 46.8 mV at load_slew67155 (281.259, 109.62)
    fail drop/VSS: 7.5063 % (at most 1.2), 52.5 mV at max_length78120 (812.592, 119.61)
    note: static, with ideal supplies: VDD over its 41 pin shapes on M7; VSS over its 39 pin shapes on M7

The supply enters only at the M7 straps' pin shapes, so the drop is that of the
straps along the die. The top's feed points over its M7 grid are not modelled yet.

Not judged
----------

DRC (31 of its windows had run), clocks, sdc, constrained, exceptions,
routing, levels, goals, faults and record had not been judged when the session closed. The routed-level gate of the same layout
reads +5.4 ps setup and +7.1 ps hold from the DEF's extraction, and CI's early run
of the placed top passes sdc, constrained and exceptions.
