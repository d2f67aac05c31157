#!/bin/bash
# Equivalence of a netlist against the RTL
# usage: tools/equiv.sh NETLIST FILE_LIST WORK_FOLDER STAGES_FOLDER [scan]
set -euo pipefail

netlist=$1
file_list=$2
work=$3
stages=$4
scan=${5:-}
root=$(pwd)

# Run in the real folder with the inputs one folder below, since the checker refuses links
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/ref.log"
mkdir -p "$work/in"

# List the slow-corner libraries of the flow
libs=$(printf 'source flow/settings.tcl\nputs [liberty_files $synth_corner $flow_vts]\n' | tclsh)
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
sources=$(grep -v -e '^\s*$' -e '^\s*#' -e '^\s*//' "$file_list" | sed "s|^|$root/|")

# Write the reference, without the scan outputs where the netlist has chains
remove=""
if [ "$scan" = scan ]; then
  remove="--remove-port scan_out"
fi
echo "equiv: writing the reference"
gatesyn ref --top ipred $lib_flags --ignore-assertions $remove -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# Copy the netlist, without the scan outputs where it has chains
if [ "$scan" = scan ]; then
  python3 "$root/tools/drop_outputs.py" scan_out "$netlist" "$work/in/net.v"
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/st"

# Write the job. The RTL reads some vectors past their end, which gives x, so an x of the reference
# may take any value; with golden_x free no relation between the registers is found.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'ipred'"
  echo "verilog_design2_top: 'ipred'"
  echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk', 'scan_clk']"
  echo "control_rule: off"
  if [ "$scan" = scan ]; then
    echo "constants: {scan_en: 0}"
  fi
  echo "hints: ['in/st']"
  echo "report_json: 'report.json'"
  echo "budget_wall_s: ${EQUIV_WALL_S:-1200}"
  echo "threads: ${FLOW_THREADS:-8}"
} > "$work/job.yaml"

# Prove; only exit 0 passes, 2 (no answer) fails like a difference
echo "equiv: proving $(basename "$netlist") against the RTL"
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "equiv: PASS"
