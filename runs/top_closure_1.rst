Top closure trials after top_signoff_3
======================================

Four layouts of the top followed ``top_signoff_3``. Three were trials in scratch
build folders and did not land; the fourth is the threshold ECO stage of
the flow (commits ``3425169`` and ``6ed7775``), run on the routed top of
``top_splice_1``.

Partition views from the DEF's extraction (top_views_def_1)
------------------------------------------------------------

The lane's timing views are written from the routed partition's own extraction in
the layout tool. A probe (``scripts/lane_latency_probe.tcl``, run
``lane_latency_probe_1``) timed the lane's core_clk registers at SS from its pin,
as the views do:

================================  =================  ========  ========
parasitics                        mean late arrival  5%        95%
================================  =================  ========  ========
routed database's own             134.9 ps           127.3 ps  142.6 ps
sign-off's SPEF (lane_signoff_4)  188.5 ps           177.9 ps  195.9 ps
================================  =================  ========  ========

The views' clock tree paths on core_clk read 137 to 175 ps (by input slew). The
top's tree balances its registers against the partition pins plus that latency, so
the partitions end up about 55 ps later than the top's registers, which is most of
the 186.8 ps hierarchy skew of ``checks_final_4``.

The trial wrote the lane's views from the extraction of the final DEF (the script
that the top's routed stages use; clock tree paths 191 to 224 ps) and laid out the
top anew with them, flow otherwise as ``top_splice_1``:

==================  ==================  =========================
stage               top_splice_1        top_views_def_1
==================  ==================  =========================
placed setup        -105.5 ps           -60.8 ps
tree, top regs      510.1 to 554.0 ps   580.0 to 621.0 ps
post-tree setup     -36.2 ps            -74.3 ps
after hold repair   -47.6 ps            -132.5 ps
routed ECO          -30.0 ps            -110.6 ps, -20,562 ps total
==================  ==================  =========================

The tree met the later partitions by delaying the top's registers by about 70 ps
(estimated). After the routed repairs, 289 of the failing ends were eq_tap_out_ready
into the store's tap output registers (worst -96.1 ps), 44 inside the store
(SRAM write data, worst -108.2 ps) and 45 inside the solver (-58.5 ps), timed from
the DEF's extraction. The port paths count from the mean arrival with the 5% derate
on a longer tree, and hold repair put two buffers (79 ps) on the eq_tap_out_ready
input. The trial stopped after the routed ECO; the views stay as they were.

Clock gates on the tap output registers (top_store_gate_1)
-----------------------------------------------------------

The eq_tap_out_ready paths are the top's worst group in every layout. A trial RTL
change loaded the store's 192-bit tap output and skid data registers through clock
gates, so that the port drives two gate enables instead of 384 load enables. The
store's unit bench passed (607 checks). On the layout, with the views of
``top_views_def_1``, the gate enables became the worst ends after the tree (-186.9
ps at ``u_store.u_out_skid_gate.u_icg/ENA``): a gate is clocked a gated branch
(about 130 ps) ahead of its registers, and its enable's budget from a port shrinks
by that much. Post-tree repair judged the target out of reach and left 1,798 ends
(-179.6 ps, solver and correctors too). The trial stopped at routing; the RTL did
not change.

Partition clock pins tapped on the tree (top_lane_tap_1)
---------------------------------------------------------

With the views of ``top_views_def_1``, a trial flow took the partitions' core_clk
pins off the net before the tree, as the SRAM pins are, and after the tree hung each
on the tree net near it whose estimated arrival came nearest the top's mean register
latency less 190 ps (the lane's latency by sign-off's parasitics) and a buffer. The
pins landed at 344.9 to 392.5 ps against an aim of 359.1 ps (estimates), but the
tree without the partitions put the top's registers at 541.1 to 606.1 ps (skew 65.0
ps, against 44 ps with them), and post-tree setup was -75.9 ps (-9,433 ps in all),
against -36.2 ps in ``top_splice_1``. The trial was stopped after the tree to free
the machine for sign-off.

Threshold ECO (top_vt_1)
------------------------

The routed setup ECO of ``top_splice_1`` left, by the DEF's extraction of its result,
25 eq_tap_out_ready ends at up to -8.8 ps and the two store tap_state ends at -1.3
ps (sign-off read those at -1.0 ps and the port ends as met). The new stage swaps
every cell on paths within 5 ps of their setup limit for its SLVT twin, which moves
no cell and no wire:

=========================  =====================  =====================
figure                     before                 after
=========================  =====================  =====================
setup, ss_func             -8.7 ps, -80.6 total   -6.2 ps, -15.8 total
hold, ss_func / ff_func    19.9 / 7.0 ps          19.9 / 7.0 ps
hold, ss_shift / ff_shift  19.9 / 7.0 ps          19.9 / 7.0 ps
cells swapped                                     128 in 3 rounds
=========================  =====================  =====================

What is left are eq_tap_out_ready ends whose cells are all SLVT or held port
buffers. Fill and GDS followed with no rule violation; the result is the top of
``top_signoff_4``.
