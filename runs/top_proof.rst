Top equivalence proof
=====================

The synthesized top (bacq_top with the four lanes as black boxes and the 13
SRAMs compared at their pins) is now proved equal to its RTL in about 35 s of
search. The proof runs on the flat netlist that the floorplan reads,
``build/synth/bacq_top/synth.v``, so no unit netlists have to be assembled or
trusted. ``make prove-top`` runs it, and ``tools/logs/prove_top.txt`` holds the
excerpts quoted here.

Cause
-----

The first top proof gave no answer after 1,022 s of a 1,200 s budget. Rerun at
b78fbb4 with a 300 s budget, it left 320 compare points open, and the first of
them were the recoded digit registers of the solver's fit engine
(``u_solver.g_pair[0].u_fit.digit_one``). These registers are loaded from this
read in ``rtl/bacq_fit.sv``::

  assign issue_sum = {sums[select_lane][select_column], 1'b0};

``sums`` has five words and ``select_column`` has three bits, so the RTL gives
x for columns 5 to 7. Those columns are never selected, but showing that needs
an invariant on ``current_column`` that the checker did not find. The checker
compared the x as a free value, which asks the netlist to match every value the
RTL could hold there. Two more reads of the same kind exist on main
(``rtl/bacq_ahb.sv`` line 329, ``view_minv``, and ``rtl/bacq_burst.sv`` line 752,
``chain``). The multipliers of the solver were not the problem: they were
proved in the same run once the x was settled.

Fix
---

Where the reference of the RTL holds x from such a read, the proof now accepts
any value of the netlist there, which is what synthesis is free to build. The
proof script lists the reads each time it runs, and it stops if the reference
has undriven or floating nets, since those would be accepted the same way.
The lane has no such read and keeps the stricter comparison.

=========================  ===========  ==============  ===================
run                        RTL          search          result
=========================  ===========  ==============  ===================
first top proof            earlier      1,022 s         no answer
x compared as free         b78fbb4      300 s           no answer, 320 open
x accepted as any value    b78fbb4      27 s            equivalent
x accepted as any value    08f886c      30 s            equivalent
``make prove-top``         629ffef      35 s            equivalent
``make prove-top-mutant``  629ffef      198 s           not equivalent
=========================  ===========  ==============  ===================

The bad input is the same netlist with one OR3 gate before the
``ahb_hreadyout`` register changed into an AND3 (``scripts/mutate_netlist.py``).
The checker reported the difference at ``ahb_hreadyout``, and
``make prove-top-mutant`` passes only on that verdict. A first mutant, an AND2
gate with 144 loads, gave no answer in 300 s: a proof that runs out of time
fails the target, but it is not evidence of a difference.

The same script proved the routed lane (``build/bacq_lane/final.v``) in 32 s, with
scan held off and the lane's resets named. It failed to answer in 671 s
without the resets and without the synthesis stages as hints.

Open items
----------

- Each of the three reads past the end of an array should be bounded in the
  RTL (five words padded to eight, or a default), so that the top can be
  proved with x compared as free. Clamping the fit engine's read alone, at
  629ffef, still left the proof without an answer in 300 s, so the other two
  reads have to be bounded too. That full fix has not been tried.
- A proof of a netlist against RTL that changed after synthesis ran out of
  time instead of reporting a difference. Run ``make prove-top`` on a
  checkout that nobody is editing, since the rule reads the working tree.
- The top's routed netlist does not exist yet, so
  ``make prove-top TOP_PROOF_NETLIST=build/bacq_top/final.v`` is untried.
- Glitches on clocks and resets and clock-domain crossings are not covered
  by this proof. They are left to the crossing check.
