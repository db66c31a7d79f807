Top sign-off, fourth run
========================

The whole sign-off ran on the routed top of ``top_vt_1`` (``top_splice_1`` with the
threshold ECO, flow of commit ``6ed7775``) with the signed-off lane's views, by
``signoff run signoff/bacq_top.toml -j 8 --record`` from 00:58 to 03:26. An earlier
whole run on ``top_splice_1`` itself, started at 23:51, was stopped once the
threshold ECO's layout was ready; it had passed the same checks up to placement.

The run was stopped at 03:26, after two and a half hours, before its last checks:
its timing audits (one port at a time, 2,596 ports) run one mode after the other,
and the shift audit had started at 03:03; the functional one took 2 hours 20 minutes
in ``top_signoff_3``. So this run wrote no record and no verdict. The checks it had
reported::

    PASS  lock, size, design, structure, bench, coverage, equiv, gatesim, mutants
    PASS  rtl, placement, drc, grid, electrical, parasitics, corners, lvs
    FAIL  slack        42 of 43 items passed
          fail pending/*: nothing fails under the pending row bacq_top:slack: remove the row
    N/A   frozen, rebuilt, antenna

Not reported: crossings, macros, routing, power, ir, clocks, sdc, constrained,
exceptions, levels, goals, faults and record. A second run judged crossings, macros,
routing, power, ir and clocks on the same layout (``top_signoff_4b`` below), and a
third run judged slack with the pending row removed (``top_signoff_4c``).

Timing
------

Setup and hold pass in every scene; slack failed only on its pending row, which
still named the 1.0 ps miss of ``top_signoff_3`` and has since been removed. Worst
slack by scene, in ps, from the run's reports:

=====  ======  =====  ====
mode   corner  setup  hold
=====  ======  =====  ====
func   SS        5.0  19.9
func   TT       83.1  11.6
func   FF       77.1   7.0
shift  SS      294.0  19.9
shift  TT      419.5  11.6
shift  FF      488.2   7.0
=====  ======  =====  ====

The worst setup end at SS is the store's commit clock gate enable
(``u_store.g_commit[0].u_commit_gate.u_icg``, from ``u_store.g_bus[0].beat[1]``).
The two tap_state ends that missed by 1.0 ps in ``top_signoff_3`` pass after the
threshold ECO, as do the eq_tap_out_ready paths into the tap output registers, which
the routed-level gate reads at -6.2 ps from the DEF's extraction.

Layout checks
-------------

The DRC deck passes on the 374 of the die's 1,870 windows that the command drew;
89,430 markers lie in 16 rules that stock blocks also break, which the command does
not judge. LVS passes every item (metal and vias traced to the cells' pins; the kit
has no device deck). Slew and load pass.

Runs of single checks on the same layout
----------------------------------------

``top_signoff_4b`` (``signoff run signoff/bacq_top.toml --only
ir,power,routing,macros,crossings,clocks -j 4``, from 03:22)::

    PASS  crossings    10 of 10 items passed
    PASS  power        8 of 8 items passed

Its routing, macros, clocks and IR items had not reported when this record was
written (its timing for the clock items was still running at 04:49), so the static
drop of ``top_vt_1`` is not measured; the figure in hand is ``top_splice_1``'s
(``top_signoff_3``: 6.76% VDD, 7.23% VSS), on the same grid and placement, with 128
cells since swapped to SLVT.

``top_signoff_4c`` (``signoff run signoff/bacq_top.toml --only slack -j 4``, from
03:27, with the pending row ``bacq_top:slack`` removed)::

    PASS  slack        42 of 42 items passed
    SIGNOFF PARTIAL bacq_top (not signed off): 1 passed
