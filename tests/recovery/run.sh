#!/bin/bash
# Recovery and narrow-slice runs of the top-level testbench, on rtl/ or on a copy of it
# Usage: tests/recovery/run.sh OUT_DIR [RTL_DIR]   (JOBS build threads, default 4; RUN_TIMEOUT seconds a run, default 120)
set -u -o pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUT_DIR [RTL_DIR]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "$1")
rtl=$(realpath -m "${2:-$root/rtl}")
jobs=${JOBS:-4}
run_timeout=${RUN_TIMEOUT:-120}
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "RECOVERY FAIL: $1"
  exit 1
}

for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"

# name and plusargs of each run
runs=$(cat <<'RUNS'
short_chroma_slice           +test=short_chroma_slice
short_luma_slice_credits     +test=short_luma_slice +stripes=1 +dst_ready=48/232
short_chroma_slice_random_1  +test=short_chroma_slice +dst_ready=random +seed=1
short_chroma_slice_random_2  +test=short_chroma_slice +dst_ready=random +seed=2
short_chroma_slice_random_3  +test=short_chroma_slice +dst_ready=random +seed=3
short_luma_slice_random_1    +test=short_luma_slice +dst_ready=random +seed=1
short_luma_slice_random_2    +test=short_luma_slice +dst_ready=random +seed=2
short_luma_slice_random_3    +test=short_luma_slice +dst_ready=random +seed=3
next_stripe_type3            +test=yuv_1to1 +bad_unit=4
next_stripe_stray_word       +test=yuv_1to1 +stray_unit=4
next_stripe_early_eos        +test=yuv_1to1 +early_eos=4 +at_beat=5
release_plane3               +test=yuv_1to1 +bad_header=11
release_order                +test=yuv_1to1 +end_stripe=9
abort_in_capture             +test=yuv_5to4 +bad_unit=5 +after_output +after_status
abort_in_writeback           +test=yuv_1to1 +early_eos=4 +at_beat=200 +after_output +after_status
stray_word_before_header     +test=yuv_1to1 +stray_unit=4 +after_output +after_status
lower_row_early_eos          +test=yuv_3to2 +early_eos=3 +at_beat=90 +after_status
lower_row_lost_eol           +test=yuv_11to8 +lost_eol=2 +at_beat=47
one_row_stripe_lost_eol      +test=yuv_13to8 +lost_eol=18 +at_beat=29
table_release                +test=workload +bad_header=2
abort_kill                   +test=workload +bad_header=5
abort_context                +test=workload +short_row=3
abort_kept_slice             +test=workload +bad_row=3
RUNS
)

# sources as design.json lists them, taken from RTL_DIR, then the models and the bench
python3 - "$root" "$rtl" > "$out/files.f" <<'PY' || fail "could not read design.json"
import json, os, sys
root, rtl = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(root, "design.json")))
for name in design["files"]:
    path = os.path.join(rtl, os.path.relpath(name, "rtl")) if name.startswith("rtl/") else os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"missing source {path}")
    print(path)
for name in design["bench"]["files"]:
    print(os.path.join(root, name))
PY
models=$(ls "$root"/tb/models/*.sv 2> /dev/null)
[ -n "$models" ] || fail "no macro models under $root/tb/models"
for file in $models "$root/tests/unit/icg_model.sv"; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$out/files.f"
done
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$root/design.json") \
  || fail "no clock period in design.json"

# build
rm -rf "$out/obj"
timeout 900 verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module srlr_tb --Mdir "$out/obj" -o sim -f "$out/files.f" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; fail "Verilator could not build the bench, see $out/build.log"; }
echo "built in $((SECONDS - start)) s"

# runs, from the project's root because the bench reads tests/cases
cd "$root" || fail "no project root"
passed=0
failed=0
while read -r name plusargs; do
  [ -n "$name" ] || continue
  log="$out/$name.log"
  run_start=$(date +%s%N)
  # word splitting of the plusargs is wanted here
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$out/obj/sim" $plusargs +period_ns="$period" +verilator+quiet > "$log" 2>&1
  status=$?
  seconds=$(awk -v ns=$(($(date +%s%N) - run_start)) 'BEGIN { printf "%.1f", ns / 1e9 }')

  # Verilator's own lines start with "- "; the bench's last line must be BENCH PASS
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    verdict="time-out after $run_timeout s"
  elif [ $status -ne 0 ]; then
    verdict="exit status $status"
  elif grep -q 'BENCH FAIL\|%Error' "$log"; then
    verdict="failed checks"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="no BENCH PASS at the end"
  else
    verdict=""
  fi

  if [ -z "$verdict" ]; then
    passed=$((passed + 1))
    printf "pass  %-28s %5s s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "FAIL  %-28s %5s s  %s, see %s\n" "$name" "$seconds" "$verdict" "$log"
    grep -m 3 '^ERROR\|^MISMATCH' "$log" | sed 's/^/      /'
  fi
done <<< "$runs"

echo "$passed passed, $failed failed, $((SECONDS - start)) s in all"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
