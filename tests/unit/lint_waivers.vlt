`verilator_config

// Bench cell models share one file and stand in for kit cells
lint_off -rule DECLFILENAME -file "*kit_cells.sv"

// Kit SRAM model carries timing placeholders that lint cannot read
lint_off -rule SPECIFYIGN -file "*fakeram_256x128.v"
lint_off -rule UNUSEDSIGNAL -file "*fakeram_256x128.v"

// The shared package also serves the top
lint_off -rule UNUSEDPARAM -file "*bacq_pkg.sv"

// Scan chains are stitched after placement, so the RTL leaves these open
lint_off -rule UNUSEDSIGNAL -file "*bacq_lane.sv" -match "*scan_mode*"
lint_off -rule UNUSEDSIGNAL -file "*bacq_lane.sv" -match "*scan_in*"

// The last comparison of the detection tree needs only the offset
lint_off -rule UNUSEDSIGNAL -file "*bacq_peak.sv" -match "*winner*"
