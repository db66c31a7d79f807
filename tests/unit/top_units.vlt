`verilator_config

// Package constants serve every unit, so each unit leaves most of them unread
lint_off -rule UNUSEDPARAM -file "*bacq_pkg.sv"

// Rounding drops the low bits of each corrector sum by design
lint_off -rule UNUSEDSIGNAL -file "*bacq_quadrature.sv" -match "*'sum'*"

// Rounding drops the fraction bits of each fitted sum by design
lint_off -rule UNUSEDSIGNAL -file "*bacq_fit.sv" -match "*'value'*"

// The slave takes word transfers only, so HBURST, HPROT, the SEQ bit of HTRANS
// and the byte lanes of HADDR carry nothing it uses
lint_off -rule UNUSEDSIGNAL -file "*bacq_ahb.sv" -match "*'ahb_haddr'*"
lint_off -rule UNUSEDSIGNAL -file "*bacq_ahb.sv" -match "*'ahb_htrans'*"
lint_off -rule UNUSEDSIGNAL -file "*bacq_ahb.sv" -match "*'ahb_hburst'*"
lint_off -rule UNUSEDSIGNAL -file "*bacq_ahb.sv" -match "*'ahb_hprot'*"

// The levels of the adder tree share one array, which lint takes for a loop
lint_off -rule UNOPTFLAT -file "*bacq_compress.sv"
