#!/bin/bash
# Patched copy of the RTL and the bench for the functional ECO: the released files with eco/*.patch applied in order,
# and a design description whose files point at the copy.
# Usage: flow/eco_source.sh DIR PATCH...
set -euo pipefail
dir=$1
shift
rm -rf "$dir/rtl" "$dir/tb" "$dir/model" "$dir/tests" "$dir/design.json" "$dir/applied.txt"
mkdir -p "$dir/tests"
cp -a rtl tb model "$dir/"
cp -a tests/unit "$dir/tests/"
cp design.json "$dir/design.json"
for patch in "$@"; do
  patch -p1 --no-backup-if-mismatch --forward --batch -d "$dir" < "$patch"
  echo "$patch $(sha256sum < "$patch" | cut -d' ' -f1)" >> "$dir/applied.txt"
done
python3 - "$dir" <<'PY'
import json
import sys

dir = sys.argv[1]
path = f"{dir}/design.json"
design = json.load(open(path))
design["files"] = [f"{dir}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{dir}/{name}" for name in design["bench"]["files"]]
json.dump(design, open(path, "w"), indent=2)
PY
