#!/bin/sh
# Unit bench of the self-guided filter, failing when any case fails or the wrong-set case passes
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${SGR_BUILD:-$root/build/sgr}
rtl=${SGR_RTL:-$root/rtl}
pkg=${SGR_PKG:-$rtl/srlr_pkg.sv}
latency=$(sed -n "s/.*localparam int SGR_LATENCY *= *\([0-9]*\);.*/\1/p" "$pkg")
mkdir -p "$build"

verilator --binary --timing --assert -j "${SGR_JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module sgr_unit_tb --Mdir "$build/obj" -o sgr_unit_tb \
  "$pkg" "$root/tb/models/fakeregfile_128x64.sv" "$rtl/srlr_rf_128x64.sv" \
  "$rtl/srlr_sgr_ab.sv" "$rtl/srlr_sgr_box.sv" "$rtl/srlr_sgr_filter.sv" \
  "$here/sgr_unit_tb.sv" > "$build/verilator.log" 2>&1 || {
  cat "$build/verilator.log"; exit 1; }

gen="python3 $here/gen_vectors.py --latency $latency"
status=0

run_case() {
  name=$1
  shift
  $gen --out "$build/$name" "$@" > "$build/$name.gen.log"
  if "$build/obj/sgr_unit_tb" +case="$build/$name" > "$build/$name.log" 2>&1 \
      && grep -q "^BENCH PASS" "$build/$name.log"; then
    echo "PASS $name: $(grep "pixels checked" "$build/$name.log")"
  else
    echo "FAIL $name (see $build/$name.log)"
    status=1
  fi
}

run_case bits10_tight --seed 1 --bitdepth 10
run_case bits8_tight --seed 2 --bitdepth 8
run_case bits10_narrow --seed 3 --bitdepth 10 --narrow
run_case bits8_gaps --seed 4 --bitdepth 8 --mode gaps
run_case bits10_gaps_narrow --seed 5 --bitdepth 10 --mode gaps --narrow
run_case bits10_set_pairs --seed 6 --bitdepth 10 --sets 0,9,10,14
run_case bits8_wide --seed 7 --bitdepth 8 --width 300 --height 36
run_case bits10_early --seed 8 --bitdepth 10 --mode early
run_case bits8_early_narrow --seed 9 --bitdepth 8 --mode early --narrow
run_case bits10_one_event --seed 10 --bitdepth 10 --narrow 2
run_case bits10_other_sets --seed 12 --bitdepth 10 --sets 1,2,4,5,6,7,8,11,12 --every-set
run_case bits8_other_sets --seed 13 --bitdepth 8 --sets 1,2,4,5,6,7,8,11,12 --every-set --mode gaps
run_case bits10_reset --seed 16 --bitdepth 10 --reset-at-pass 7
run_case bits8_reset_early --seed 17 --bitdepth 8 --reset-at-pass 40 --mode early --narrow
run_case bits10_short_stripe --seed 14 --bitdepth 10 --height 30
run_case bits8_short_stripe --seed 15 --bitdepth 8 --height 45 --mode early
run_case bits8_one_column_early --seed 11 --bitdepth 8 --narrow 1 --mode early
for offset in 0 1 2 3 4 5 31; do
  run_case bits10_edge$offset --seed $((20 + offset)) --bitdepth 10 --edge-offset $offset
  run_case bits8_edge${offset}_gaps --seed $((40 + offset)) --bitdepth 8 --edge-offset $offset --mode gaps
  run_case bits10_edge${offset}_early --seed $((60 + offset)) --bitdepth 10 --edge-offset $offset --mode early --narrow
done

# Four-state run of two cases under Icarus, where an unknown output pixel or out_valid fails.
iverilog -g2012 -s sgr_unit_tb -o "$build/sgr_unit_tb.vvp" \
  "$pkg" "$root/tb/models/fakeregfile_128x64.sv" "$rtl/srlr_rf_128x64.sv" \
  "$rtl/srlr_sgr_ab.sv" "$rtl/srlr_sgr_box.sv" "$rtl/srlr_sgr_filter.sv" \
  "$here/sgr_unit_tb.sv" > "$build/iverilog.log" 2>&1 || {
  cat "$build/iverilog.log"; exit 1; }
for name in bits10_short_stripe bits8_early_narrow; do
  if vvp -n "$build/sgr_unit_tb.vvp" +case="$build/$name" > "$build/$name.icarus.log" 2>&1 \
      && grep -q "^BENCH PASS" "$build/$name.icarus.log"; then
    echo "PASS $name under Icarus: $(grep "pixels checked" "$build/$name.icarus.log")"
  else
    echo "FAIL $name under Icarus (see $build/$name.icarus.log)"
    status=1
  fi
done

# The bench must reject a stream in which one unit carries a wrong set.
$gen --out "$build/wrong_set" --seed 1 --bitdepth 10 --corrupt > "$build/wrong_set.gen.log"
if "$build/obj/sgr_unit_tb" +case="$build/wrong_set" > "$build/wrong_set.log" 2>&1; then
  echo "FAIL wrong_set: the bench passed a stream with a wrong set"
  status=1
else
  echo "PASS wrong_set: rejected ($(grep -c 'BENCH FAIL output' "$build/wrong_set.log") mismatches shown)"
fi

exit $status
