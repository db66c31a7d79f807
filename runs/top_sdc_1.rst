Top constraint fixes for top_signoff_5's two failures: trials (top_sdc_1)
=========================================================================

``top_signoff_5`` failed *exceptions* (four lane_clk and core_clk bounds of the top's
functional SDC match no path) and *constrained* (the partitions' 32 scan_out ports).
The obvious SDC fixes were tried in scratch builds from commit ``d19124e``. The
first landed as a split of the top's functional constraints; the second did not.

Determinism first
-----------------

The flow at ``d19124e``, run anew on the landed synthesized netlist, gave the same
placement as ``top_fill_1`` (setup -105.5 ps, -33,440.8 ps in all, 168,881 cells),
and synthesis of the top at ``d19124e`` gave the landed ``synth.v`` byte for byte, as
it did with a comment of the SDC changed.

The four lane-clock bounds out (top_sdc_1a)
-------------------------------------------

With the four lines taken out of ``constraints/bacq_top_func.sdc`` and the landed
synthesized netlist, the whole flow reproduced ``top_fill_1``: every stage's figures
and the final DEF byte for byte (same MD5). But the top's synthesis reads the same
SDC, and without the four bounds it gives another netlist (1,415 fewer wires), so a
clean build would lay out a different top. The same SDC also serves the flat timing
check, which sees the partitions' insides, where these bounds do match the
elastic buffers' crossings. So the constraints were split: the four bounds moved to
``constraints/bacq_top_func_inside.sdc``, which synthesis and the flat timing check
read after ``constraints/bacq_top_func.sdc``, while layout, the hand-off views and
sign-off read the top's file alone. With the split, synthesis gives the landed
``synth.v`` byte for byte (``top_sdc_1c``), the layout from it is that of
``top_sdc_1a``, the same as ``top_fill_1``, and the flat timing check at SS in func
reads the same figures as before (setup -5.0 ps on the listed scan_in path, hold
+15.1 ps). So ``top_fill_1`` is what the split flow builds, and the pending row for
*exceptions* is gone; no sign-off run has judged the split yet.

The partitions' scan_out held at 0 (top_sdc_1b)
-----------------------------------------------

``set_case_analysis 0`` on ``u_lane*/scan_out*`` in the functional SDC, with the four
bounds out too, changed the top's placement from the first stage on (setup -148.6 ps
at placement, -224.2 ps after the tree, -30.5 ps after the routed ECOs, against
-105.5, -36.2 and -6.2 ps), on the landed synthesized netlist. With the case
analysis alone the placement read the same -148.6 ps. The layout it gives would
need its own closure and a new whole sign-off, so it did not land either.

A sign-off run of constrained, exceptions and sdc with both SDC changes on the
landed layout of ``top_fill_1`` (``top_signoff_5b``) had not ended when this was
written; its timing audits take about two hours.
