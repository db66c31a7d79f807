tests/unit/kit_cells.sv
rtl/bacq_pkg.sv
rtl/bacq_clock_gate.sv
rtl/bacq_sync.sv
rtl/bacq_reset_sync.sv
rtl/bacq_ahb.sv
tests/unit/ahb_tb.sv
