import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--log", required=True, help="run log with the FIGURE load_from_ns and load_to_ns lines")
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", action="append", required=True, help="SCOPE=OUT: dotted VCD scope and its VCD file")
arguments = parser.parse_args()

# WINDOW
figures = {}
with open(arguments.log) as handle:
    for line in handle:
        match = re.match(r"FIGURE (load_from_ns|load_to_ns) ([0-9.]+)", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
if len(figures) != 2:
    sys.exit(f"{arguments.log} gives no power window")
start = round(figures["load_from_ns"] * 1000)
end = round(figures["load_to_ns"] * 1000)

# NETLIST PINS
# Each net of the netlist with the instance pins on it. The simulator traces nets but not the pins of cells that it
# inlines, and OpenSTA annotates pins, so every pin on a traced net is declared again under its instance's scope.
def plain(name):
    return name.strip().lstrip("\\")

with open(arguments.netlist) as handle:
    text = handle.read()
text = re.sub(r"//[^\n]*", "", text)
pins = {}
statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
for match in statement.finditer(text):
    cell, instance, body = match.groups()
    if cell in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    for pin, net in connection.findall(body):
        pins.setdefault(plain(net), []).append((plain(instance), pin))
if not pins:
    sys.exit(f"{arguments.netlist} has no instances")

# VCD HEADER
targets = {}
for item in arguments.scope:
    scope, _, path = item.partition("=")
    targets[tuple(scope.split("."))] = {"path": path, "vars": [], "ids": set()}

handle = open(arguments.vcd)
stack = []
timescale = None
for line in handle:
    words = line.split()
    if not words:
        continue
    if words[0] == "$scope":
        stack.append(words[2])
    elif words[0] == "$upscope":
        stack.pop()
    elif words[0] == "$timescale":
        timescale = " ".join(words[1:-1]) if words[-1] == "$end" else next(handle).strip()
    elif words[0] == "$var":
        target = targets.get(tuple(stack))
        if target is not None:
            width, code, name = int(words[2]), words[3], words[4]
            bits = words[5] if len(words) > 6 else None
            target["vars"].append((width, code, name, bits))
            target["ids"].add(code)
    elif words[0] == "$enddefinitions":
        break
if timescale != "1ps":
    sys.exit(f"expected a 1ps timescale, found {timescale}")
for scope, target in targets.items():
    if not target["vars"]:
        sys.exit(f"scope {'.'.join(scope)} is not in {arguments.vcd}")

# BIT ALIASES
# Bus ports are split into one code a bit, so that the pins on each bit net can be declared.
split = {}
counter = [0]

def new_code():
    counter[0] += 1
    return f"@{counter[0]}"

outputs = []
for scope, target in targets.items():
    lines = [f"$timescale {timescale} $end", f"$scope module {scope[-1]} $end"]
    instances = {}
    found = 0
    for width, code, name, bits in target["vars"]:
        lines.append(f"$var wire {width} {code} {name}{' ' + bits if bits else ''} $end")
        nets = []
        if width == 1 and bits is None:
            nets.append((name, code))
        elif bits:
            high, low = (int(value) for value in bits.strip("[]").split(":"))
            step = -1 if high >= low else 1
            for offset, index in enumerate(range(high, low + step, step)):
                alias = split.setdefault((code, offset), new_code())
                nets.append((f"{name}[{index}]", alias))
        for net, alias in nets:
            for instance, pin in pins.get(net, []):
                instances.setdefault(instance, []).append((alias, pin))
            if net in pins:
                found += 1
    for instance, items in instances.items():
        lines.append(f"$scope module {instance} $end")
        lines.extend(f"$var wire 1 {alias} {pin} $end" for alias, pin in items)
        lines.append("$upscope $end")
    lines += ["$upscope $end", "$enddefinitions $end"]
    target["header"] = lines
    target["file"] = open(target["path"], "w")
    outputs.append(target)
    print(f"{'.'.join(scope)}: {len(target['vars'])} variables, {found} nets, "
          f"{sum(len(items) for items in instances.values())} pins -> {target['path']}")

widths = {}
for target in outputs:
    for width, code, name, bits in target["vars"]:
        widths[code] = width
readers = {}
for target in outputs:
    for code in target["ids"]:
        readers.setdefault(code, []).append(target)
split_codes = {}
for (code, offset), alias in split.items():
    split_codes.setdefault(code, []).append((offset, alias))

# VALUE CHANGES
# Changes up to the window's first edge make the starting values at time 0; the window then runs to its last edge.
state = {}
bits_state = {}
time = 0
started = False

def record(code, value):
    state[code] = value
    for offset, alias in split_codes.get(code, []):
        digits = value[1:] if value[0] in "bB" else value
        digits = digits.rjust(widths[code], "0" if digits[0] in "01" else digits[0])
        bits_state[alias] = digits[offset]

def change_lines(code, value, before):
    lines = [f"{value} {code}" if value[0] in "bBrR" else f"{value}{code}"]
    for offset, alias in split_codes.get(code, []):
        if bits_state.get(alias) != before.get(alias):
            lines.append(f"{bits_state[alias]}{alias}")
    return lines

def start_window():
    for target in outputs:
        file = target["file"]
        file.write("\n".join(target["header"]) + "\n#0\n$dumpvars\n")
        for code in target["ids"]:
            if code in state:
                value = state[code]
                file.write((f"{value} {code}" if value[0] in "bBrR" else f"{value}{code}") + "\n")
                for offset, alias in split_codes.get(code, []):
                    file.write(f"{bits_state[alias]}{alias}\n")
        file.write("$end\n")

pending = {}
for line in handle:
    line = line.strip()
    if not line or line.startswith("$"):
        continue
    if line[0] == "#":
        time = int(line[1:])
        if time > end:
            break
        if time > start:
            if not started:
                start_window()
                started = True
            for target in outputs:
                target["file"].write(f"#{time - start}\n")
        continue
    if line[0] in "bBrR":
        value, code = line.split()
    else:
        value, code = line[0], line[1:]
    if code not in readers:
        continue
    before = {alias: bits_state.get(alias) for _, alias in split_codes.get(code, [])}
    record(code, value)
    if started:
        for target in readers[code]:
            target["file"].write("\n".join(change_lines(code, value, before)) + "\n")
if not started:
    sys.exit(f"{arguments.vcd} ends before the window at {start} ps")
for target in outputs:
    target["file"].write(f"#{end - start}\n")
    target["file"].close()
print(f"window {start / 1000:.3f} to {end / 1000:.3f} ns, {(end - start) / 1000:.3f} ns")
