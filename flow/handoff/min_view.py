"""The minimum side of a level's timing view.

write_timing_model keeps one delay for each output arc, that of the latest path. This writes a copy of the view
whose clock-to-output tables are moved by the earliest less the latest arrival of that output, clock edge and
output edge, as the view's session measured them (LEVEL_CORNER_arrivals.txt, flow/handoff/view.tcl). The copy is
read with read_liberty -min beside the view. The inputs' setup and hold arcs and the output transitions are kept.
Every clocked output arc must find its arrivals and every arrival its arc, or nothing is written.

usage: min_view.py VIEW.lib ARRIVALS.txt MIN.lib
"""
import re
import sys

view_path, arrivals_path, target = sys.argv[1:4]


def fail(message):
    sys.exit(f"FAIL {message}")


arrivals = {}
for line in open(arrivals_path):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 6:
        fail(f"{arrivals_path}: unparsed line: {line.rstrip()}")
    port, clock, clock_edge, edge, latest, earliest = fields
    arrivals[(port, clock, clock_edge, edge)] = (float(latest), float(earliest))
if not arrivals:
    fail(f"{arrivals_path} holds no arrival")

text = open(view_path).read()
library = re.search(r'^library\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M)
if not library:
    fail(f"no library in {view_path}")
text = text[:library.start(1)] + library.group(1) + "_min" + text[library.end(1):]

used = set()
counts = {"pins": 0, "arcs": 0}
largest = [0.0, "-"]


def shift_timing(port, timing):
    body = timing.group(0)
    kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
    related = re.search(r'related_pin\s*:\s*"?([^";]+?)"?\s*;', body)
    if not kind or not related:
        fail(f"{port}: a timing group without timing_type or related_pin")
    if kind.group(1) not in ("rising_edge", "falling_edge"):
        fail(f"{port}: output arc of type {kind.group(1)} is not a clocked arc")
    clock_edge = "rise" if kind.group(1) == "rising_edge" else "fall"

    def shift_table(table):
        key = (port, related.group(1), clock_edge, table.group(2))
        if key not in arrivals:
            fail(f"{port}: no arrival for {' '.join(key[1:])}")
        latest, earliest = arrivals[key]
        if earliest > latest:
            fail(f"{port} {' '.join(key[1:])}: earliest {earliest} after latest {latest}")
        used.add(key)
        offset = earliest - latest
        values = ",".join(f"{float(value) + offset:.5f}" for value in table.group(3).split(","))
        counts["arcs"] += 1
        if -offset > largest[0]:
            largest[:] = [-offset, f"{port} {table.group(2)}"]
        return f'{table.group(1)}values("{values}")'

    shifted, count = re.subn(r'(cell_(rise|fall)\(\w+\) \{\n[^}]*?)values\("([^"]*)"\)', shift_table, body)
    if count == 0:
        fail(f"{port}: clocked arc without cell_rise or cell_fall")
    return shifted


def output_pin(match):
    if not re.search(r"direction\s*:\s*output\s*;", match.group(0)):
        return match.group(0)
    counts["pins"] += 1
    port = match.group(1)
    return re.sub(r"(?ms)^      timing\(\) \{\n.*?^      \}\n", lambda timing: shift_timing(port, timing), match.group(0))


text = re.sub(r'(?ms)^    pin\("([^"]+)"\) \{\n.*?^    \}\n', output_pin, text)
missing = sorted(set(arrivals) - used)
if missing:
    fail(f"{len(missing)} arrivals have no arc in the view, first {' '.join(missing[0])}")
if not counts["pins"] or not counts["arcs"]:
    fail(f"no clocked output arc in {view_path}")
open(target, "w").write(text)
print(f"min view {target}: {counts['pins']} outputs, {counts['arcs']} tables moved, "
      f"the earliest {largest[0]:.1f} ps before the latest at {largest[1]}")
