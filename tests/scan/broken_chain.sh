#!/bin/bash
# Bad case for the scan flush: one chain is cut in a copy of the netlist, and the flush must fail on that chain alone
# Usage: tests/scan/broken_chain.sh DB|NETLIST.v OUT_DIR [CHAIN]
set -u -o pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: $0 DB|NETLIST.v OUT_DIR [CHAIN]"
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
input=$(realpath -m "$1")
out=$(realpath -m "$2")
chain=${3:-5}
mkdir -p "$out"

fail() {
  echo "BROKEN CHAIN FAIL: $1"
  exit 1
}

[ -f "$input" ] || fail "no file $input"
netlist=$out/netlist.v
if [[ "$input" == *.v ]]; then
  cp "$input" "$netlist" || fail "could not copy $input"
else
  command -v openroad > /dev/null || fail "openroad is not installed"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$input" "$netlist" > "$out/write_netlist.tcl"
  rm -f "$netlist"
  timeout 600 openroad -no_init -exit -threads 1 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "write_verilog failed, see $out/write_netlist.log"
fi

python3 -B "$here/break_chain.py" "$netlist" "$out/broken.v" --chain "$chain" || fail "could not break chain $chain"

"$here/run.sh" "$out/broken.v" "$out/flush" > "$out/flush.log" 2>&1
status=$?
grep -E '^(chain |FAIL design|SCAN FLUSH)' "$out/flush.log"

# the flush must fail, on this chain and no other
[ $status -ne 0 ] || fail "the flush passed with chain $chain broken"
chains=$(grep -cE '^chain +[0-9]+ ' "$out/flush.log")
failing=$(grep -E '^chain +[0-9]+ .* FAIL' "$out/flush.log" | awk '{print $2}' | tr '\n' ' ')
[ "$chains" -gt 0 ] || fail "the flush printed no chain results"
[ "$failing" = "$chain " ] || fail "expected chain $chain alone to fail, failing: ${failing:-none}"
if grep -q '^FAIL design' "$out/flush.log"; then
  fail "the flush also failed on the whole design"
fi
if ! grep -E "^chain +$chain .*simulation: [0-9]+ of" "$out/flush.log" > /dev/null; then
  fail "the simulation did not see chain $chain fail"
fi
echo "BROKEN CHAIN PASS: the flush failed on chain $chain alone"
