#!/bin/bash
# Unit checks of the prediction datapath
# Usage: run_pred_unit.sh BUILD_DIR RTL_DIR, with VERILATOR, SIM, YOSYS and PYTHON naming the tools.
set -u
cd "$(dirname "$0")/../.."

build="$1"
rtl="${2:-}"
if [ ! -f "$rtl/angular_lane.v" ]; then
  echo "FAIL no RTL in $rtl"
  exit 1
fi
mkdir -p "$build"
build="$(cd "$build" && pwd)"
root="$(pwd)"
python="${PYTHON:-python3}"
passed=0
failed=0

# Record one result
result() {
  if [ "$2" = pass ]; then
    passed=$((passed + 1))
    echo "PASS $1"
  else
    failed=$((failed + 1))
    echo "FAIL $1 (see $build/$1.log)"
  fi
}

# Judge a bench log: exit code, then its last UNIT line
judge() {
  local name="$1" expect="$2" code="$3" verdict
  verdict=$(grep -E '^UNIT (PASS|FAIL)' "$build/$name.log" | tail -n 1 | cut -d' ' -f2)
  if [ "$expect" = pass ] && [ "$code" -eq 0 ] && [ "$verdict" = PASS ]; then
    result "$name" pass
  elif [ "$expect" = fail ] && [ "$verdict" = FAIL ]; then
    result "$name" pass
  else
    result "$name" fail
  fi
}

predictor="$rtl/mode_table.v $rtl/window_shifter.v $rtl/angular_lane.v $rtl/weighting.v $rtl/angular_predictor.v"
cross="$rtl/sram_256x128.v tb/fakeram_256x128.v $rtl/clock_gate.v tb/unit/kit_cells.v $predictor $rtl/cross_component.v"
libs="$FLOW_HOME/platforms/asap7/lib/NLDM"

# Check the generated tables against their generator
echo "tables"
if "$python" scripts/pred_tables.py --check > "$build/tables.log" 2>&1; then
  result tables pass
else
  result tables fail
fi

# Lint with every warning on
for top in angular_predictor cross_component; do
  echo "lint $top"
  if "$VERILATOR" --lint-only -Wall --top-module "$top" "$rtl/lint.vlt" $predictor "$rtl/cross_component.v" \
      "$rtl/clock_gate.v" tb/unit/kit_cells.v > "$build/lint_$top.log" 2>&1; then
    result "lint_$top" pass
  else
    result "lint_$top" fail
  fi
done

# Read and check in Yosys
for top in angular_predictor cross_component; do
  echo "yosys $top"
  if "$YOSYS" -p "read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
      read_slang $predictor $rtl/cross_component.v $rtl/clock_gate.v --top $top; hierarchy -check -top $top; \
      proc; select -assert-none t:\$dlatch* t:\$sr t:\$adff*; check -assert" > "$build/yosys_$top.log" 2>&1; then
    result "yosys_$top" pass
  else
    result "yosys_$top" fail
  fi
done

# Draw the vectors from the reference model
echo "vectors"
vectors() {
  local name="$1"
  shift
  rm -f "$build/$name.hex"
  if "$@" > "$build/vectors_$name.log" 2>&1; then
    result "vectors_$name" pass
  else
    result "vectors_$name" fail
  fi
}
vectors intra "$python" tb/unit/pred_vectors.py --group all --seed 1 --out "$build/intra.hex"
vectors tscpm "$python" tb/unit/pred_vectors.py --group tscpm --seed 1 --owners 300 --out "$build/tscpm.hex"
# Take every non-TSCPM block of three committed cases from the model's per-block trace
for case in modes sawp dt; do
  vectors "trace_$case" bash -c "'$python' model/ipred_model.py tests/cases/$case --trace '$build/$case.trace' \
    && '$python' tb/unit/pred_vectors.py --trace '$build/$case.trace' --out '$build/trace_$case.hex'"
done
# A single wrong expected sample must fail each bench
sed '500s/^.*$/000003ff/' "$build/intra.hex" > "$build/intra_bad.hex"
awk 'NR > 2000 && !done && /^00000[0-3][0-9a-f][0-9a-f]$/ { print "000003fe"; done = 1; next } { print }' \
  "$build/tscpm.hex" > "$build/tscpm_bad.hex"

# Build a bench in Verilator (two states)
compile() {
  local name="$1" top="$2"
  shift 2
  echo "verilator build $name"
  rm -rf "$build/$name"
  "$VERILATOR" --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module "$top" \
    --Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1
}

# Run a Verilator bench
two_state() {
  local name="$1" expect="$2" bench="$3"
  shift 3
  echo "verilator $name"
  if [ -x "$build/$bench/sim" ]; then
    "$build/$bench/sim" "$@" > "$build/$name.log" 2>&1
    judge "$name" "$expect" $?
  else
    cp "$build/$bench.build.log" "$build/$name.log"
    result "$name" fail
  fi
}

# Run a bench in the four-state simulator
four_state() {
  local name="$1" expect="$2" top="$3" args="$4"
  shift 4
  echo "four-state $name"
  (cd "$build" && $SIM --timescale 1ns/1ps --top "$top" --seed 1 "$@" $args) > "$build/$name.log" 2>&1
  judge "$name" "$expect" $?
}

absolute() {
  local file out=""
  for file in "$@"; do
    case "$file" in
      /*) out="$out $file" ;;
      *) out="$out $root/$file" ;;
    esac
  done
  echo "$out"
}

compile predictor_bench angular_predictor_tb $predictor tb/unit/angular_predictor_tb.sv
two_state predictor_v pass predictor_bench +vectors="$build/intra.hex" +gaps=4
two_state predictor_back_to_back_v pass predictor_bench +vectors="$build/intra.hex" +gaps=0
for case in modes sawp dt; do
  two_state "predictor_trace_$case" pass predictor_bench +vectors="$build/trace_$case.hex"
done
two_state predictor_bad_vector_rejected fail predictor_bench +vectors="$build/intra_bad.hex"
four_state predictor_4s pass angular_predictor_tb "+vectors=intra.hex +gaps=3" \
  $(absolute $predictor tb/unit/angular_predictor_tb.sv)

compile cross_bench cross_component_tb $cross tb/unit/cross_component_tb.sv
two_state cross_v pass cross_bench +vectors="$build/tscpm.hex"
two_state cross_bad_vector_rejected fail cross_bench +vectors="$build/tscpm_bad.hex"
four_state cross_4s pass cross_component_tb "+vectors=tscpm.hex +seed=3" \
  $(absolute $cross tb/unit/cross_component_tb.sv)

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
