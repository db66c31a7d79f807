Partition outline for the phase decision (lane_outline_1)
=========================================================

The lanes' phase decision (Redondo-BurstAcq specification, Peak search and
detection) adds a probe, a least-squares scorer over 45 rotations, an anchor unit and
a folded window to each partition. Synthesis of the partition went from 69,258 cells
and 10,109 um2 to 85,580 cells and 12,204 um2, about a fifth more area. This run
asked whether the partition should grow to keep its cells at 62% of its core, with
the die unchanged, or keep its outline.

Method
------

The same RTL was laid out by the partition's flow (``make lane-final``) at three
heights, set in ``flow/plan.tcl`` (``lane_height`` and, so that the die stays
844.56 x 211.138 um, ``strip_height``). The widths stayed 196.56 um. The 115.83 um
trial ran on an earlier state of the RTL, before the timing changes that the
95.85 um outline needed (registered copies of the raw words, table lookup of the
metric terms, balanced adder trees), so its slack is not comparable with the other
two.

Results
-------

==========  ===========  ==============  ==============  ==================  ===========
height      strip        placed share    cells, final    setup SS func,      hold FF
(um)        (um)         of the core     (um2, share)    after routed ECO    func
==========  ===========  ==============  ==============  ==================  ===========
95.85       112.128      73.8%           13,830 (75%)    +0.5 ps             +2.2 ps
110.43      97.536       61.7%           13,796 (65%)    -35.7 ps            +5.4 ps
115.83      92.16        58.2%           13,846 (62%)    -28.0 ps            +0.8 ps
==========  ===========  ==============  ==============  ==================  ===========

At 110.43 um the placement met setup (+1.0 ps), but after the clock tree the repair
stopped at -37.9 ps on paths in every unit, among them the correction and the
correlator, which did not change. The worst ran from the folded window to its sum
tree, with the window's gated clock 42 ps later at the launch than at the capture.
The taller partition stretches the north-to-south flow of the samples from the ADC
pins to the sample outputs, and its clock trees with it. The shorter strip also
leaves 3.9 um between the SRAMs and the row band under the partitions, where the
top's placement puts the sample registers of lanes 0 and 1, against 20.4 um.

Decision
--------

The partition keeps its 196.56 x 95.85 um outline. Its timing closes there, and the
top keeps the floorplan that its closure rests on. The placed cells fill 73.8% of
the core against 62%, which stands open in ``signoff/pending`` (``lane_utilization``);
the floorplan check reports it as a listed miss.

What failed or went unchecked
-----------------------------

- No timing repair beyond the flow's own was tried at 110.43 um, so whether that
  outline can close is open.
- The top was not laid out on the taller partitions.
