Top port buffers, second attempt
================================

Sign-off wants a buffer between every top port and the logic or partition behind
it. In the integrated build 1,037 ports had none, and 1,028 of them were the north
ports (adc_dataN and lane_rst_nN), whose wires run 1 um from the die edge straight
into the partition pins. No row lay between the two, so a buffer could only stand
south of the partition, a hundred microns away.

Change
------

- Four rows over the partitions, clear of their 1.08 um halo, now hold the north
  port buffers. Tap insertion dropped the band at two and three rows, so four it is.
  The die grows to 844.56 x 211.138 um (4:1 on the 0.432 um grid), 2.1% more area,
  and the partitions stand 3.16 um below the die edge.
- The band lies north of every M6 strap, so an M4 strap pair joins its rails to the
  M7 straps, through the M3 straps. The grid check and ``check_power_grid`` pass.
- Each north port gets a BUFx2 before global placement, placed under its pin in the
  first free site of the middle rows, FIRM and kept from the repairs, in a region
  that no other cell may enter. A placement blockage did not serve, because the
  placement check rejects the fixed taps under it.
- The other ports get their buffers after the scan chains are stitched, because
  stitching rewires scan_in and scan_out. The first attempt buffered them before
  stitching and the stitch deleted a kept buffer.
- The store's tap output registers (eq_tap_out_* and the output skid buffer) are held
  within 40 um of the east edge (see below).

Runs
----

===================  ============  ==============  ===========  ========  ============
run                  placed WNS    routed setup    hold         router    unbuffered
                     (SS, ps)      (SS, ps)        (FF, ps)     DRC       ports
===================  ============  ==============  ===========  ========  ============
top_rebuild_3        -5.3          +6.0            +7.2         0         1,037
top_port_buffers_2   -53.9         -4.6            +7.8         0         0
top_port_buffers_3   -98.0         +5.4            +7.1         0         0
===================  ============  ==============  ===========  ========  ============

Routed figures are from the DEF's extraction (``make gate-top``), which matches
sign-off within about a picosecond. The placed figures are with ideal clocks,
where the SDC's clock latency for the partitions' views makes the ADC paths read
about 25 ps worse than they are once the trees are built.

In ``top_port_buffers_2`` the setup ECO could not close the last 4.6 ps. Every
failing end was an output tap register, fed by eq_tap_out_ready::

    eq_tap_out_ready (in)                      844.7  port at x = 844.5 um
    ... eight buffers westward ...
    u_store.eq_tap_out_data[161]/D            1145.0  register at x = 617.1 um
    slack                                       -4.6

The port arrives 285 ps after the mean clock and enables the 128 output registers,
which the placer had put 227 um away at the west end of the east part, beside the
SRAMs that feed them. A strip 40 um wide at the east edge now holds them, and the
path from the SRAM chain's head to them, which has a whole cycle, takes the distance
instead. ``top_port_buffers_3`` then closed at +5.4 ps after the setup ECO. The
placed WNS there is on the solver's multiply paths, which moved with the new
placement and which the routed repairs close.

What is still open
------------------

The whole sign-off of this layout is recorded in its own run. Both trials ran in a
separate work tree against the lane views of the rebuilt lane, with the flow of the
commit named in ``runs/runs.csv``.
