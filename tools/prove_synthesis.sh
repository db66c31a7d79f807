#!/usr/bin/env bash
# Equivalence of a synthesized level with its RTL
set -euo pipefail

level=$1
netlist_folder=$2
shift 2
sources=("$@")

# Work in the real folder with the inputs one folder below, as the checker asks
proof=$(realpath -m "$netlist_folder/proof")
rm -rf "$proof"
mkdir -p "$proof/in"
echo "prove: $level in $proof"

# Collect the libraries of the synthesis
libraries=()
for vt in LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
boxes=()
if [[ $level == bacq_top ]]; then
  libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib")
  boxes=(--blackbox bacq_lane)
fi
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# Write the reference and copy the netlist and its stages
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" -o "$proof/in/ref.v" "${sources[@]}"
cp "$netlist_folder/synth.v" "$proof/in/synth.v"
cp -r "$netlist_folder/stages" "$proof/in/stages"

# Write the job
# Registers are free rather than paired, because the reference keeps the
# RTL's word-level registers. Several clocks need control_rule off, so
# glitches and crossings are left to the crossing check.
# The top's registers reset from synchronized resets, so its proof starts
# after the resets have been held long enough to pass the synchronizers and
# the reset pipelines.
if [[ $level == bacq_top ]]; then
  clocks="[core_clk, lane_clk0, lane_clk1, lane_clk2, lane_clk3, hclk]"
  reset="{core_rst_n: 0, hresetn: 0}"
else
  clocks="[core_clk, lane_clk]"
  reset=""
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "control_rule: off"
  if [[ -n $reset ]]; then
    echo "reset: $reset"
    echo "reset_cycles: 8"
  fi
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1200"
  echo "threads: 4"
} > "$proof/job.yaml"

# Prove
cd "$proof"
if eqcheck --config job.yaml > eqcheck.log 2>&1; then
  grep "Verdict" eqcheck.log
else
  status=$?
  tail -n 5 eqcheck.log
  echo "prove: $level failed with exit $status"
  exit 1
fi
