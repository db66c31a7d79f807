The top's mutant model and burst control's weight write (top_mutants_1)
========================================================================

Sign-off's mutant check at the top stopped before its first mutant, in the whole
run ``top_signoff_12`` and again alone (``--only mutants``, from a clean checkout
of commit ``1d76e7a`` as well)::

    ERROR mutants      0 of 1 items passed, 776 s
            error run: with no mutant on, run test=workload of bacq_tb does not
            pass on the RTL as Yosys reads it: BENCH FAIL cycle 1292: seed beat 0
            of ONU 17 is 000000000000000000000000000000000000000000000000, ...

Every one of the twelve bench runs failed in that model, while the same bench
passes on the RTL (20 of 20) and the top's mutant check had passed its run with no
mutant on before the lanes' phase decision. The CI step of the top's mutant check
passed at commit ``225e0bd`` only because a pending row then still covered it.

Cause
-----

Each unit of the top was read alone the way the mutant model is read (Yosys's
SystemVerilog reader, ``proc``, ``flatten``, ``pmuxtree``, ``bwmuxmap``, written
back as Verilog) and put into the bench in place of its RTL, with the workload run:

=================  ===================
unit               workload run
=================  ===================
bacq_store         passes
bacq_solver        passes
bacq_burst         14 failures, as in the whole model
=================  ===================

Burst control's weight normalizer, added with the phase decision, writes one 6-bit
weight a step::

    lane_weights[WEIGHT_BITS*weight_entry +: WEIGHT_BITS] <= ...

The normalizer alone, under a short bench of its own (four sets of random MINV
entries, a commit pulse each), gave these weights:

===================================================  ==========================
model of the normalizer                              weights of the first set
===================================================  ==========================
RTL in the simulator                                 c0728000010a437
synthesized netlist with the kit's cell models       c0728000010a437
Yosys's reading after ``techmap``                    c0728000010a437
Yosys's reading after ``bwmuxmap`` (as the model)    000000000000037
===================================================  ==========================

After ``bwmuxmap`` the write's data come from a part-select at a negative offset
of a 6-bit word (``w[$signed(-6*entry) +: 60]``), which is partly out of range. The
simulator that sign-off uses reads such a select as zero, so only weight 0 is ever
written; Icarus Verilog reads it by the standard, and gives the same weights from
that file as from the reading after ``techmap``. The design and its netlist agree; the mutant model does not run as
written.

Decision
--------

Burst control goes under ``[[mutants.keep]]`` in the top's sign-off configuration:
the mutant model simulates it as written and puts no mutant inside it. The RTL and
the layout stay as they are. The cost is that no mutant is placed in burst control
(the grant queue, the commit's chain and the weight normalizer), which the bench
still checks as before; this is listed in the README.

The figures of the mutant check with burst control kept are those of the whole run
``top_signoff_13``.
