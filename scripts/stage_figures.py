"""Stage figures of one flow run, for its run record.

Reads the reports and logs that the flow's stages leave in a build folder (build/srlr by default) and prints, for
each stage, the lines that a run record quotes: cell counts, worst slack and TNS, repair summaries, the global
router's congestion, the detailed router's violations by pass and its time and memory, and the ECO's figures. Each
stage's database is listed with the time at which it was written, so that stage times can be read off. A report or
line that is not found is printed as 'not found', never left out.

    python3 scripts/stage_figures.py [BUILD_DIR [LABEL]] > runs/rN/stages.txt

LABEL (the run, its RTL and flow commits) is printed in the first line. The ECO's useful-skew step logs one line for
each clock buffer that it adds; those lines are counted in the round's own summary line and are not repeated here.
"""

import glob
import os
import re
import sys
import time


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read().splitlines()
    except OSError:
        return None


def show(title, path, lines):
    print(f"{title} ({path}):")
    if lines is None:
        print("  not found")
    elif not lines:
        print("  no matching line")
    for line in lines or []:
        print("  " + line.rstrip())
    print()


def grep(path, pattern, first=None):
    text = read(path)
    if text is None:
        return None
    found = [line.strip() for line in text if re.search(pattern, line)]
    return found[:first] if first else found


def own_lines(path, pattern):
    """grep, less the useful-skew step's line for each buffer (its round's summary line counts them)."""
    found = grep(path, pattern)
    return None if found is None else [line for line in found if not line.startswith("eco: skew buffer ")]


def head(path, count):
    text = read(path)
    if text is None:
        return None
    return [line for line in text if line.strip() and not line.startswith("[WARNING")][:count]


def between(path, start, count):
    text = read(path)
    if text is None:
        return None
    for index, line in enumerate(text):
        if re.search(start, line):
            return text[index:index + count]
    return []


def router_passes(path):
    """Violations after each pass of the detailed router, its elapsed time and peak memory."""
    text = read(path)
    if text is None:
        return None
    lines = []
    number = 0
    for index, line in enumerate(text):
        match = re.search(r"DRT-0199\]\s+Number of violations = (\d+)", line)
        if match:
            elapsed = ""
            for later in text[index:index + 20]:
                found = re.search(r"DRT-0267\].*elapsed time = ([\d:]+).*peak = ([\d.]+)", later)
                if found:
                    elapsed = f" (elapsed {found.group(1)}, peak {float(found.group(2)) / 1024:.1f} GB)"
                    break
            lines.append(f"pass {number}: {match.group(1)} violations{elapsed}")
            number += 1
    total = [line.strip() for line in text if "DRT-0267" in line]
    if total:
        lines.append("last: " + total[-1])
    return lines


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/srlr"
    label = f" ({sys.argv[2]})" if len(sys.argv) > 2 else ""
    path = lambda *parts: os.path.join(build, *parts)

    print(f"Stage figures of {build}{label}, written by python3 scripts/stage_figures.py")
    print()
    databases = []
    for stage, name in [("synth", "synth.v"), ("floorplan", "floorplan.odb"), ("global", "place_global.odb"),
                        ("place", "place.odb"), ("cts", "cts.odb"), ("global_route", "global_route.odb"),
                        ("route", "route.odb"), ("eco", "eco.odb"), ("final", "final.gds")]:
        file = path(stage, name)
        if os.path.exists(file):
            stamp = time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(os.path.getmtime(file)))
            databases.append(f"{stage + '/' + name:30s} written {stamp}")
        else:
            databases.append(f"{stage + '/' + name:30s} not found")
    show("databases", build, databases)

    show("synthesis", path("synth", "cell_counts.txt"), head(path("synth", "cell_counts.txt"), 20))
    show("placement, SS, placement estimate", path("place", "timing.rpt"), head(path("place", "timing.rpt"), 4))
    show("clock trees and their repair", path("cts", "cts.log"),
         grep(path("cts", "cts.log"), r"RSZ-00(34|38|46|32|51|94|40|59)\]|^\s*final \|"))
    show("after the clock-tree stage", path("cts", "timing.rpt"), head(path("cts", "timing.rpt"), 2))
    show("global routing congestion", path("global_route", "global_route.log"),
         between(path("global_route", "global_route.log"), r"GRT-0096\] Final congestion report", 12))
    show("global-route repair", path("global_route", "global_route.log"),
         grep(path("global_route", "global_route.log"), r"RSZ-00(34|38|46|32|51|94)\]|^\s*final \|"))
    show("after global routing", path("global_route", "timing.rpt"), head(path("global_route", "timing.rpt"), 4))
    show("detailed routing", path("route", "route.log"), router_passes(path("route", "route.log")))
    # The ECO runs in rounds (eco/round_N, flow/eco_rounds.sh), each routing in sessions of its own, one log for each
    # attempt (eco_route_N.log); earlier flows ran one round in the stage folder itself.
    number = lambda name: int(re.search(r"_(\d+)(\.log)?$", name).group(1))
    rounds = sorted(glob.glob(path("eco", "round_*")), key=number) or [path("eco")]
    show("ECO rounds", path("eco", "eco_rounds.log"), own_lines(path("eco", "eco_rounds.log"), r"^eco:"))
    for folder in rounds:
        where = os.path.relpath(folder, build)
        show(f"{where}: extracted parasitics before repair", os.path.join(folder, "timing_before.rpt"),
             head(os.path.join(folder, "timing_before.rpt"), 8))
        show(f"{where}: repair", os.path.join(folder, "eco.log"),
             own_lines(os.path.join(folder, "eco.log"), r"RSZ-00(34|38|43|46|32|51|94)\]|^\s*final \||^eco:"))
        attempts = sorted(glob.glob(os.path.join(folder, "eco_route_*.log")), key=number)
        for log in attempts or [os.path.join(folder, "eco.log")]:
            show(f"{where}: incremental routing", log, router_passes(log))
        show(f"{where}: new extraction", os.path.join(folder, "timing.rpt"), head(os.path.join(folder, "timing.rpt"), 10))
    show("final", path("final", "timing.rpt"), head(path("final", "timing.rpt"), 10))


if __name__ == "__main__":
    main()
