Lane sign-off, second run
=========================

The second whole sign-off of ``bacq_lane`` ran on the routed lane of flow
configuration b11eefd, with ``signoff run signoff/bacq_lane.toml -j 4``. It was a
full run and took 42 minutes. The static drop and the port buffers, which failed in
the first run, now pass, and every layout, timing and logic check passes as well.
The run fails on one bench run (``test=control``), which is outside the layout.

Verdict lines::

    PASS  placement, size, structure, design, lvs, grid, crossings, equiv, parasitics
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  power, clocks, exceptions, constrained, sdc, drc, rtl, routing
    PASS  ir           2 of 2 items passed
    FAIL  bench        fail run/test=control: BENCH FAIL cycle 6240: eq_sample_data lane 0
    OPEN  coverage, gatesim (final/test=control), mutants (73.3%, at least 85), record
    SIGNOFF FAIL bacq_lane (not signed off): 22 passed; failed: bench

Static drop
-----------

The grid is fed at its M6 pins, so the drop lies between M6 and the cells. With M5
straps every 10.8 um for each net, the M1 and M2 rails between the straps and the
via stacks under them carried most of it. A probe on the routed lane, with the
instance powers of the first run, read 1.22% at 10.8 um, 0.57% at 5.376 um and 0.41%
at 3.6 um. The probe reads 1.2 to 1.3 times what sign-off reads. Doubling the M6
straps gave only 1.11%, so the M6 pins and the abstract are unchanged.

The M5 pitch is now 5.376 um (112 tracks). A pitch of 3.6 um was also routed. It left
-71.3 ps of setup after the clock tree (against +7.5 ps) and -2.1 ps after the routed
ECO, so it was dropped.

=========  ==============  ===========  ===========  =========
run        M5 pitch (um)   VDD drop     VSS drop     power
=========  ==============  ===========  ===========  =========
first      10.8            0.935%       0.977%       31.3 mW
second     5.376           0.620%       0.455%       32.7 mW
=========  ==============  ===========  ===========  =========

The worst point is now a clock buffer::

    drop/VDD pass 0.62043 % (at most 0.8), 4.34 mV at clkbuf_3_1__f__011713_ (31.86, 79.65)

Port buffers
------------

Every signal port now has a BUFx2 of its own, placed at the pin in the placement
stage and kept from the later repairs. ``buffer_ports`` skips the ports that case
analysis holds constant, so ``scan_en``, ``scan_mode`` and the eight gated scan
outputs get theirs from ``insert_buffer``. The clock ports keep the root buffers of
their trees. The final stage fails when a port lacks its buffer. On the layout of
the first run that check counted 572 ports, and on this one none.

The first trial also buffered both clock ports, because the check for clock inputs
asked the wrong property. The buffer then stood in front of the core tree and added
about 50 ps to its insertion, so the path from scan_in[0] into the capture register
missed its 711 ps bound by 2.5 ps. The clocks are now taken from the sources of the clocks in
the constraints.

The second trial failed on slew. The trees behind the buffered ``scan_en`` and
``scan_mode`` ports are held constant by case analysis in both modes, so the timer
gave them no slew and the repair left them alone, while sign-off checks them::

    fail slew/func/SS: 8 pins over; worst u_lane_clock_mux.u_select_inv/A 0.3555 ns (at most 0.32)

Placement, the tree and the routed ECO now repair slew with both enables free of
their case analysis. The worst slew is then 0.284 ns at SS.

ADC capture
-----------

The port buffer adds about 50 ps at SS to the data path d from the ADC pins to the
falling-edge capture registers. That comes off the setup margin and adds to the
hold margin. The lane tree reaches the capture registers 175 ps after the pin at SS
(sign-off's mean arrival), so both margins stay large.

=======  ==================  ==================  ===================
corner   setup, sign-off     setup, flow probe   hold, flow probe
=======  ==================  ==================  ===================
SS       not the worst path  126.8 ps            192.6 ps
TT       108.0 ps            not run             not run
FF       97.9 ps             97.0 ps             268.8 ps
=======  ==================  ==================  ===================

The probe is a single-corner session on the final database with extracted wires, as
sign-off times it. At TT and FF the ADC capture is the worst setup path of the lane.

Timing and layout
-----------------

=======================  =============  =============
figure                   first run      second run
=======================  =============  =============
setup slack, SS func     17.8 ps        11.6 ps
hold slack, FF           4.7 ps         4.7 ps
placed cells             73,244         74,313
cell area                11,396 um2     11,580 um2
utilization              61.8%          62.8%
router violations        0              0
worst slew at SS         0.309 ns       0.284 ns
=======================  =============  =============

Partial runs
------------

Three ``--only slack,electrical,ir`` runs led here. The first (flow at 2b4bc18 with
the clock ports buffered) failed setup by 2.5 ps and slew, and its workload did not
run on the final netlist while the bench was being edited in the tree. The second
(2b4bc18) passed slack and the drop (0.41% VDD) and failed slew on the scan_mode
tree. The third (b11eefd, the layout of the full run) passed all three.

Follow-up run of the bench and gate simulation
----------------------------------------------

Once the burst control fix for the control run had landed, ``--only bench,gatesim``
ran on the same layout with the bench of commit e6ded8a. Every bench run and all 24
gate simulations, from three random starts and from all ones, passed::

    FAIL  bench        16 of 18 items passed
            fail pending/run/test=mixing: nothing fails under the pending row
    FAIL  gatesim      24 of 25 items passed
            fail pending/*: nothing fails under the pending row bacq_lane:gatesim

Both fail only on pending rows that no longer have a failure under them.

Open items
----------

- In the full run the bench run ``test=control`` failed on the RTL and at gate level
  (burst 5, sample 0 is -58 where 16 is expected). It passed in the follow-up run.
- The pending rows of the bench runs ``mixing`` and ``skew`` and of gate simulation
  are stale.
- Coverage did not run, mutants caught 22 of 30 (73.3%) in the full run, and
  ``runs/signoff.csv`` has no row yet.
- The drop was judged at the workload's power only, with the pins as ideal sources.
  The top's own M7 drop comes on top of it.
