`verilator_config

// Bench cell models share one file and stand in for kit cells
lint_off -rule DECLFILENAME -file "*kit_cells.sv"

// Kit SRAM model carries timing placeholders that lint cannot read
lint_off -rule SPECIFYIGN -file "*fakeram_256x128.v"
lint_off -rule UNUSEDSIGNAL -file "*fakeram_256x128.v"
