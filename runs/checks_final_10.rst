Project checks on the present layouts (checks_final_10)
=======================================================

``make checks`` ran on ``top_ls_8`` and ``lane_ls_2`` with the netlists and SPEFs of
sign-off's whole runs (``top_signoff_17``, which was still running, had written
them, and ``lane_signoff_11``)::

    make checks LANE_NETLIST=<lane run>/layout/final.v TOP_NETLIST=<top run>/layout/final.v \
      LANE_SPEF_SS=... LANE_SPEF_FF=... TOP_SPEF_SS=... TOP_SPEF_FF=...

It ended with ``checks: 5 passed, 3 failed`` in 4 minutes 49 seconds.

=====================  ======================================  ==================  ==================
check                  figure                                  checks_final_9      checks_final_10
=====================  ======================================  ==================  ==================
flat timing            setup func SS / FF                      +1.4 / +65.7 ps     +3.4 / +74.8 ps
                       hold func SS / FF                       +12.6 / +2.9 ps     +6.5 / +1.2 ps
                       setup shift SS / FF                     +333.2 / +610.6 ps  +329.2 / +620.3 ps
clocks                 core_clk insertion (650 ps)             566.5 ps            592.6 ps
                       core_clk skew, hierarchy (120 ps)       99.8 ps             128.3 ps (fails)
                       core_clk skew in a partition (60 ps)    17.3 ps             14.6 ps
                       lane clock insertion / skew             182.4 / 9.4 ps      203.8 / 9.6 ps
Gray buses             spread at SS (250 ps)                   6.1 ps              62.3 ps
utilization            lane / top (62%)                        74.7% / 40.5%       76.0% (fails) / 40.6%
SLVT share             design (28%)                            17.1%               20.8% (top 25.0%)
channels               between partitions (10 um)              7.776 um            7.776 um
scan shift             chains shift; top flops a chain         2,771 (fails)       2,771 (fails)
four-state             no unknown control output               pass                pass
=====================  ======================================  ==================  ==================

The hierarchy's core_clk skew now misses its 120 ps. The top's registers spread from
462.2 to 556.8 ps, and the latest are the store's commit beat registers
(``u_store.g_commit[4].beat[186]``), while the SRAM clock pins stay early on purpose
(428.4 ps at SRAM 12). On ``top_ls_3`` the top's registers spread from 460.1 to
526.0 ps. The cause in the new tree has not been traced, and no clock ECO was tried
on it. The lane's utilization and the top's
chain length fail as before and are listed.

The design holds 544,813 placed cells (93,526 in each partition, 170,709 in the top).
