#!/bin/bash
# Unit checks of the memory and clock modules
# Usage: run_unit.sh BUILD_DIR RTL_DIR, with VERILATOR, SIM and YOSYS naming the tools.
set -u
cd "$(dirname "$0")/../.."

build="$1"
rtl="${2:-}"
if [ ! -f "$rtl/memory_bist.v" ]; then
  echo "FAIL no RTL in $rtl"
  exit 1
fi
mkdir -p "$build"
passed=0
failed=0
kit="$FLOW_HOME/platforms/asap7"
cells="$kit/verilog/stdcell"
libs="$kit/lib/NLDM"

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

# Lint one module with every warning on
lint() {
  local name="lint_$1" top="$1"
  shift
  echo "lint $top"
  "$VERILATOR" --lint-only -Wall --top-module "$top" $rtl/lint.vlt "$@" > "$build/$name.log" 2>&1
  if [ $? -eq 0 ]; then result "$name" pass; else result "$name" fail; fi
}

# Read one module in Yosys, with kit cells and the macro as black boxes, and synthesize it
synthesis() {
  local name="yosys_$1" top="$1"
  shift
  echo "yosys $top"
  "$YOSYS" -p "read_liberty -lib $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
    read_liberty -lib $libs/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz; \
    read_liberty -lib $libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz; \
    read_liberty -lib $libs/fakeram_256x128.lib; \
    read_slang $* --top $top; hierarchy -check -top $top; proc; \
    select -assert-none t:\$dlatch* t:\$sr t:\$adff*; check -assert; synth -top $top; stat" \
    > "$build/$name.log" 2>&1
  if [ $? -eq 0 ]; then result "$name" pass; else result "$name" fail; fi
}

# Build and run a bench in Verilator (two states)
two_state() {
  local name="$1" expect="$2" top="$3" args="$4"
  shift 4
  echo "verilator $name"
  rm -rf "$build/$name"
  if "$VERILATOR" --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module "$top" \
      --Mdir "$build/$name" -o sim "$@" > "$build/$name.log" 2>&1; then
    "$build/$name/sim" $args >> "$build/$name.log" 2>&1
    judge "$name" "$expect" $?
  else
    result "$name" fail
  fi
}

# Run a bench in the four-state simulator
four_state() {
  local name="$1" expect="$2" top="$3" args="$4"
  shift 4
  echo "four-state $name"
  (cd "$build" && $SIM --timescale 1ns/1ps --top "$top" --seed 1 "$@" +four_state $args) \
    > "$build/$name.log" 2>&1
  judge "$name" "$expect" $?
}

root="$(pwd)"
model="$root/tb/fakeram_256x128.v"
models="$root/tb/unit/kit_cells.v"

lint sram_256x128 $rtl/sram_256x128.v tb/fakeram_256x128.v
lint clock_gate $rtl/clock_gate.v tb/unit/kit_cells.v
lint clock_mux $rtl/clock_mux.v tb/unit/kit_cells.v
lint residual_buffer $rtl/residual_buffer.v $rtl/clock_gate.v tb/unit/kit_cells.v
lint memory_bist $rtl/memory_bist.v

synthesis sram_256x128 $rtl/sram_256x128.v
synthesis clock_gate $rtl/clock_gate.v
synthesis clock_mux $rtl/clock_mux.v
synthesis residual_buffer $rtl/residual_buffer.v $rtl/clock_gate.v
synthesis memory_bist $rtl/memory_bist.v

sram="$root/$rtl/sram_256x128.v $model $root/tb/unit/sram_256x128_tb.v"
two_state sram_v pass sram_256x128_tb "" $sram
four_state sram_4s pass sram_256x128_tb "" $sram

# Show that the bench rejects the kit's model, which ORs writes
four_state sram_kit_model_rejected fail sram_256x128_tb "" \
  "$root/$rtl/sram_256x128.v" "$kit/verilog/fakeram_256x128.v" "$root/tb/unit/sram_256x128_tb.v"

clock="$root/$rtl/clock_gate.v $root/$rtl/clock_mux.v $root/tb/unit/clock_tb.v"
two_state clock_v pass clock_tb "" $clock $models
four_state clock_4s pass clock_tb "" $clock $models

# Run the clock bench on the kit's own cell models
four_state clock_kit_cells pass clock_tb "" $clock \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"

residual="$root/$rtl/residual_buffer.v $root/$rtl/sram_256x128.v $root/$rtl/clock_gate.v $models"
two_state residual_v1 pass residual_buffer_tb +seed=1 $residual $model "$root/tb/unit/residual_buffer_tb.v"
for seed in 2 3 4; do
  echo "verilator residual_v$seed"
  "$build/residual_v1/sim" +seed=$seed > "$build/residual_v$seed.log" 2>&1
  judge "residual_v$seed" pass $?
done
four_state residual_4s pass residual_buffer_tb +seed=5 $residual $model "$root/tb/unit/residual_buffer_tb.v"

# Show that the bench rejects the kit's model
four_state residual_kit_model_rejected fail residual_buffer_tb +seed=1 $residual \
  "$kit/verilog/fakeram_256x128.v" "$root/tb/unit/residual_buffer_tb.v"

bist="$root/$rtl/memory_bist.v $root/$rtl/sram_256x128.v $model $root/tb/unit/memory_bist_tb.v"
two_state bist_v pass memory_bist_tb "" $bist
four_state bist_4s pass memory_bist_tb "" $bist

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
