rtl/bacq_pkg.sv
tb/bacq_model_pkg.sv
rtl/bacq_countdown.sv
rtl/bacq_burst.sv
tests/unit/burst_tb.sv
