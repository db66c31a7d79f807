tests/unit/kit_cells.sv
rtl/bacq_pkg.sv
rtl/bacq_clock_gate.sv
rtl/bacq_compress.sv
rtl/bacq_search.sv
rtl/bacq_fit.sv
rtl/bacq_solver.sv
tests/unit/solver_tb.sv
