#!/bin/bash
# Input-to-row-buffer latency of srlr_top under Verilator, on rtl/ or on a copy of it
# Usage: tests/latency/run.sh OUT_DIR [RTL_DIR]
set -u -o pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: $0 OUT_DIR [RTL_DIR]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$(realpath -m "$1")
rtl=$(realpath -m "${2:-$root/rtl}")
mkdir -p "$out"
start=$SECONDS

fail() {
  echo "LATENCY FAIL: $1"
  exit 1
}

for tool in python3 verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -d "$rtl" ] || fail "no RTL folder $rtl"

# frame with distinct pixels
python3 "$here/make_case.py" "$out/case" || fail "could not write the case"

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
PY
models=$(ls "$root"/tb/models/*.sv 2> /dev/null)
[ -n "$models" ] || fail "no macro models under $root/tb/models"
for file in $models "$root/tests/unit/icg_model.sv" "$here/srlr_latency_tb.sv"; do
  [ -f "$file" ] || fail "missing $file"
  echo "$file" >> "$out/files.f"
done

# build
# The C++ is compiled without optimisation: that takes about 45 s against 75, and the run about a second.
rm -rf "$out/obj"
timeout 600 verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module srlr_latency_tb --Mdir "$out/obj" -o sim -f "$out/files.f" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; fail "Verilator could not build the bench, see $out/build.log"; }
echo "built in $((SECONDS - start)) s"

# run
timeout 120 "$out/obj/sim" +case="$out/case" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
echo "ran in $((SECONDS - start)) s"
[ $status -eq 0 ] || fail "the simulation exited with status $status"
grep -q "^LATENCY PASS" "$out/run.log" || fail "no LATENCY PASS line"
grep -q "^LATENCY FAIL\|^ERROR" "$out/run.log" && fail "errors in the run"
exit 0
