Top power grid: probes and a dense-grid layout (top_grid_3)
===========================================================

The top's static drop misses its 1.2% share by far (``top_signoff_3`` IR run:
6.76% on VDD, 7.23% on VSS). This record holds grid probes on the placed top and
one whole layout with the grid that the probes point to. Neither changed the
flow: the trial's grid is given below as the lines it changed in
``flow/bacq_top/pdn.tcl``.

Probes
------

Scratch sessions in the layout tool (not committed) read the placed and
hold-repaired top of ``top_splice_1`` (the placement of ``top_vt_1``), tore up the
grid, drew another with the flow's grid script with changed straps, and solved it
with the instance powers of sign-off's own IR run (``top_signoff_3``: each SRAM at
7.9 mW, each partition at 32.7 mW) and sign-off's sheet resistances, fed over the
M7 straps as sign-off feeds them. On the grid as drawn the probe reads 6.79% on
VDD at ``clkbuf_leaf_398_core_clk`` (282.6, 109.1) um, where sign-off read 6.76% at
the same cell. On VSS the probe is pessimistic: 7.66% at the east output buffers
where sign-off read 7.23%, and up to 9.95% at the SRAMs, where sign-off found no
worse point than that buffer. The table gives the worst drop over standard cells,
and over all instances in brackets.

=====  ================================================  ===============  ===============
probe  grid (changes from the grid as drawn)             VDD              VSS
=====  ================================================  ===============  ===============
p0     none                                              6.79% (6.79%)    7.66% (9.95%)
p1     M6 pair along the partitions' south edge          4.69% (4.99%)    7.12% (9.95%)
p3     p1, M3 close pairs every 2.7 um                   1.74% (4.99%)    2.42% (9.91%)
p6     p3, SRAM M5 straps every 4.18 um                  1.74% (3.11%)    2.42% (5.83%)
p7     p6, M6 every 10.8 um                              0.87% (1.33%)    1.53% (1.77%)
p8     p6, M7 every 10.8 um                              1.41% (1.97%)    1.45% (4.30%)
p4     p6, M6 and M7 every 10.8 um                       0.66% (0.74%)    0.83% (1.08%)
p10    p4 with M7 0.288 um wide                          0.60% (0.64%)    0.76% (0.96%)
p13    p10 without the M6 pair of p1                     0.87% (0.87%)    0.77% (0.96%)
p9     p10 with M6 0.16 um wide                          0.91% (0.95%)    1.07% (1.32%)
p12    p9 with the M3 pairs every 5.4 um                 1.84% (1.84%)    1.95% (1.95%)
=====  ================================================  ===============  ===============

A close pair is a VDD and a VSS strap 0.072 um apart, so that 2.45 um of every
2.7 um stay free of M3 straps; an earlier trial with the straps spread evenly every
1.35 um left flops no legal site (``top_grid_1``). Only the denser M3 together with
denser M6 and M7 and the denser SRAM straps brings both nets under the share. With
M7 half as wide at twice the density (p10, p13), M7 takes the same share of its
tracks as on the grid as drawn.

Whole layout (top_grid_3)
-------------------------

The grid of p13 (M3 close pairs every 2.7 um; M6 0.288 um and M7 0.288 um every
10.8 um; SRAM M5 straps every 4.18 um) went through the whole flow of commit
``3e3e53c`` (the decap fill included) in a scratch build, with the synthesized
netlist and partition views of the landed build. Its grid script differed in
these lines::

    add_pdn_stripe -grid core -layer M3 -width 0.09 -spacing 0.072 -pitch 2.7 -offset 0.3 -snap_to_grid
    add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 10.8 -offset 0.513
    add_pdn_stripe -grid core -layer M7 -width 0.288 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 4.18 -offset 2.0


======================  ==========================  ==========================
stage                   top_splice_1 / top_vt_1     top_grid_3
======================  ==========================  ==========================
placed setup            -105.5 ps                   -110.0 ps
tree, top regs (mean)   510.1 to 554.0 ps (523.6)   557.9 to 601.0 ps (568.5)
post-tree setup         -36.2 ps                    -172.8 ps
routed, after the ECOs  -6.2 ps                     -134.6 ps, -13,013.7 ps total
router DRC, wiring      0, 0                        0, 0
======================  ==========================  ==========================

The flops found sites between the pairs, and the router closed without a
violation. The clock tree came out 45 ps later, as with the denser grids of
``top_grid_1`` and ``top_grid_2``, and setup fell behind on the same endpoints as
ever: the path from the eq_tap_out_ready port (285 ps into the cycle) to
``u_store.skid_out_valid`` at -134.6 ps, the other tap output registers and the
commit gate's enable near -70 ps, and ``u_store.in_data_q`` near -77 ps (timed by
the layout tool on the DEF's extraction at SS). The grid that closes the drop
therefore needs more room on the eq_tap_out_ready paths than the layout has; the
trial did not land.

Sign-off's IR check on this layout (``top_grid_3_ir``, ``--only ir``) passes VSS and
misses VDD by a little:

==========  ========================================  ========================================
net         worst                                     standard cells / SRAMs / partitions
==========  ========================================  ========================================
VDD         1.35% at ``u_lane0`` (99.6, 160.0) um     0.91% / 0.52% / 1.35%
VSS         1.17% at ``u_lane3`` (712.6, 159.6) um    0.90% / 0.53% / 1.17%
==========  ========================================  ========================================

Sign-off counts the drop at a partition's supply pins against the top's share. On
the grid as drawn the partitions read 0.77% to 2.83% on VDD (``top_signoff_5``), so
the dense grid helps them too, but the narrower M7 straps that cross them leave
VDD 0.15 point over the share. Probe p13 (same grid, on the placement of
``top_splice_1``) read the standard cells at 0.87% and 0.77%, sign-off on this
layout 0.91% and 0.90%; the probes did not weigh the partitions' pin drop.
