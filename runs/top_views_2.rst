Top laid out against partition views from the DEF's extraction (top_views_2)
==============================================================================

On ``top_reset_2`` flat timing missed hold at FF on two paths into the partitions
(-0.8 ps in func from the reset hop into u_lane1, -3.7 ps in shift from scan_in[28]
into a chain head of u_lane2), and the core_clk skew across the hierarchy was
162.9 ps. The lane's timing views were written from the router's own extraction,
which reads the lane's clock tree short: its core_clk clock tree path was 137 to 175
ps in the views against 191 to 224 ps from the extraction of the final DEF, the
extraction that the top's routed stages and sign-off use. The top balanced its tree
and repaired hold against a partition that is in fact about 55 ps later.

Fix
---

The lane's views are now timed from the extraction of its final DEF (commit
``63b83db``). The lane's layout is unchanged; only its views moved. The top was laid
out anew from the floorplan with them (``top_views_1``). Its tree balanced the
top's registers to the partitions: the mean register latency after the tree was
603.7 ps against 570.3 ps, and the SRAM taps moved with it. Flat timing then met
hold at FF in both modes (+4.7 ps) and the hierarchy skew was 153.3 ps, but two
paths missed setup at SS in func:

- core_rst_n to mac_grant_ready, bounded to 550 ps less the MAC's 355 ps budget, by
  31.8 ps (sign-off's slack check read the same). The routed ECO's shift session had
  put two hold buffers, 38 ps, on the net from the reset gate to the port buffer,
  which both the gate's register path and the core_rst_n path use. The shift
  constraints hold core_rst_n at 1, so that session cannot see the bound.
- scan_in[11] to a chain head of u_lane0 by 4.4 ps. scan_in is bounded to one core
  period with -ignore_clock_latency, but a partition's view folds the early latency
  of the register that each scan_in pin reaches into the pin's setup arcs, so the
  top's repair read the path about 160 ps shorter than flat timing does.

Commit ``e74102f`` mends both in the flow: the functional repair sessions bound
scan_in to each partition pin by the core period less that pin's chain head
latency, which the lane's SS view session records (156.8 to 160.1 ps for the six
pins that reach core_clk registers), and the shift hold sessions keep off the nets
from the mac_grant_ready gate to its port. ``top_views_2`` is the flow rerun from
the hold stage; the floorplan, placement and tree do not read either change.

Results
-------

The flat figures come from ``make checks`` on sign-off's netlists and parasitics
(``checks_final_7`` for ``top_reset_2``, ``checks_final_8`` for ``top_views_2``);
for ``top_views_1`` from the same check on its own electrical run.

=========================================  ============  ============  ============
figure                                     top_reset_2   top_views_1   top_views_2
=========================================  ============  ============  ============
flow setup SS func / hold FF               +6.6 / +5.0   -31.8 / +5.7  +1.1 / +7.2
flat setup SS func                         +0.7          -31.8         +1.1
flat hold FF func / shift                  -0.8 / -3.7   +4.7 / +4.7   +4.7 / +4.7
core_rst_n to mac_grant_ready (of 174 ps)  150.7         205.8         172.9
core_clk skew, hierarchy                   162.9         153.3         153.3
core_clk insertion                         632.2         629.8         629.7
mean top register latency after the tree   570.3         603.7         603.7
cells / SLVT share of the top              174,884 /     176,442 /     176,446 /
                                           20.8%         16.8%         16.5%
=========================================  ============  ============  ============

All figures are in ps. The flow's figures are those of its last timed stage, from the
DEF's extraction; the routed-level gate read the same on ``top_reset_2`` and
``top_views_2``. Placed setup was -60.8 ps against -31.6 ps on ``top_reset_2``,
and the repairs after the tree closed it. The skew now comes from the SRAM clock
pins, which the flow clocks 80 ps ahead of the mean register for their read paths
(437.1 to 508.8 ps, against 490.2 to 590.4 ps for the top's registers and 520.7 to
561.3 ps for the partitions'). The router left no violation, and the final DEF has
MD5 ``a4cf10d7``.

What failed or went unchecked
-----------------------------

- The core_rst_n to mac_grant_ready path keeps 1.1 ps in flat timing, and the
  scan_in paths into the partitions 1.8 ps. Both are within the flow's margin only
  because the flow now sees them.
- The scan_in correction takes each pin's early latency from the lane's own
  extraction, which reads about 7 ps off sign-off's on the pin that failed; the
  repair's setup margin covers that.
- The lane's views are hand-off views, so the top's integrators now get the later
  latency too. The lane itself was not laid out again.
