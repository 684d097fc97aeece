"""What the ECO changed against the released layout, from the two final DEFs: cells added, removed, resized and
moved, and nets whose wires differ. Fill is counted apart, since the final stage places it again.

Usage: eco_compare.py RELEASE_DEF ECO_DEF [PATCH_JSON]
"""
import json
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def sections(path):
    components = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if re.match(r"^(COMPONENTS|NETS)\s+\d+", stripped):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        words = statement.split()
        statement = ""
        if not words or words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
            components[words[1]] = (words[2], place.groups()[1:] if place else None)
        else:
            text = " ".join(words)
            routed = text.find("+ ROUTED")
            nets[words[1]] = text[routed:] if routed >= 0 else ""
    return components, nets


release_components, release_nets = sections(sys.argv[1])
eco_components, eco_nets = sections(sys.argv[2])

cells = {name: kind for name, (kind, _) in release_components.items()}
added = sorted(name for name in eco_components if name not in release_components and not FILL.match(eco_components[name][0]))
removed = sorted(name for name in release_components if name not in eco_components and not FILL.match(cells[name]))
resized = []
vt_swapped = []
moved = []
for name, (kind, place) in release_components.items():
    if name not in eco_components or FILL.match(kind):
        continue
    new_kind, new_place = eco_components[name]
    if new_kind != kind:
        (vt_swapped if VT.sub("", new_kind) == VT.sub("", kind) else resized).append(name)
    if new_place != place:
        moved.append(name)
fill_before = sum(1 for kind, _ in release_components.values() if FILL.match(kind))
fill_after = sum(1 for kind, _ in eco_components.values() if FILL.match(kind))
rerouted = sorted(name for name, wires in eco_nets.items() if release_nets.get(name) != wires)
gone = sorted(name for name in release_nets if name not in eco_nets)

print(f"cells_added {len(added)}")
print(f"cells_removed {len(removed)}")
print(f"cells_resized {len(resized)}")
print(f"cells_vt_swapped {len(vt_swapped)}")
print(f"cells_moved {len(moved)}")
print(f"nets_rerouted {len(rerouted)}")
print(f"nets_removed {len(gone)}")
print(f"fill_cells {fill_before} before, {fill_after} after")
if len(sys.argv) > 3:
    patch = json.load(open(sys.argv[3]))
    print(f"patch: {len(patch['changed_registers'])} registers changed, {len(patch['cells_added'])} cells built, "
          f"{len(patch['cells_removed'])} cells removed, {len(patch['nets_touched'])} nets touched before the repair rounds")
for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
    print(f"\n{title}:")
    for name in names:
        before = release_components.get(name, (None,))[0]
        after = eco_components.get(name, (None,))[0]
        print(f"  {name} {before or ''} {after or ''}".rstrip())
