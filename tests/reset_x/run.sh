#!/bin/sh
# Four-state check that no control output of srlr_top is unknown after reset (Icarus Verilog)
# Usage: tests/reset_x/run.sh [project root]   (OUT sets the build folder)
set -eu

root=$(cd "${1:-$(dirname "$0")/../..}" && pwd)
out=${OUT:-$root/build/reset_x}
mkdir -p "$out"

# sources as design.json lists them, then the macro models and this bench
python3 - "$root" > "$out/files.f" <<'PY'
import json, os, sys
root = sys.argv[1]
design = json.load(open(os.path.join(root, "design.json")))
for folder in design.get("inc") or []:
    print("-I" + os.path.join(root, folder))
for name in design["files"]:
    print(os.path.join(root, name))
PY
models=$(ls "$root"/tb/models/*.sv 2>/dev/null || true)
if [ -z "$models" ]; then
    echo "RESET X FAIL: no macro models under $root/tb/models"
    exit 1
fi
for model in $models; do
    echo "$model" >> "$out/files.f"
done
echo "$root/tests/reset_x/srlr_reset_x_tb.sv" >> "$out/files.f"

# the kit's RVT cell models, for the clock gates instantiated in the RTL
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for model in "$cells"/asap7sc7p5t_*_RVT_*.v; do
    if [ ! -f "$model" ]; then
        echo "RESET X FAIL: no kit cell models under $cells"
        exit 1
    fi
    echo "-l$model" >> "$out/files.f"
done

# Assertions are left out because Icarus supports only some of them.
if ! iverilog -g2012 -gno-assertions -o "$out/srlr_reset_x.vvp" -s srlr_reset_x_tb -c "$out/files.f" > "$out/iverilog.log" 2>&1; then
    cat "$out/iverilog.log"
    echo "RESET X FAIL: iverilog could not build the design"
    exit 1
fi

vvp -n "$out/srlr_reset_x.vvp" > "$out/vvp.log" 2>&1 || true
cat "$out/vvp.log"
if grep -q "RESET X FAIL" "$out/vvp.log" || ! grep -q "^RESET X PASS" "$out/vvp.log"; then
    exit 1
fi
