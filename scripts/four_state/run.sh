#!/usr/bin/env bash
# Four-state reset check of the top
set -uo pipefail
cd "$(dirname "$0")/../.."

if (($# < 2)); then
  echo "usage: $0 FOLDER 'SIMULATOR COMMAND with {files} and {top}' [SIMULATOR ARGUMENTS]" >&2
  exit 2
fi
folder=$1
simulate=$2
shift 2

# List the top's RTL, the SRAM model and the bench
mkdir -p "$folder"
files=$folder/files.f
if ! python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/bacq_top.json >"$files"; then
  echo "four_state: FAIL, cannot read designs/bacq_top.json"
  exit 1
fi
printf '%s\n' tb/fakeram_256x128.sv scripts/four_state/four_state_tb.sv >>"$files"

# Model the kit cells that the RTL instantiates
mapfile -t sources <"$files"
if ! python3 scripts/scan_shift/cell_models.py --output "$folder/cells.v" "${sources[@]}"; then
  echo "four_state: FAIL, no cell models"
  exit 1
fi
echo "$folder/cells.v" >>"$files"
while read -r source; do
  if [[ ! -r $source ]]; then
    echo "four_state: FAIL, no source $source"
    exit 1
  fi
done <"$files"

# Run the bench
command=${simulate//\{files\}/$files}
command=${command//\{top\}/four_state_tb}
echo "four_state: running $command $*"
eval "$command" "$@" >"$folder/run.log" 2>&1
status=$?
grep "^four_state:" "$folder/run.log"
if ((status != 0)) || ! grep -q "^four_state: 1 passed, 0 failed$" "$folder/run.log"; then
  echo "four_state: FAIL, see $folder/run.log"
  exit 1
fi
echo "four_state: pass"
