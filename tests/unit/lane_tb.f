tests/unit/kit_cells.sv
rtl/bacq_pkg.sv
rtl/bacq_clock_gate.sv
rtl/bacq_clock_mux.sv
rtl/bacq_sync.sv
rtl/bacq_reset_sync.sv
rtl/bacq_capture.sv
rtl/bacq_elastic.sv
rtl/bacq_deskew.sv
rtl/bacq_correct.sv
rtl/bacq_correlator.sv
rtl/bacq_peak.sv
rtl/bacq_anchor.sv
rtl/bacq_phase.sv
rtl/bacq_accumulate.sv
rtl/bacq_lane_ctrl.sv
rtl/bacq_lane.sv
tb/bacq_model_pkg.sv
tests/unit/lane_tb.sv
