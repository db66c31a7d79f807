rtl/bacq_pkg.sv
tests/unit/kit_cells.sv
tb/fakeram_256x128.sv
rtl/bacq_clock_gate.sv
rtl/bacq_sram.sv
rtl/bacq_countdown.sv
rtl/bacq_store.sv
tests/unit/store_tb.sv
