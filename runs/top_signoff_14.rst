Whole top sign-off on top_ls_3 (top_signoff_12 to top_signoff_14)
==================================================================

The layout is ``top_ls_3`` (the top with the phase decision, on the partition of
``lane_ls_1``), judged with the lane of ``lane_signoff_10``.

- ``top_signoff_12`` (from 01:43, 6 jobs) ran out of memory at 02:27 beside the
  lane's whole run. Its mutant check had stopped first: no bench run passed on the
  mutant model with no mutant on (``runs/top_mutants_1.rst``).
- ``top_signoff_13`` (from 05:08, 4 jobs, burst control kept out of the mutant
  model) ran out of memory at 06:24 beside the lane's whole run, after slack,
  bench, coverage, power, gatesim, rtl and ir had run. Its largest process had
  reached 21.8 GB.
- ``top_signoff_14`` ran alone from 07:22 to 09:20 at 4 jobs with ``--record``.
  The machine's free memory fell to 3.1 GB once during its run.

::

    FAIL  mutants      1 of 3 items passed, 6253 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
            fail control: 55 % (at least 70), 11 of 20 caught (0 others proved equivalent)
            note: no mutant inside bacq_burst: the mutant model of its weight write, ...
    PASS  drc          3 of 3 items passed, 7087 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL bacq_top (not signed off): 26 passed; failed: mutants; open: ir, constrained

Figures
-------

============================  ==================  =====================
figure                        top_signoff_10      top_signoff_14
============================  ==================  =====================
layout                        top_views_2         top_ls_3
verdict                       OPEN                FAIL (mutants)
bench runs passing            11 of 12            12 of 12
gatesim                       fails (detection)   24 of 24
setup, worst (func SS)        +1.05 ps            +1.2 ps
hold, worst (FF)              +7.2 ps             +3.5 ps
static drop VDD / VSS         7.01% / 7.04%       7.04% / 7.46%
power at the workload         305.5 mW            328.5 mW
cells placed, top             165,191             172,110
coverage, lines / branches    not measured        99.3% / 97.8%
mutants, all / control        not measured        24 of 30 / 11 of 20
============================  ==================  =====================

The worst setup path is eq_tap_in_data[137] into u_store.in_data_q[137] at SS.
Electrical, clocks, sdc, exceptions, crossings, equiv, rtl, routing, DRC on 374 of
1,870 windows, LVS and levels (with the lane's PASS) all pass. The two open checks
stand on their pending rows: ir, and constrained, whose 32 partition scan_out ports
are still untimed in shift (the ``tool:`` row, tried again with signoff 1.6d).

Mutants
-------

The top's mutant model is the whole hierarchy read flat, partitions included, with
burst control simulated as written. The bars are missed:

- over all modules, 6 survivors: three in the partitions (a bit of the anchor's
  flag sum, a bit of a template's count of ones in the phase decision, a bit of a
  check sum in the peak search) and three at the top (a solver search step, a digit
  of a store slot timer, a clock gate's test pin);
- in control logic, 9 survivors: eight in the partitions (five in the phase
  decision: its scale search's fit test, twice, the first-issue step, a probe step
  and the start of its enable; the coefficient swap of the lane control, the
  reversal flag's reset in the peak search, and a read pointer's reset value in the
  elastic buffer) and one at the top (the store's launch condition).

Before the phase decision the same check caught 29 of 30 and 15 of 20
(``top_signoff_9``). The phase decision's edges lie far from the bench's bursts, as
at the lane, and the lane's unit bench, which reaches them, counts only at the
lane. The check stands on the pending row ``bacq_top:mutants`` until the system
bench reaches these edges.
