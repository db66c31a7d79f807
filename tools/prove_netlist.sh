#!/usr/bin/env bash
# Equivalence of a netlist with its RTL
set -euo pipefail

if (( $# < 4 )); then
  echo "usage: prove_netlist.sh LEVEL NETLIST PROOF_FOLDER SOURCES..." >&2
  exit 2
fi
level=$1
netlist=$(realpath -e "$2")
proof=$(realpath -m "$3")
shift 3
sources=("$@")
wall=${PROOF_WALL:-900}

# Work in the real folder with the inputs one folder below, as the checker asks
rm -rf "$proof"
mkdir -p "$proof/in"
echo "prove: $level, netlist $netlist"
echo "prove: results in $proof, budget ${wall} s"

# Collect the SS libraries of every threshold voltage the layout may use
platform=$(realpath -e "$FLOW_HOME/platforms/asap7")
libraries=()
for vt in LVT RVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libraries+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
boxes=()
if [[ $level == bacq_top ]]; then
  libraries+=("$platform/lib/NLDM/fakeram_256x128.lib")
  boxes=(--blackbox bacq_lane)
fi
library_flags=()
for library in "${libraries[@]}"; do
  library_flags+=(--lib "$library")
done

# Hold scan off in a stitched netlist
# The chains are stitched in layout, so their outputs exist only there. They
# leave the comparison, and scan_en and scan_mode are held at 0 as in the
# sign-off's functional checks.
scan=0
if grep -qE '^\s*SDF[HL]x[0-9]+_ASAP7' "$netlist"; then
  scan=1
fi
remove_ports=()
if (( scan )); then
  remove_ports=(--remove-port scan_out)
  echo "prove: scan flops found, scan_en and scan_mode held at 0, scan_out left out"
fi

# Write the reference
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" "${remove_ports[@]}" \
  --findings "$proof/in/findings.txt" -o "$proof/in/ref.v" "${sources[@]}" > "$proof/ref.log" 2>&1 \
  || { tail -n 20 "$proof/ref.log"; echo "prove: $level reference failed"; exit 6; }

# Read the findings on unknown values
# Where the RTL itself gives x (a read past the end of an array), any value
# the netlist holds is accepted there. Undriven nets and z would be accepted
# the same way, so they stop the proof instead.
if grep -qE '^(undriven|z) ' "$proof/in/findings.txt"; then
  grep -E '^(undriven|z) ' "$proof/in/findings.txt"
  echo "prove: $level reference has undriven or floating nets"
  exit 6
fi
golden_x=free
if grep -qE '^x ' "$proof/in/findings.txt"; then
  golden_x=dont_care
  echo "prove: the RTL gives x, any netlist value accepted there:"
  grep -E '^x ' "$proof/in/findings.txt" | sed 's/^x /prove:   /'
  { grep -E '^warning .*can pass the end' "$proof/in/findings.txt" || true; } | sed 's/^warning /prove:   /; s/: this read.*//'
fi

# Copy the netlist without layout-only cells
# Fillers and tap cells carry no logic and have no timing view.
netlist_copy=$proof/in/$(basename "$netlist")
python3 - "$netlist" "$netlist_copy" "$scan" <<'EOF'
import re
import sys

source, target, scan = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
physical = re.compile(r"^\s*(FILLER\w*|FILLERxp5\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(")
dropped = 0
previous = None
with open(source) as netlist, open(target, "w") as out:
    skipping = False
    for line in netlist:
        if skipping:
            skipping = not line.rstrip().endswith(");")
            continue
        if physical.match(line):
            dropped += 1
            skipping = not line.rstrip().endswith(");")
            continue
        if scan:
            line = re.sub(r"^(\s*)output(\s.*\bscan_out;)", r"\1wire\2", line)
            line = re.sub(r"^(\s*)scan_out,\s*$", "", line)
            line = re.sub(r",\s*scan_out\);", ");", line)
            line = re.sub(r"^(\s*)scan_out\);", r"\1);", line)
            # A port list that ended on scan_out keeps a comma to drop.
            if previous is not None and re.match(r"^\s*\);\s*$", line):
                previous = re.sub(r",\s*$", "", previous) + "\n"
        if previous is not None:
            out.write(previous)
        previous = line
    if previous is not None:
        out.write(previous)
print(f"prove: {dropped} filler and tap cells left out of the copy")
EOF

# Take the stages of a synthesis as hints
# A routed netlist has none beside it, so PROOF_STAGES names those of the
# level's synthesis. The checker believes nothing in them, so stages of a
# later synthesis can cost time but never a wrong verdict.
hints=""
stages=$(dirname "$netlist")/stages
if [[ ! -d $stages ]]; then
  stages=${PROOF_STAGES:-}
fi
if [[ -n $stages && -d $stages ]]; then
  echo "prove: hints from $stages"
  cp -r "$stages" "$proof/in/stages"
  hints="hints: ['in/stages']"
fi

# Write the job
# Registers are free rather than paired, because the reference keeps the
# RTL's word-level registers. Several clocks need control_rule off, so
# glitches and crossings are left to the crossing check.
# The top's registers reset from synchronized resets, so its proof starts
# after the resets have been held long enough to pass the synchronizers and
# the reset pipelines. A routed lane starts from its resets too, because
# its layout may power up in states that the RTL cannot reach.
if [[ $level == bacq_top ]]; then
  clocks="[core_clk, lane_clk0, lane_clk1, lane_clk2, lane_clk3, hclk]"
  reset="{core_rst_n: 0, hresetn: 0}"
elif (( scan )); then
  clocks="[core_clk, lane_clk]"
  reset="{core_rst_n: 0, lane_rst_n: 0}"
else
  clocks="[core_clk, lane_clk]"
  reset=""
fi
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/$(basename "$netlist")', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $level"
  echo "verilog_design2_top: $level"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "control_rule: off"
  if [[ -n $reset ]]; then
    echo "reset: $reset"
    echo "reset_cycles: 8"
  fi
  if (( scan )); then
    echo "constants: {scan_en: 0, scan_mode: 0}"
  fi
  if [[ -n $hints ]]; then
    echo "$hints"
  fi
  echo "budget_wall_s: $wall"
  echo "threads: 4"
} > "$proof/job.yaml"

# Prove
# The outer time-out covers reading and writing, which the budget does not.
cd "$proof"
status=0
timeout $(( wall + 300 )) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
if (( status == 0 )) && grep -q "Verdict: EQUIVALENT" eqcheck.log; then
  grep "Verdict" eqcheck.log | sed 's/^.*Verdict/prove: verdict/'
  echo "prove: $level equivalent"
  exit 0
fi
grep -E "Verdict|diagnosis|Found difference" eqcheck.log | sed 's/^.*\] //' | tail -n 8 || tail -n 8 eqcheck.log
echo "prove: $level failed with exit $status"
if (( status == 0 )); then
  status=5
fi
exit "$status"
