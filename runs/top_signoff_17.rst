Top sign-off on the present layout (top_signoff_17)
===================================================

Sign-off's whole run on ``top_ls_8`` (with ``lane_ls_2``), at 4 jobs and with
``--record``, from 18:23 to 20:07 at commit ``0b23916``. Two earlier whole runs of
the same layout ran out of the machine's 47 GB: ``top_signoff_15`` beside bench
simulations, and ``top_signoff_16`` alone, when its own process (18 GB), two
proofs (16 and 13 GB) and the timing sessions ran at once. ``top_signoff_17`` ran
with 24 GB of swap on the machine, of which it used up to 6 GB.

::

    OPEN  ir           0 of 2 items passed, 2906 s
            fail drop/VDD: 6.9389 % (at most 1.2), 48.6 mV at clkbuf_leaf_275_core_clk (302.994, 109.62)
            fail drop/VSS: 7.4876 % (at most 1.2), 52.4 mV at output60777 (842.859, 121.23)
    OPEN  mutants      2 of 3 items passed, 5327 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN bacq_top (not signed off): 26 passed; open: mutants, ir, constrained

Every check that fails stands on a pending row. Against the last whole run of the
layout before:

============================  ====================  ====================
figure                        top_signoff_14        top_signoff_17
============================  ====================  ====================
layout                        top_ls_3              top_ls_8
verdict                       FAIL (mutants)        OPEN
setup, worst (func SS)        +1.2 ps               +4.3 ps
hold, worst (FF)              +3.5 ps               +7.0 ps
static drop VDD / VSS         7.04% / 7.46%         6.94% / 7.49%
power at the workload         328.5 mW              339.7 mW
cells placed, top             172,110               170,709
coverage, lines / branches    99.3% / 97.8%         99.2% / 97.8%
mutants, all / control        24 of 30 / 11 of 20   25 of 30 / 16 of 20
worst slew                    259 ps of 320 ps      273 ps of 320 ps
============================  ====================  ====================

The bench (20 items, the detection run with its quiet, quiet_long and edges parts
among them), the netlists' simulation (24 of 24), DRC, LVS, equivalence, the
crossings and the levels pass. The control mutants now meet their bar. The five
survivors over all are listed in ``signoff/pending``. The power rose with the
partitions' 41.0 mW each (38.2 mW before).
