#!/bin/bash
# Scan shift flush of srlr_top on its scan netlist, from a database or from a netlist already written
# Usage: tests/scan/run.sh DB|NETLIST.v OUT_DIR
set -u -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 DB|NETLIST.v OUT_DIR"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
input=$(realpath -m "$1")
out=$(realpath -m "$2")
mkdir -p "$out"
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM
start=$SECONDS

fail() {
  echo "SCAN FLUSH FAIL: $1"
  exit 1
}

step() {
  echo "step $1 ($((SECONDS - start)) s)"
}

for tool in python3 yosys verilator make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -f "$input" ] || fail "no file $input"

# netlist
step netlist
netlist=$out/netlist.v
if [[ "$input" == *.v ]]; then
  cp "$input" "$netlist" || fail "could not copy $input"
else
  command -v openroad > /dev/null || fail "openroad is not installed"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$input" "$netlist" > "$out/write_netlist.tcl"
  rm -f "$netlist"
  timeout 600 openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $out/write_netlist.log"
  [ -s "$netlist" ] || fail "write_verilog wrote no netlist"
fi

# cell models from the kit's Liberty, all three Vt flavours
step models
mkdir -p "$out/liberty"
reads=""
for group in AO OA SIMPLE INVBUF SEQ; do
  for flavour in LVT RVT SLVT; do
    found=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib* 2> /dev/null | head -n 1)
    [ -n "$found" ] || fail "no $group $flavour Liberty under $liberty"
    unpacked=$out/liberty/$(basename "$found" .gz)
    if [[ "$found" == *.gz ]]; then
      zcat "$found" > "$unpacked" || fail "could not unpack $found"
    else
      cp "$found" "$unpacked"
    fi
    reads="$reads read_liberty -ignore_miss_func $unpacked;"
  done
done
timeout 300 yosys -q -p "$reads write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || fail "yosys could not write the cell models, see $out/cells.log"
macros=$(ls "$root"/tb/models/*.sv 2> /dev/null)
[ -n "$macros" ] || fail "no macro models under $root/tb/models"

# chain trace and rules
step trace
# shellcheck disable=SC2086
timeout 600 python3 "$here/scan_trace.py" trace "$netlist" --cells "$out/cells.v" --macros $macros \
  --extra "$out/extra_cells.v" --out "$out" 2>&1 | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "the chain trace did not finish, see $out/trace.log"

# shift simulation
# Verilator with two build jobs and an unoptimised C++ build: the compile dominates, and the shift itself takes well
# under a second. Icarus had not finished the shift after four minutes at 155,000 cells.
step build
rm -rf "$out/obj" "$out/simulation.log"
# shellcheck disable=SC2086
timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --Mdir "$out/obj" \
  --top-module scan_flush_tb -o scan_flush -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$out" \
  "$here/scan_flush_tb.sv" "$netlist" "$out/cells.v" "$out/extra_cells.v" $macros > "$out/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the Verilator build timed out, see $out/build.log"
[ $status -eq 0 ] || fail "Verilator could not build the netlist, see $out/build.log"
step simulation
timeout 600 "$out/obj/scan_flush" > "$out/simulation.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the simulation timed out, see $out/simulation.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $out/simulation.log"

step report
python3 "$here/scan_trace.py" report --out "$out" --log "$out/simulation.log"
status=$?
echo "run time $((SECONDS - start)) s"
exit $status
