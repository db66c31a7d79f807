Top floorplan with upright SRAMs
================================

The turned SRAM rows could not be routed with the kit's abstract, and the
synthesized top overflowed the old strip by 148,343 tracks. The SRAMs now
stand upright in mirrored pairs along the south edge, and the outline was
derived again from the lane's placed area (11,347 um2 at 97% in the old
outline, so 18,430 um2 of core for 61.4%). These runs took the synthesized top
(96,797 cells) with the provisional partition abstract to global route.

Cause
-----

Through the SRAM block only M6 and the rows over the SRAMs carry horizontal
wires. The first upright run (strip 89.664 um) had 2,000 to 2,600 nets that
had to cross each cut of the block against about 1,530 usable tracks. The
count by source at x = 480 um showed three causes.

- Unnamed logic of the correctors, the solver and the store followed the
  east output column, so lanes 0 and 1 sent their samples east twice over.
- The AHB read-back mux and 780 configuration bits crossed between the AHB
  at the west pins and the solver and burst control.
- The store's record gather is an AND-OR tree over all 13 SRAMs, and about
  500 SRAM read-data nets cross every cut of the block for it.

Fix
---

- Registers are held by name in regions for the global placement: the first
  boundary registers in a band under their partition, the AHB, burst control
  and solver in the west part beside the AHB pins, both correctors and the
  output staging in the east part. Unnamed cells take the part of most of
  their neighbours. The regions are dropped again before the repairs.
- The strip grew to 112.128 um, which adds a row band of about 20 um over
  the SRAM block and about 1,000 M2 and M4 tracks at every cut of it.
- M6 keeps 10% in reserve. Its wires over the SRAMs have no pins.
- The SRAM halo is 1.08 um on every side and the channels 16.416 um, so the
  rows in a channel stay over 14 um and the pin edges get room.
- The MAC pins moved to x = 120 to 180 um, beside burst control.

Results
-------

==============================  ==============  =============  ======  ==========
run                             strip (um)      least margin   WNS     overflow
==============================  ==============  =============  ======  ==========
turned rows, old plan           68.16           -257           none    148,343
upright, no regions             89.664          -959           -124    332,531
regions, X corrector west       100.032         -1,338         -834    not kept
regions, X corrector east       112.128         133            -179    15,766
M6 reserve 15%                  112.128         366            -179    4,273
density 0.40, store free        112.128         366            -199    292
M6 reserve 10%                  112.128         366            -199    25
halo 1.08 um, seed 2            112.128         over 300       -217    4
==============================  ==============  =============  ======  ==========

Overflow is in tracks over the adjusted capacity. WNS is at placement, with
ideal clocks. The last run's global route left 4 gcell edges one track over
the adjusted capacity each, all with free tracks, and its tightest area, from
(502.7, 19.4) to (505.0, 21.7) um, at 122% of what detailed routing can fill::

  top: place setup wns -216.9 ps, tns -54355.1 ps, hold wns -13.6 ps, 156185 cells
  top: global_route setup wns -393.6 ps, tns -81355.7 ps, hold wns -13.6 ps, 156185 cells

Seeds 2 to 6 left 4 to 16 tracks over, all at SRAM pin edges and at the M6
straps over the SRAMs, each one track over.

What failed or went unchecked
-----------------------------

- ``make top-route-check`` still fails on the 4 remaining tracks.
- No clock tree, detailed route or GDS was run on the new floorplan.
- The partition is the provisional abstract at the new outline. The lane's
  own views must be drawn again at 196.56 x 95.85 um.
- The netlist predates the move of the lane clock muxes into the partition.
- Setup misses by 217 ps at placement and 394 ps at global route. The paths
  were not read.
- The top's scan chains are not stitched.
