First routed tops
=================

These runs took the top from placement through clock trees, hold repair,
routing, a routed ECO, fill and GDS for the first time, on the upright-SRAM
floorplan and against the routed partition's own abstract and views. They
decided the power grid at the SRAM and partition edges, the clock buffers, the
order of the mode sessions and the extraction that the routed top is judged by.

Router violations
-----------------

The first route (``top_route_v6``) left 432 violations, 404 of them V6 cut
spacing. Where a core M6 strap crossed M7 over a partition or an SRAM, the
macro grid added one-row via arrays at both edges of the strap beside the core
grid's own three-row array::

  violation type: Cut Spacing
    srcs: net:VSS
    bbox = (2.8940, 131.3590) - (2.9260, 131.3670) on Layer V6

The SRAM macro grid no longer draws M6 straps of its own (its M5 straps join
the core grid's M6), and the repeated arrays over the partitions are removed
after the grid is built (146 of them). The next route (``top_route_edges``)
left 28 shorts and spacing faults at the pin edges of SRAMs 1 and 2, where a
core M3 strap lay 66 and 84 nm from the SRAM edge and its via stack put M4
pads beside the SRAM pins. Those stacks are taken out beside every SRAM
(32 vias). Every route since has closed with no violation.

Clock tree
----------

With LVT buffers the core_clk registers sat at 628 to 662 ps (mean 640 ps) and
later 696 ps, against 650 ps from the corner pin. SLVT buffers gave 569 to
607 ps (mean 580 ps), with the partitions' core_clk pins at 397 ps. The SRAMs
are taken off the tree before it is built and hung on a tree net about 80 ps
ahead of the mean register, behind a buffer of their own. The forwarded lane
clocks keep no buffer between pin and partition.

Extraction
----------

A sign-off slack run on ``top_route_rtl2`` failed setup by 410 ps at SS,
where the flow's own timing from the router's extraction read -21 ps::

  fail setup/func/SS: -0.41029 ns (at least 0),
    sample_data_hop[0][85]$_DFF_P_/QN to sample_data_top[0][85]$_DFF_P_/D

Timing the same database with sign-off's SPEF gave -409.9 ps. The router's
extraction reads the wires of long nets at a small fraction of their
capacitance (net8201, 49 um: 0.63 fF against 10.5 fF). The routed level is
now timed from an extraction of its DEF by OpenROAD (``scripts/extract_spef.tcl``),
which gives sign-off's figure for that net exactly. The setup ECO and the
routed-level gate read that SPEF.

The same path shows a second fault: the shift-mode ECO, which cannot see
functional setup, swapped its buffers for smaller RVT ones and added long-wire
buffers. Shift now repairs first, hold only and without shrinking cells, and
the functional session follows.

Results
-------

==================  =======  ==========  ==========  =========  ========  =====
run                 netlist  setup SS    hold FF     overflow   router    GDS
==================  =======  ==========  ==========  =========  ========  =====
top_route_v6        b78fbb4  -19 \*      -27 \*      14         432       no
top_route_edges     b78fbb4  -227 \*\*   0.8 \*\*    not read   28        no
top_route_slvt      b78fbb4  -19 \*      -23 \*      68         0         yes
top_route_rtl2      4408dcd  -410        4.7         11         0         yes
top_route_rtl3      fcfbf53  +4.7        +7.1        0          0         yes
==================  =======  ==========  ==========  =========  ========  =====

\* from the router's extraction, which is optimistic on long nets.
\*\* placement estimate at the hold stage. The figures of ``top_route_rtl2``
are sign-off's (slack only). Those of ``top_route_rtl3`` are the routed-level
gate's, from the DEF's extraction, in all four scenes (SS and FF, func and
shift). Overflow is the floorplan's global route of the placed design, in
gcell edges over the adjusted capacity; ``top_route_rtl3`` leaves none, with
at least 413 tracks in hand at every vertical cut. Netlists are the top's RTL
at the commit given. ``top_route_rtl2`` and ``top_route_rtl3`` were placed
against the partition's abstract and views of its first routed run.

What failed or went unchecked
-----------------------------

- Only sign-off's slack item ran on these layouts (``top_route_rtl2``, 37 min);
  the full sign-off of the top follows on the integrated build.
- The routed ECO's own extraction still reads long nets low, so its rounds can
  misjudge setup; the setup ECO from the DEF's extraction comes after it.
- The router's extraction is still used for the placement and clock tree
  stages' reports after routing in the partition's flow.
