"""Compare a rebuilt final database with release 1.1 by content: the DEF (placement, routing, supplies) and the
netlist that the final stage writes from it, each by its SHA-256 against the values recorded for the release.

Usage: release_content.py RECORDED DEF VERILOG
"""
import hashlib
import sys

recorded_path, *files = sys.argv[1:]
recorded = {}
for line in open(recorded_path):
    line = line.strip()
    if not line or line.startswith("#"):
        continue
    name, digest = line.split()
    recorded[name] = digest

failed = 0
for path in files:
    name = path.rsplit("/", 1)[-1]
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
    if name not in recorded:
        print(f"FAIL  {name}: no recorded value")
        failed += 1
    elif recorded[name] != digest:
        print(f"FAIL  {name}: {digest} differs from release 1.1's {recorded[name]}")
        failed += 1
    else:
        print(f"same  {name}: {digest}")
if set(recorded) - {path.rsplit("/", 1)[-1] for path in files}:
    print(f"FAIL  not compared: {', '.join(sorted(set(recorded) - {p.rsplit('/', 1)[-1] for p in files}))}")
    failed += 1
print("release 1.1 rebuilt: " + ("same content" if failed == 0 else "DIFFERS"))
sys.exit(1 if failed else 0)
