rtl/bacq_pkg.sv
rtl/bacq_quadrature.sv
tests/unit/quadrature_tb.sv
