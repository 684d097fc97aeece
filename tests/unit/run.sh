#!/bin/bash
# Builds and runs the unit tests with Verilator; exits non-zero on any failure.
# Usage: tests/unit/run.sh [build folder], default build/unit. Two build threads.
set -u
cd "$(dirname "$0")/../.."
OUT=${1:-build/unit}
mkdir -p "$OUT"
failures=0

note() {
  echo "$1"
  [ "${1%% *}" = "FAIL" ] && failures=$((failures + 1))
  return 0
}

build() {
  local top=$1
  shift
  rm -rf "$OUT/obj_$top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
      -j 2 --Mdir "$OUT/obj_$top" --top-module "$top" -o sim "$@" > "$OUT/build_$top.log" 2>&1; then
    note "FAIL $top: build, see $OUT/build_$top.log"
    return 1
  fi
}

run() {
  local top=$1
  local name=$2
  shift 2
  if "$OUT/obj_$top/sim" "$@" > "$OUT/$name.log" 2>&1 && grep -q "^PASS $top" "$OUT/$name.log"; then
    note "PASS $name"
  else
    grep -m 5 "FAIL" "$OUT/$name.log"
    note "FAIL $name, see $OUT/$name.log"
  fi
}

# coefficient table against the reference model
if python3 tests/unit/check_coef_table.py > "$OUT/coef_table.log" 2>&1; then
  note "PASS coef_table"
else
  cat "$OUT/coef_table.log"
  note "FAIL coef_table"
fi

# arithmetic units on vectors from the reference model
if python3 tests/unit/gen_vectors.py "$OUT" --seed 1 --count 4000 > "$OUT/vectors.log" 2>&1; then
  build upscale_lane_tb rtl/srlr_pkg.sv rtl/srlr_upscale_coef.sv rtl/srlr_upscale_lane.sv tests/unit/upscale_lane_tb.sv \
    && run upscale_lane_tb upscale_lane +vectors="$OUT/upscale_lane.hex"
  build wiener_v_tb rtl/srlr_pkg.sv rtl/srlr_wiener_v.sv tests/unit/wiener_v_tb.sv \
    && run wiener_v_tb wiener_v +vectors="$OUT/wiener_v.hex"
else
  cat "$OUT/vectors.log"
  note "FAIL vectors: the generator did not run"
fi

# wrappers
build memories_tb rtl/srlr_rf_64x64.sv rtl/srlr_rf_128x64.sv rtl/srlr_ram_256x64.sv \
    tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv tests/unit/memories_tb.sv \
  && run memories_tb memories
build sync_gate_tb rtl/srlr_sync.sv rtl/srlr_clock_gate.sv tests/unit/icg_model.sv tests/unit/sync_gate_tb.sv \
  && run sync_gate_tb sync_gate

# lower-row interlock of the input port (second review, case 1)
build in_port_interlock_tb rtl/srlr_pkg.sv rtl/srlr_in_port.sv tests/unit/in_port_interlock_tb.sv \
  && run in_port_interlock_tb in_port_interlock

# register file and crossings, several clock phases
# Verilator 5.046 splits this test's long initial process over several C++ functions and loses a
# fork's sync variable on the way, so the C++ does not compile. Its functions are left whole.
if build cfg_cdc_tb --output-split-cfuncs 0 rtl/srlr_pkg.sv rtl/srlr_sync.sv rtl/srlr_ahb_regs.sv rtl/srlr_cfg_cdc.sv \
    tests/unit/cfg_cdc_tb.sv; then
  for seed in 1 2 3 4 5 6 7 8; do
    run cfg_cdc_tb "cfg_cdc_seed$seed" +seed=$seed
  done
fi

if [ $failures -ne 0 ]; then
  echo "unit tests: $failures failed"
  exit 1
fi
echo "unit tests: all passed"
