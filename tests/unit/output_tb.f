rtl/bacq_pkg.sv
rtl/bacq_output.sv
tests/unit/output_tb.sv
