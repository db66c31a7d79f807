run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,commit,note
lane_synth_first,2026-12-23,bacq_lane,synthesis,,,,,,63654,,7b450e3,first synthesis; burst control and store still placeholders at the top
lane_synth,2026-12-23,bacq_lane,synthesis,,,,,,69258,,c4f2f3d,LVT and SLVT only; RVT missed the clock by 240 ps at the estimate
top_synth,2026-12-23,bacq_top,synthesis,,,,,,96797,,7265367,lanes as black boxes; solver 44.7k cells against 10k planned
lane_place_d072,2026-12-23,bacq_lane,place,-47,,,,,,,65eeb2a,target density 0.72 spread the cells
lane_place,2026-12-23,bacq_lane,place,-10.3,-287.1,,,,72903,11337,70f4469,target density 0.90; ideal clocks; 61.2% utilization
lane_cts,2026-12-23,bacq_lane,cts,18.0,0.0,,,,,,aeff9f6,core_clk skew 16.6 ps (mean 216 ps); lane_clk skew 13.2 ps (mean 186 ps)
lane_hold,2026-12-23,bacq_lane,hold,6.1,0.0,6.1,,,,,aeff9f6,hold repaired at SS and FF in func and shift
lane_route,2026-12-23,bacq_lane,route,10.6,0.0,4.6,0,0,,,aeff9f6,extracted; worst hold at FF; no router or antenna violation
lane_signoff_1,2026-12-23,bacq_lane,signoff,,,,,,,,58314fc,slack passed in every mode and corner; see lane_signoff_1.rst
top_trial_turned,2026-12-23,bacq_top,global route,,,,41,,,,7265367,trial netlist on the turned-SRAM floorplan
top_first_synth_turned,2026-12-23,bacq_top,global route,,,,148343,,96797,,7265367,first synthesized top on the turned-SRAM floorplan
sram_row_turned,2026-12-23,bacq_top,detailed route,,,,,3754,,,305e731,seven SRAMs turned a quarter with the kit's abstract
sram_row_upright,2026-12-23,bacq_top,detailed route,,,,,4,,,305e731,the same row upright; supply vias only
top_place_upright,2026-12-23,bacq_top,place,-151.6,,,,,,,4eeb3be,upright SRAM row on the 835.92 x 208.978 um die; provisional lane abstract
lane_signoff_logic,2026-12-23,bacq_lane,signoff,,,,,,,,ced4e67,structure crossings equiv rtl pass after the settings were added
top_upright_first,2026-12-23,bacq_top,global route,-124,,,332531,,96797,,7a7a6c5,strip 89.664 um; no regions; 2600 nets across the SRAM block
top_upright_regions,2026-12-23,bacq_top,global route,-179,-30827,-6.2,15766,,96797,,7a7a6c5,strip 112.128 um; regions by part; X corrector east
top_upright_m6,2026-12-23,bacq_top,global route,-394,-81356,-13.6,4,,96797,18837,7a7a6c5,M6 reserve 10%; SRAM halo 1.08 um; seed 2; all over tracks free
top_route_v6,2026-12-23,bacq_top,detailed route,-19,,-27,14,432,,,472cf77,first routed top; 404 V6 cut-spacing faults from repeated M6-M7 vias; router extraction
top_route_edges,2026-12-23,bacq_top,detailed route,,,,,28,,,472cf77,shorts at SRAM 1 and 2 pin edges from core M3 via stacks
top_route_slvt,2026-12-23,bacq_top,gds,-19,,-23,68,0,165810,,472cf77,SLVT clock tree (core_clk mean 580 ps); router extraction
top_route_rtl2,2026-12-23,bacq_top,signoff slack,-410,-40480,4.7,11,0,169245,,4408dcd,sign-off slack only; long lane-0 sample path slowed by the shift ECO
top_route_rtl3,2026-12-23,bacq_top,gds,4.7,0,7.1,0,0,169542,,fcfbf53,gate from the DEF's extraction; shift ECO first; setup ECO; 413 tracks in hand
lane_signoff_2_try1,2026-12-23,bacq_lane,signoff,-2.5,-2.5,0.5,,,,,b78fbb4,slack electrical ir; first port-buffer script in the working tree buffered both clock ports; scan_en tree 0.329 ns slew
lane_signoff_2_try2,2026-12-23,bacq_lane,signoff,13.0,0.0,3.0,,,,,2b4bc18,slack electrical ir; drop 0.41% VDD 0.39% VSS; scan_mode tree 0.356 ns slew
lane_m5_pitch_3u6,2026-12-23,bacq_lane,cts,-71.3,-14498.1,1.1,,,,,b11eefd,M5 straps every 3.6 um in place of 5.376; routed ECO ended at -2.1 ps; dropped
lane_route_2,2026-12-23,bacq_lane,route,6.4,0.0,4.8,,0,74313,11580,b11eefd,extracted in the flow; M5 straps every 5.376 um; 608 port buffers; eco slew 8.5% in hand with the scan enables free
lane_signoff_2_try3,2026-12-23,bacq_lane,signoff,11.6,0.0,4.7,,,,,b11eefd,slack electrical ir all pass; drop 0.62% VDD 0.46% VSS
lane_signoff_2,2026-12-23,bacq_lane,signoff,11.6,0.0,4.7,,0,74313,11580,b11eefd,full run; layout timing ir electrical logic pass; bench test=control fails; see lane_signoff_2.rst
lane_gatesim_2,2026-12-23,bacq_lane,signoff,,,,,,,,b11eefd,bench and gatesim only on the layout of lane_signoff_2 with the bench of e6ded8a; every run passes
top_integrated_1,2026-12-23,bacq_top,gds,6.7,0,7.1,52,0,169381,22083,4bb4e9c,integrated build against the routed lane of lane_route_2; gate from the DEF's extraction; placed WNS -5.3 ps; CI rebuilt it to the same figures
top_port_buffers,2026-12-23,bacq_top,gds,-172.0,-16570,7.1,,0,177509,22849,04f74af,trial flow change not committed: every top port buffered (2705 BUFx2); setup ECO from -34.8 to -172 ps; not kept
top_rebuild_3,2026-12-24,bacq_top,gds,6.0,0,7.2,,0,171886,22270,d298302,rebuild of the integrated build on a new machine; same flow figures as top_integrated_1 apart from the tree (core_clk 497 to 535 ps); flat checks of checks_final_2 ran on it
top_port_buffers_2,2026-12-24,bacq_top,gds,-4.6,-104.4,7.8,,0,177821,22665,1f79ad8,trial of 1f79ad8 without the tap part: every port buffered and the north ones in four rows over the partitions; die 844.56 x 211.138; eq_tap_out_ready to the tap output registers 227 um away misses by 4.6 ps
top_port_buffers_3,2026-12-24,bacq_top,gds,5.4,0,7.1,,0,179472,22783,1f79ad8,as top_port_buffers_2 with the tap output registers within 40 um of the east edge; every port buffered; gate from the DEF's extraction passes; placed WNS -98 ps
top_signoff_2,2026-12-24,bacq_top,signoff,-4.2,-10.7,,,,179472,22783,1f79ad8,whole run of top_port_buffers_3 not ended in the session; 15 groups pass; setup misses on 3 MAC port paths; 2 scan_out port buffers over slew and load; lvs fails on the GDS merge (fixed) and on 704 n-wells inside u_lane3; drc ir clocks sdc not judged
lane_signoff_3,2026-12-24,bacq_lane,signoff,11.6,0,4.7,,0,,11580,b31e7e7,whole run with --record; every check passes; only the stale pending row for record failed; runs/signoff.csv written
top_grid_1,2026-12-24,bacq_top,gds,-121.8,,,,,,,a0685ee,with an uncommitted grid (probe 4 of doc/floorplan.rst: M3 pairs every 2.7 um; M6 and M7 every 10.8 um) and the flow of 7f28945 less its second post-tree repair; core_clk tree about 75 ps later; post-tree repair gave up at -197 ps; wns is the routed setup ECO's
top_grid_2,2026-12-24,bacq_top,global_route,-77.0,-55171.5,6.0,,,167821,21872,7f28945,flow of 7f28945 with the grid of probe 1 of doc/floorplan.rst (M3 as committed; M6 and M7 every 10.8 um; SRAM straps denser); core_clk tree about 50 ps later; wns is the post-tree figure; stopped at global routing
top_splice_1,2026-12-24,bacq_top,gds,-8.7,-80.6,7.0,,0,177684,23392,7f28945,scan_out buffers at their pins; hclk run spliced into chain 7; partition tap cell; post-tree setup -36 ps; wns is the routed setup ECO's figure after repair (before it -35.0 ps by the DEF's extraction); worst eq_tap_out_ready to u_store.eq_tap_out_data
lane_signoff_4,2026-12-24,bacq_lane,signoff,11.6,0,4.7,,0,,11580,a0685ee,whole run without --record; every check passes and the record check matches runs/signoff.csv; SIGNOFF PASS
top_signoff_3,2026-12-24,bacq_top,signoff,-1.0,-2.0,,,,177684,23392,7f28945,whole run of top_splice_1 with --record; lvs drc electrical hold equiv crossings pass; setup misses by 1.0 ps on 2 store endpoints; IR 6.76% VDD 7.23% VSS in a run of its own; clocks sdc constrained exceptions grid routing power not yet judged at the time of writing
lane_latency_probe_1,2026-12-25,bacq_lane,probe,,,,,,,,867b703,make lane-latency-probe on the signed-off lane: core_clk registers at SS mean late arrival 134.9 ps from the routed database's own extraction (the views') and 188.5 ps from lane_signoff_4's SPEF
top_views_def_1,2026-12-25,bacq_top,routed_eco,-110.6,-20562.2,7.0,,,182540,23347,7f28945,trial in a scratch folder: lane views from the DEF's extraction (clock tree paths 191 to 224 ps); top regs about 70 ps later in the tree; post-tree -74.3 ps; eq_tap_out_ready and SRAM write paths worst; stopped after the routed ECO; not landed
top_store_gate_1,2026-12-25,bacq_top,hold,-188.7,-95737.7,6.4,,,170782,22046,7f28945,trial RTL in a scratch folder: store tap output and skid data registers behind clock gates; gate enables from eq_tap_out_ready -186.9 ps after the tree and post-tree repair gave up; stopped at routing; RTL unchanged
top_vt_1,2026-12-25,bacq_top,gds,-6.2,-15.8,7.0,,0,177684,23392,6ed7775,threshold ECO on top_splice_1: 128 cells on paths within 5 ps swapped to SLVT; wns by the DEF's extraction of the setup ECO's result; hold unchanged in all four scenes; fill and GDS clean
top_lane_tap_1,2026-12-25,bacq_top,cts,-75.9,-9433.3,-65.4,,,168044,22570,6ed7775,trial in a scratch folder with the views of top_views_def_1: partition core_clk pins held back from the tree and tapped after it at the mean register latency less 190 ps; pins at 344.9 to 392.5 ps (aim 359.1 estimated); top regs 541.1 to 606.1 ps; stopped after the tree; not landed
top_signoff_4,2026-12-25,bacq_top,signoff,5.0,0,7.0,,,177684,23392,6ed7775,whole run of top_vt_1 with --record; stopped at 03:26 before its timing audits; no verdict or record; lock size design structure bench coverage equiv gatesim mutants rtl placement drc grid electrical parasitics corners lvs pass; slack failed only on its stale pending row
top_signoff_4b,2026-12-25,bacq_top,signoff,,,,,,,,6ed7775,--only ir power routing macros crossings clocks on top_vt_1; crossings and power pass; the rest had not reported at the time of writing
top_signoff_4c,2026-12-25,bacq_top,signoff,5.0,0,7.0,,,,,298e139,--only slack on top_vt_1 with the pending row bacq_top:slack removed; PASS 42 of 42
top_fill_1,2026-12-25,bacq_top,gds,-6.2,-15.8,7.0,,0,177684,23392,3e3e53c,top_vt_1 refilled by the finish stage with decaps first: 331779 fill cells instead of 1814806; final database 371 MB instead of 717 MB; router DRC 0; routed netlist proved equal to the RTL (make prove-netlist); views rebuilt
ir_probe_grid_1,2026-12-25,bacq_top,probe,,,,,,,,8d70c7e,scratch grid probes on the placed top of top_splice_1 with top_signoff_3's instance powers; 11 grids; as drawn 6.79% VDD (sign-off 6.76%); M3 close pairs every 2.7 um with M6 and M7 every 10.8 um and SRAM straps every 4.18 um under 1.2% on both nets (runs/top_grid_3.rst)
top_grid_3,2026-12-25,bacq_top,gds,-134.6,-13013.7,0.4,,0,180890,23002,3e3e53c,trial in a scratch folder with the grid of probe p13 (runs/top_grid_3.rst); tree 45 ps later (mean 568.5 ps); post-tree -172.8 ps; worst eq_tap_out_ready to u_store.skid_out_valid; router DRC 0; not landed
top_grid_3_ir,2026-12-25,bacq_top,signoff,,,,,,,,3e3e53c,--only ir on top_grid_3: VSS passes (1.17% at u_lane3); VDD 1.35% at u_lane0 against 1.2% (standard cells 0.91%; SRAMs 0.52%)
top_signoff_5,2026-12-25,bacq_top,signoff,5.0,0,7.0,,,177684,23063,3e3e53c,whole run of top_fill_1 with --record from 07:27 to 10:25; SIGNOFF FAIL: 26 passed; failed constrained (32 partition scan_out ports; view has no arcs) and exceptions (4 lane_clk and core_clk bounds match no path); open ir (6.73% VDD; 7.24% VSS); figures in runs/signoff.csv
flat_scan_out_1,2026-12-25,bacq_top,check,2665.2,,111.2,,,,,3e3e53c,the flat timing check's session in shift at SS on top_signoff_5's and lane_signoff_4's netlists and parasitics queried for the 32 partition scan_out ports: all timed; worst setup and hold given
top_sdc_1a,2026-12-25,bacq_top,gds,-6.2,-15.8,7.0,,0,177684,23392,d19124e,trial: the four lane_clk and core_clk bounds out of the top's func SDC; layout from the landed synthesized netlist identical to top_fill_1 (final DEF same MD5); synthesis with that SDC gives another netlist (1415 fewer wires); not landed (runs/top_sdc_1.rst)
top_sdc_1b,2026-12-25,bacq_top,gds,-30.5,-165.8,3.0,,0,181846,22878,d19124e,trial: set_case_analysis 0 on the partitions' scan_out pins and the four bounds out; placement -148.6 ps; post-tree -224.2 ps; not landed (runs/top_sdc_1.rst)
top_sdc_1c,2026-12-25,bacq_top,synthesis,,,,,,99266,,e1f5818,synthesis with the four lane-clock bounds read from constraints/bacq_top_func_inside.sdc after the top's SDC: synth.v the same byte for byte (same MD5) as the landed one
top_early_split_1,2026-12-25,bacq_top,signoff,,,,,,,,e13abab,signoff --early on the placed top (3_place.def) with the split constraints: lock placement exceptions sdc constrained pass; 14 exceptions over the same 2512 excepted endpoints as top_signoff_5's 18
top_views_fill_1,2026-12-25,bacq_top,views,,,,,,,,e13abab,top hand-off views rebuilt on top_fill_1 with the split constraints (LEF; Liberty at SS TT FF in both modes; netlist; SPEF)
lane_hooks_1,2026-12-25,bacq_lane,gds,11.0,,4.7,,0,,,26a0948,lane flow with the layout tool's own commands behind tools/layout_hooks.tcl; final DEF netlist GDS SPEF LEF and six timing views the same byte for byte as the landed lane; routed-level gate passes
top_hooks_1,2026-12-25,bacq_top,gds,-6.2,-15.8,7.0,,0,177684,23392,26a0948,top flow with the layout hooks; final DEF the same byte for byte as top_fill_1 (MD5 3d45a9ee)
top_opt_1,2026-12-25,bacq_top,setup_eco,-77.8,-14495.7,,,,,,3c0ffef,trial not committed: setup repair at 20% of area for 1% of period and repair of every end within reach on the old store with the scan_out case analysis; placed -138.5 ps; post-tree -178.9 ps; stopped after the setup ECO
top_rtl_1,2026-12-25,bacq_top,gds,11.4,0,7.2,,0,174074,22598,1ff748e,outbound tap pair (14e4426) and the scan_out case analysis; placed -27.5 ps; post-tree -32.7 ps; routed -21.5 ps; setup ECO +12.3 ps; no threshold swap; hold 19.6 ps at SS; routed-level gate passes; synthesized and routed netlists proved
top_grid_4,2026-12-25,bacq_top,cts,-108.3,-65911.5,6.0,,,,,1ff748e,trial not committed: grid of top_grid_3 with M7 0.544 um every 10.8 um on top_rtl_1's netlist; tree 47 ps later; placed -70.3 ps; solver paths; stopped at the routed ECO
top_early_rtl_1,2026-12-25,bacq_top,signoff,,,,,,,,1ff748e,signoff --early on the placed top of top_rtl_1: placement exceptions sdc and constrained (19 of 19) pass with the scan_out case analysis
top_covmut_rtl_1,2026-12-25,bacq_top,signoff,,,,,,,,1ff748e,--only coverage mutants on the outbound tap pair RTL: both pass; lines 99.4% branches 98.1%; mutants 96.7% (control 75.0%)
top_signoff_6,2026-12-25,bacq_top,signoff,5.0,0,7.0,,0,166429,23063,3c0ffef,whole run of top_fill_1 with the split constraints and --record from 14:12 to 16:35; SIGNOFF OPEN: 27 passed; open ir and constrained (32 partition scan_out ports; all on pending rows); exceptions passes (14 over 2512 endpoints)
top_signoff_7,2026-12-25,bacq_top,signoff,11.8,0,4.4,,0,162819,22269,15c86e0,whole run of top_rtl_1 with --record (figures kept in the run's folder) from 16:28 to 18:16; SIGNOFF FAIL: 25 passed; failed electrical (37 pins over the slew limit on scan_mode and scan_out nets) and levels (the lane run predates the store change); ir open; constrained func items pass
top_rtl_2,2026-12-25,bacq_top,gds,6.6,0,7.2,,0,174783,22659,34a67de,top_rtl_1's routed ECO with the setup ECO repairing slew and load from the DEF's extraction and the threshold recovery (10009 cells back to LVT; top SLVT 33.1% to 27.0%); quick slew and load check 0 (24 on top_rtl_1); routed-level gate passes; routed netlist proved; rebuilt by the flow at 34a67de byte for byte
top_signoff_8,2026-12-25,bacq_top,signoff,4.0,0,4.4,,0,163528,22330,34a67de,--only placement routing macros grid parasitics slack electrical corners power ir lvs equiv on top_rtl_2 from 17:53 to 18:30: all pass but ir (6.99% VDD 7.57% VSS); power 306.9 mW
checks_final_6,2026-12-25,bacq_top,check,4.1,,3.8,,,,,34a67de,make checks on top_rtl_2 with top_signoff_8's and lane_signoff_4's netlists and SPEFs: 5 passed 3 failed (hierarchy skew 158.9 ps; lane utilization 62.8%; top chains 2660); flat timing passes; SLVT top 27.0%
lane_signoff_5,2026-12-25,bacq_lane,signoff,11.6,0,4.7,,0,,11580,34a67de,whole run with --record after the store's outbound tap pair (the lane's sign-off reads every RTL file and the top bench) from 18:22 to 19:00; SIGNOFF PASS; figures unchanged in runs/signoff.csv; mutants 90.0% (control 80.0%)
top_levels_1,2026-12-25,bacq_top,signoff,,,,,,,,34a67de,--only levels on the top after lane_signoff_5: PASS
lane_rebuild_1,2026-12-26,bacq_lane,gds,6.4,0,4.8,,0,,,945d5ef,the lane flow on a new machine (lane RTL unchanged since lane_hooks_1); flow routed setup +6.4 ps at SS and hold +4.8 ps at FF by the router's extraction; the partition of top_reset_1
top_rtl_2_rebuild,2026-12-26,bacq_top,gds,6.6,0,7.2,,0,174783,22659,945d5ef,the top flow on a new machine before the reset repair: the same figures as top_rtl_2 (10009 cells back to LVT)
top_gates_trial,2026-12-26,bacq_top,eco_setup,-141.1,-1632.8,7.4,,,180620,23078,52b8ffd,trial not committed: all five port qualifiers gated with the core_rst_n pin and bounded to 550 and 700 ps; equalizer ports' path from the pin 535 ps against 394 ps required; stitch guard raised to 2800 and shift bound set to the shift period in the same trial (runs/top_reset_1.rst)
top_reset_1,2026-12-26,bacq_top,gds,6.6,0,5.0,,0,174884,22364,304dda7,"reset repair (52b8ffd 2b770b5): placed -31.6 ps; routed ECO +2.3 ps; setup ECO +12.0 ps; threshold ECO +6.6 ps (303 cells to SLVT; top SLVT 20.8%); chains of at most 2762 flops; routed-level gate passes (+6.6 ps SS, hold +5.0 ps FF); final DEF MD5 895ffa1e"
detection_probe_1,2026-12-26,bacq_top,bench,,,,,,,,79fb08a,make detection on the RTL of 945d5ef (seeds 1 to 6): rotation 10 to 12 of 12 bursts bad; noise 0 to 4 of 10 grants refined; rotation_dc 0 to 20 of 30 bad; listed misses (runs/detection_probe_1.rst)
lane_signoff_6,2026-12-26,bacq_lane,signoff,11.6,0,4.7,,0,,11580,5f22a70,whole run with --record after the reset repair (the lane's sign-off reads every RTL file and the top bench) from 07:03 to 07:44; SIGNOFF PASS: 26 passed; figures unchanged from lane_signoff_5; an earlier start beside the top's run was ended by the machine running out of memory
top_reset_2,2026-12-26,bacq_top,gds,6.6,0,5.0,,0,174884,22364,d2cba68,top_reset_1 with the slew ECO in shift mode: one driver on the scan_out[0] chain BUFx2 to BUFx12f; routed-level gate +6.6 ps SS setup and +5.0 ps FF hold; sign-off electrical 13 of 13 (--only electrical); two general-repair trials not kept (35.7 ps short at the store; 8117 nets); final DEF MD5 deec082e
checks_final_7,2026-12-26,bacq_top,check,0.7,,-0.8,,,,,d2cba68,make checks on top_reset_2 with the top's sign-off netlist and SPEFs (--only electrical run) and lane_signoff_6's: 4 passed 4 failed (flat hold -0.8 ps func FF and -3.7 ps shift FF into the partitions; hierarchy skew 162.9 ps; lane utilization 62.8%; top chains 2762)
top_signoff_9,2026-12-26,bacq_top,signoff,0.1,0,5.0,,0,163629,22036,d2cba68,whole run with --record on top_reset_2 from 07:46 to 09:39; SIGNOFF FAIL: 26 passed; failed sdc (limits/shift: a 5 ns set_max_delay over the 711 ps cap); open ir (6.57% VDD 7.18% VSS) and constrained (32 partition scan_out ports in shift; tool: row); power 304.9 mW
top_reset_2_rebuild,2026-12-26,bacq_top,gds,6.6,0,5.0,,0,174884,22364,aa62afe,the top flow from the floorplan with core_rst_n held at 1 in the shift constraints: final DEF the same byte for byte as top_reset_2 (MD5 deec082e)
detection_limit_1,2026-12-26,bacq_top,model,,,,,,,,7190356,model/detection_limit.py on the stimulus of the rotated bursts (1000 bursts a condition): another phase at or above the template phase's sign metric in 3.5% of lanes without noise; the best sign-only phase decision misses 1.5 to 1.9% of lanes; raw samples at 7 phases 0.05 to 0.07% (runs/detection_limit_1.rst)
top_views_1,2026-12-26,bacq_top,gds,-31.8,-31.8,5.7,,0,176442,22741,63b83db,trial not kept: the top from the floorplan with lane views from the DEF's extraction; mean register latency 603.7 ps (570.3 before); flat hold +4.7 ps at FF in both modes and skew 153.3 ps; core_rst_n to mac_grant_ready -31.8 ps (two shift hold buffers on the reset gate's output) and scan_in[11] into u_lane0 -4.4 ps in flat timing (runs/top_views_2.rst)
top_views_2,2026-12-26,bacq_top,gds,1.1,0,7.2,,0,176446,22741,e74102f,top_views_1 from the hold stage with the scan_in bounds less the chain heads' latency and the shift sessions kept off the mac_grant_ready gate; routed-level gate +1.1 ps SS setup and +7.2 ps FF hold; SLVT 16.5%; final DEF MD5 a4cf10d7
lane_signoff_7,2026-12-26,bacq_lane,signoff,11.6,0,4.7,,0,,11580,851ed6d,"whole run with --record after the detection run joined the bench lists, from 13:34 to 14:12; SIGNOFF OPEN: 22 passed; open bench gatesim coverage mutants on the failing detection run (pending rows); layout figures unchanged from lane_signoff_6"
checks_final_8,2026-12-26,bacq_top,check,1.1,,4.7,,,,,e74102f,make checks on top_views_2 with the top's sign-off netlist and SPEFs (--only electrical run) and lane_signoff_6's: 5 passed 3 failed (hierarchy skew 153.3 ps; lane utilization 62.8%; top chains 2762); flat hold +4.7 ps at FF in both modes
top_signoff_10,2026-12-26,bacq_top,signoff,1.05,0,7.16,,0,165191,22413,e74102f,"whole run with --record on top_views_2 from 14:15 to 15:41; SIGNOFF OPEN: 22 passed (sdc now passes with core_rst_n held in shift); open bench gatesim coverage mutants on the detection run, ir (7.01% VDD 7.04% VSS), constrained (partitions' scan_out in shift; tool: row), levels (lane open); power 305.5 mW"
lane_outline_110,2026-12-26,bacq_lane,gds,-35.7,,,,0,,,dded50b,trial not kept: the partition 110.43 um tall (strip 97.536 um) with the phase decision's RTL; placed utilization 61.7% but setup -35.7 ps after the routed repair (runs/lane_outline_1.rst)
lane_ls_1,2026-12-26,bacq_lane,gds,9.4,0,2.9,,0,85580,13774,1f8636e,the partition with the least-squares phase decision at its 95.85 um outline from synthesis: gate setup +9.4 ps and hold +2.9 ps at FF; placed utilization 73.8% (listed); rebuilt byte for byte from a clean checkout (final DEF MD5 5b57005c)
top_ls_parallel,2026-12-26,bacq_top,gds,-35,,,,,,,dded50b,"trial not kept: the top on lane_ls_1 with burst control's weight normalizer in parallel; 35 ps short on its adders after routing, and the threshold ECO stopped on a shift hold miss"
top_ls_serial,2026-12-26,bacq_top,gds,-548,,,,,,,dded50b,trial not kept: the serial normalizer without the kept ready_base gate; mac_grant_valid to mac_grant_ready -548 ps after routing
top_ls_skew_trial,2026-12-26,bacq_top,eco,2.3,0,-2.5,,,183364,23417,dded50b,trial not kept: the skew ECO with a hold bound of 12 ps delayed five clocks and left -2.5 ps of hold at FF on u_solver.norm_part[2][36]'s scan input; the bound is 18 ps
top_ls_1,2026-12-26,bacq_top,gds,0.6,0,3.5,,0,183363,23417,1f8636e,trial not kept: the top from synthesis on lane_ls_1 with the serial normalizer and the skew ECO (four clocks delayed and the mac_grant_ready port buffer SLVT): gate setup +0.6 ps and hold +3.5 ps with the budgets read before the parasitics (-12.5 ps with the routed ones); rebuilt byte for byte from a clean checkout (final DEF MD5 7a4a753e)
lane_signoff_8,2026-12-26,bacq_lane,signoff,9.68,0,3.0,,0,85580,13774,ad96a8e,whole run with --record on lane_ls_1 from 23:00 to 00:09; SIGNOFF FAIL: 25 passed; failed mutants (22 of 30 and 13 of 20; pending row); bench 12 of 12; coverage 99.7% lines 97.7% branches; static drop 0.47%; power 38.2 mW
detection_rtl_1,2026-12-27,bacq_top,bench,,,,,,,,ad96a8e,the detection run on the sign-off bench's build at seeds 1 to 4: every owed burst exact (rotation 12 of 12 each seed; rotation_dc 15 22 18 29 owed); noise 10 of 10 missed; the same bench fails on dded50b's RTL (runs/detection_rtl_1.rst)
top_signoff_11,2026-12-26,bacq_top,signoff,-13.1,-178.4,,,,,,1f8636e,whole run on top_ls_1 stopped after 40 minutes: slack failed setup/func/SS on 23 paths from eq_tap_in_data into u_store.in_data_q (worst -13.1 ps) that the flow read at +5.0 ps with port budgets picked before the parasitics; ir 7.04% VDD 7.46% VSS; no verdict (runs/top_ls_3.rst)
top_ls_2,2026-12-27,bacq_top,gds,0.0,0,1.4,,61,183286,23411,1ad1a90,trial not kept: every routed stage read the constraints again over the DEF's extraction; the setup ECO's repairs of the eq_tap_in_data paths left 103 router violations in the store's input rows (61 in the final layout) and the finish stage refused it
top_ls_3,2026-12-27,bacq_top,gds,2.1,0,3.5,,0,183365,23417,c5e5d64,the setup ECO with its earlier budgets and the later stages with the routed ones: 697 cells swapped; five clocks delayed and one scan input buffered; gate setup +2.1 ps and hold +3.5 ps; routed netlist proved equal; rebuilt from the floorplan byte for byte at c5e5d64 (final DEF MD5 2be1b7a7)
lane_mutants_1,2026-12-27,bacq_lane,signoff,,,,,,,,225e0bd,sign-off's mutant check alone with the lane's unit bench as an extra bench (six runs at the phase decision's edges): 27 of 30 and 16 of 20 caught in 16 min 52 s
top_signoff_12,2026-12-27,bacq_top,signoff,1.2,0,3.5,,,,,c5e5d64,"whole run on top_ls_3 from 01:43, ended out of memory at 02:27 beside the lane's run; passed lock size design structure placement grid equiv crossings bench (20 of 20) coverage lvs; mutants stopped: no run passed on the mutant model with no mutant on (runs/top_mutants_1.rst); no verdict"
lane_signoff_9,2026-12-27,bacq_lane,signoff,,,,,,,,225e0bd,whole run with the unit bench from 02:20; passed up to slack and corners when the session ended; no verdict
checks_final_9,2026-12-27,bacq_top,check,1.4,,2.9,,,542182,,c5e5d64,make checks on top_ls_3 and lane_ls_1 with sign-off's netlists and SPEFs: 6 passed 2 failed (lane utilization 74.7%; top chains 2771; both listed); hierarchy skew 99.8 ps now meets 120; core_clk insertion 566.5 ps; SLVT 17.1%
top_mutants_1,2026-12-27,bacq_top,signoff,,,,,,,,1d76e7a,"sign-off's mutant check alone, in the tree and from a clean checkout: no run passes on the mutant model with no mutant on; burst control's indexed weight write reads as zero there; burst control goes under [[mutants.keep]]"
top_signoff_13,2026-12-27,bacq_top,signoff,,,,,,,,8237660,"whole run on top_ls_3 with burst control kept in the mutant model, from 05:08; ended out of memory at 06:24 beside the lane's run, after slack (42 of 42) bench (20 of 20) coverage power gatesim (24 of 24) rtl and ir (7.04% VDD 7.46% VSS, listed) had run; no verdict"
lane_signoff_10,2026-12-27,bacq_lane,signoff,9.68,0,3.0,,0,85580,13774,8237660,"whole run with --record on lane_ls_1 with the unit bench as an extra bench, from 06:04 to 07:21; SIGNOFF PASS: 26 passed; mutants 27 of 30 and 16 of 20 (22 and 13 by the system bench alone, which binds at a release); coverage 99.7% lines 99.1% branches; static drop 0.47%; power 38.2 mW"
top_signoff_14,2026-12-27,bacq_top,signoff,1.2,0,3.5,,0,172110,23088,8237660,"whole run with --record on top_ls_3, alone, from 07:22 to 09:20; SIGNOFF FAIL: 26 passed; failed mutants (24 of 30 and 11 of 20, burst control kept; now a pending row); open ir (7.04% VDD 7.46% VSS) and constrained (tool: row); bench 20 of 20; gatesim 24 of 24; coverage 99.3% lines 97.8% branches; power 328.5 mW"
detection_ls_2,2026-12-27,bacq_top,model,,,,,,,,0ae2e26,"model/detection_ls.py with the lane search of 97d9a71 (one detection; every reversed word outside the three after the latest anchor starts an attempt) in place of the restart: quiet condition of 8 to 64 words of idle noise within ±20 LSB (seeds 9 to 12, 15,992 lanes) every lane reports n_end at 400 with 1.5 attempts a lane (at most 11) and no burst fails; 64-word gap failed bursts at 400 0 0 0 1 against 854 414 0 297 with the restart; no lane reports another index; noise passes both tests in 1 probe in 7,900 at 400 (runs/detection_ls_2.rst)"
detection_rtl_2,2026-12-27,bacq_top,bench,,,,,,,,9865d41,"the detection run's quiet part alone at seeds 1 to 12: on 57da62a's RTL every burst owed and 3 to 11 of 12 a run bad (2 to 10 missed; early reports of 405 to 630 samples); on 9865d41's RTL every owed burst exact; quiet_long (36 leading periods) passes at seeds 1 to 6 and fails with 60 (runs/detection_rtl_2.rst)"
lane_ls_2,2026-12-27,bacq_lane,gds,3.4,0,1.2,,0,86312,14014,9865d41,"the partition with the search that runs until the report, from synthesis at its 95.85 um outline: gate setup +3.4 ps and hold +1.2 ps at FF; utilization 75.0% placed (listed); final DEF MD5 eb12a357 (runs/lane_ls_2.rst)"
lane_signoff_11,2026-12-27,bacq_lane,signoff,3.6,0,1.2,,0,93526,14014,6d2e67b,"whole run with --record on lane_ls_2 from 14:55 to 16:16; SIGNOFF PASS: 26 passed; mutants 27 of 30 and 16 of 20 with the unit bench; coverage 99.7% lines 99.1% branches; static drop 0.51% VDD 0.50% VSS; power 41.0 mW (38.2 before)"
lane_mutants_2,2026-12-27,bacq_lane,signoff,,,,,,,,ce562f8,"sign-off's mutant check alone on the lane with the system bench only (the edges part in the detection run; a scratch configuration without the unit bench): 26 of 30 (86.7%) and 18 of 20 (90%) caught, both bars met; 8 min 19 s"
top_ls_4,2026-12-27,bacq_top,gds,-19.3,,5.8,,0,176327,,9865d41,"trial not kept: the top on lane_ls_2 with the flow of top_ls_3: gate setup -19.3 ps at SS from u_burst.commit[0] to mac_grant_ready through 20 buffers (runs/top_ls_8.rst)"
top_ls_5,2026-12-27,bacq_top,eco,-193.2,-8441.4,0.9,,,178148,,007f413,"trial not kept: commit_pending in a register; a gate of the ready decision placed in the east part, -193.2 ps at SS from u_store.slot_valid[0] to mac_grant_ready; stopped after the threshold ECO"
top_ls_6,2026-12-27,bacq_top,gds,-19.8,-69.8,3.4,,0,174768,,2dfde7c,"trial not kept: the ready decision's fan-in kept in the west part; placed -71.9 ps; gate setup -19.8 ps at SS from the core reset into u_ahb.cmd_wdata's enable"
top_ls_6_resize,2026-12-27,bacq_top,eco,-68.8,-1098.4,,,,175063,,2dfde7c,"trial not kept: a second setup ECO round from the extraction of the first; its estimate read -6.0 ps, its routed wires -68.8 ps on the same ends"
top_ls_7,2026-12-27,bacq_top,gds,-38.0,-38.0,7.0,,0,181964,,21ed44f,"trial not kept: a command's start without the core reset; one end short at SS, SRAM 12's write data through two BUFx2 of the routed repair at slews of 106 and 170 ps"
top_ls_8,2026-12-27,bacq_top,gds,5.0,0,7.0,,0,181964,,5486800,"the skew ECO sizes up weak buffers on paths beyond a clock delay's reach (two BUFx2 to BUFx6f): gate setup +5.0 ps at SS and hold +7.0 ps at FF, shift setup +330.3 ps; final DEF MD5 65cffcfe (runs/top_ls_8.rst)"
top_mutants_2,2026-12-27,bacq_top,signoff,,,,,,,,f95234f,"sign-off's mutant check alone on top_ls_8 with the edges part in the detection run: 24 of 30 (80%, missed) and 15 of 20 (75%, met) caught in 19 min 40 s; survivors include a bit of lane 0's anchor sum and a bit of lane 2's reversal check sum"
top_signoff_15,2026-12-27,bacq_top,signoff,,,,,,,,f95234f,"whole run on top_ls_8 from 17:08, ended out of memory after 9 minutes (lock to crossings passed) while bench simulations ran beside it; no verdict"
top_mutants_3,2026-12-27,bacq_top,signoff,,,,,,,,1b82199,"sign-off's mutant check alone with the anchor's change test at controlled low bits and the reversal limits with other lanes' components: 25 of 30 (83.3%, missed by one) and 16 of 20 (80%, met) caught in 16 min 48 s; a changed bit of lane 0's anchor sum is caught now, a bit of lane 2's reversal check sum still survives"
checks_final_10,2026-12-27,bacq_top,check,3.4,,1.2,,,544813,,1b82199,"make checks on top_ls_8 and lane_ls_2 with sign-off's netlists and SPEFs: 5 passed 3 failed (hierarchy skew 128.3 ps against 120, the store's commit beat registers latest; lane utilization 76.0%; top chains 2771; the last two listed); flat setup +3.4 ps SS, hold +1.2 ps FF; SLVT 20.8% (runs/checks_final_10.rst)"
top_signoff_16,2026-12-27,bacq_top,signoff,,,,,,,,1b82199,"whole run on top_ls_8 from 18:02, alone; ended out of memory after 6 minutes, when the run's own process (18 GB), two proofs (16 and 13 GB) and the timing sessions ran at once; no verdict"
top_signoff_17,2026-12-27,bacq_top,signoff,4.3,0,7.0,,0,170709,23185,0b23916,"whole run with --record on top_ls_8 from 18:23 to 20:07 with 24 GB of swap; SIGNOFF OPEN: 26 passed; open mutants (25 of 30, control 16 of 20 met), ir (6.94% VDD 7.49% VSS) and constrained (tool: row); bench 20 of 20; gatesim 24 of 24; coverage 99.2% lines 97.8% branches; power 339.7 mW (runs/top_signoff_17.rst)"
