import argparse
import collections
import os
import re
import sys

# MACRO FIGURES
# mW enabled and disabled, each macro weighted by its enable duty in the run's window.
MACRO_MW = {"fakeram_256x64": (2.4, 0.1), "fakeram7_64x256": (3.5, 0.15)}
TILES = [f"u_tile_{index}" for index in range(8)]
RUNS = ("workload", "idle", "partial")

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True,
                    help="LEVEL=FOLDER: a power run whose tiles (and top, for pea_top) give that level's figures")
parser.add_argument("--idle-bar", type=float, default=float(os.environ.get("IDLE_BAR", 15.0)))
parser.add_argument("--partial-bar", type=float, default=float(os.environ.get("PARTIAL_BAR", 50.0)))
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

failures = []
lines = []

def say(text):
    lines.append(text)
    print(text)

def fail(text):
    failures.append(text)
    say(f"FAIL {text}")

# POWER REPORTS
# power_LEVEL.tsv: run, scope, then the internal, switching, leakage and total power in W of the whole design and
# of its macros.
def read_power(folder):
    table = {}
    for level in ("pea_tile", "pea_top"):
        path = os.path.join(folder, f"power_{level}.tsv")
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            for line in handle:
                run, scope, *values = line.split()
                values = [float(value) for value in values]
                table[(run, scope)] = {"total": values[3], "macro": values[7]}
    return table

def read_duties(folder, run):
    duties = []
    path = os.path.join(folder, f"{run}.log")
    if not os.path.exists(path):
        return duties
    with open(path) as handle:
        for line in handle:
            match = re.match(r"MACRO_DUTY (\S+) (\S+) (\d+) (\d+)", line)
            if match:
                cell, name, enabled, cycles = match.groups()
                duties.append((cell, name, int(enabled) / int(cycles)))
    return duties

def macro_power(duties):
    return sum(duty * MACRO_MW[cell][0] + (1 - duty) * MACRO_MW[cell][1] for cell, _, duty in duties)

# FIGURES BY LEVEL AND RUN
figures = {}
for item in arguments.level:
    level, _, folder = item.partition("=")
    table = read_power(folder)
    figures[level] = collections.defaultdict(dict)
    for run in RUNS:
        missing = [scope for scope in TILES if (run, scope) not in table]
        if missing:
            fail(f"{level} {run}: no tile power in {folder} for {' '.join(missing)}")
            continue
        duties = read_duties(folder, run)
        if len(duties) != 24:
            fail(f"{level} {run}: {len(duties)} macro duties in {folder}, not 24")
            continue
        entry = figures[level][run]
        entry["tiles"] = 1e3 * sum(table[(run, scope)]["total"] for scope in TILES)
        entry["tile0"] = 1e3 * table[(run, "u_tile_0")]["total"]
        entry["macros"] = macro_power(duties)
        entry["duties"] = duties
        if level == "pea_top":
            if (run, "dut") not in table:
                fail(f"pea_top {run}: no power of the top's own cells in {folder}")
                continue
            own = table[(run, "dut")]
            entry["top"] = 1e3 * (own["total"] - own["macro"])

# DUTIES
for level, runs in figures.items():
    say(f"{level}: macro enable duty in each run's window, mean over PEs 0-3 and 4-7")
    for run in RUNS:
        if "duties" not in runs[run]:
            continue
        groups = collections.defaultdict(list)
        for cell, name, duty in runs[run]["duties"]:
            kind = "line" if cell == "fakeram7_64x256" else ("bank0" if "bank0" in name else "bank1")
            pe = int(re.search(r"\[(\d)\]", name).group(1))
            groups[(kind, "PE 0-3" if pe < 4 else "PE 4-7")].append(duty)
        text = ", ".join(f"{kind} {pes} {100 * sum(values) / len(values):.1f}%"
                         for (kind, pes), values in sorted(groups.items()))
        say(f"  {run:9s} {text}; macros {runs[run]['macros']:.2f} mW")

# RATIOS BY LEVEL
# The tile level is the array of eight tiles with their memories, and the top adds its own standard cells.
for level, runs in figures.items():
    say("")
    if any(key not in runs[run] for run in RUNS for key in ("tiles", "macros") + (("top",) if level == "pea_top" else ())):
        fail(f"{level}: ratios not computed, a run has no figures")
        continue
    standard = {}
    total = {}
    for run in RUNS:
        standard[run] = runs[run]["tiles"] + runs[run].get("top", 0.0)
        total[run] = standard[run] + runs[run]["macros"]
    say(f"{level}: power in mW at TT")
    say(f"  {'run':9s} {'cells':>9s} {'macros':>9s} {'total':>9s} {'u_tile_0':>9s}")
    for run in RUNS:
        say(f"  {run:9s} {standard[run]:9.2f} {runs[run]['macros']:9.2f} {total[run]:9.2f} {runs[run]['tile0']:9.2f}")
    idle = 100 * standard["idle"] / standard["workload"]
    partial = 100 * total["partial"] / total["workload"]
    partial_cells = 100 * standard["partial"] / standard["workload"]
    macro_ratio = 100 * runs["partial"]["macros"] / runs["workload"]["macros"]
    macro_share = 100 * runs["partial"]["macros"] / total["workload"]
    room = arguments.partial_bar / 100 * total["workload"] - runs["partial"]["macros"]
    say(f"{level} idle_cells_pct {idle:.1f} (bar {arguments.idle_bar:.1f})")
    say(f"{level} partial_total_pct {partial:.1f} (bar {arguments.partial_bar:.1f})")
    say(f"{level} partial_cells_pct {partial_cells:.1f}")
    say(f"{level} partial_macro_ratio_pct {macro_ratio:.1f} (design review R11 estimate 48.5), "
        f"{macro_share:.1f} of the full-load total")
    say(f"{level} partial_margin_pct {arguments.partial_bar - partial:.1f}: standard cells may draw {room:.2f} mW "
        f"in partial load and draw {standard['partial']:.2f} mW")
    if idle > arguments.idle_bar:
        fail(f"{level} idle standard-cell power {idle:.1f}% of full load is over {arguments.idle_bar:.1f}%")
    if partial > arguments.partial_bar:
        fail(f"{level} partial-load total power {partial:.1f}% of full load is over {arguments.partial_bar:.1f}%")

say("")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
if failures:
    print(f"power ratios: {len(failures)} failure(s)")
    sys.exit(1)
print("PASS power ratios")
