Top sign-off, ninth run (whole, top_reset_2)
============================================

A whole run judged ``top_reset_2``, the top of the reset repair with the slew ECO,
by ``signoff run signoff/bacq_top.toml -j 8 --record`` from 07:46 to 09:39, alone on
the machine, after ``lane_signoff_6``. An earlier whole run on ``top_reset_1`` was
stopped after its *electrical* check failed on one scan_out span (``top_reset_2``
mends it), and the machine had run out of memory with the lane's run beside it.

Verdict::

    SIGNOFF FAIL bacq_top (not signed off): 26 passed; failed: sdc; open: ir, constrained;
      not applicable: frozen, antenna, rebuilt, faults, record

Checks that did not pass::

    FAIL  sdc          26 of 27 items passed
          fail limits/shift: set_max_delay: 5 (at most 0.711)
    OPEN  constrained  18 of 19 items passed
          fail endpoints/shift: 32 endpoints are unconstrained: scan_out[10], scan_out[11], ... [open: tool: ...]
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 6.5714 % (at most 1.2), 46 mV at hold123433 (281.421, 110.16)
          fail drop/VSS: 7.1841 % (at most 1.2), 50.3 mV at output65361 (842.967, 122.85)

The *sdc* failure is the shift constraints' bound of 5 ns on the path from core_rst_n
to mac_grant_ready. It was written to the shift period, because shift holds every
reset pin high and the functional bound stood against the port's 1.5 ns shift
budget, but sign-off caps every maximum delay at one core period. The shift
constraints now hold core_rst_n at 1 instead, which is what the integration guide
asks of shift. That change has not been judged by a sign-off run. The flow rebuilt
``top_reset_2`` with it from the floorplan on, to the same final DEF byte for byte
(MD5 ``deec082e``).

The open items are the standing pending rows: the static drop, a little lower than on
``top_rtl_2``, and the partitions' 32 scan_out ports in shift, which signoff 1.6d
still times with the partition's functional view (tried again in this run).

Figures
-------

=================================  ======================  ======================
figure                             top_signoff_8           top_signoff_9
                                   (top_rtl_2, partial)    (top_reset_2, whole)
=================================  ======================  ======================
setup, func SS / TT / FF           +4.0 / +83.1 / +77.1    +0.1 / +61.0 / +77.1 ps
hold, func FF                      +4.4 ps                 +5.0 ps
setup, shift SS                    +344.5 ps               +479.4 ps
static drop VDD / VSS              6.99% / 7.57%           6.57% / 7.18%
power at the workload              306.9 mW                304.9 mW
placed cells of the top            163,528                 163,629
coverage, lines / branches         99.4% / 98.1%           99.4% / 97.9%
mutants, all / control             29 of 30 / 15 of 20     29 of 30 / 15 of 20
=================================  ======================  ======================

Setup at SS reads +0.1 ps, 6.5 ps less than the flow and the routed-level gate
(+6.6 ps), which time the DEF's own extraction. The path from core_rst_n to
mac_grant_ready takes 150.7 ps at SS against the 174 ps that its 550 ps bound
leaves, by the flow's timer on sign-off's parasitics. Equivalence, LVS, the DRC deck,
electrical, crossings, rtl, gatesim, bench, clocks, exceptions and levels pass.
