import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\\S+|[\w$.\[\]]+)\s*(?:/\*.*?\*/\s*)?\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def net_name(text):
    return re.sub(r"\s+", "", text)


def root(alias, net):
    while net in alias:
        net = alias[net]
    return net


def register(instance):
    name = instance.lstrip("\\")
    name = re.sub(r"\$_\w+_$", "", name)
    name = re.sub(r"\$\w+\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"_reg$", "", name)


# A flop is behind a gate when its clock pin is on a net that an ICG's GCLK drives, through assigns only.
def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gated_flops.py NETLIST [LABEL]")
    path = sys.argv[1]
    label = sys.argv[2] if len(sys.argv) > 2 else path
    text = open(path).read()

    alias = {}
    for left, right in ASSIGN.findall(text):
        alias[net_name(left)] = net_name(right)

    gated_nets = set()
    flops = []
    gates = 0
    for cell, name, body in INSTANCE.findall(text):
        cell = cell.lstrip("\\")
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        if cell.startswith("ICG"):
            gates += 1
            gated_nets.add(root(alias, pins["GCLK"]))
        elif re.match(r"(DFF|SDF)\w*_ASAP7|\$_S?DFF", cell):
            clock = pins.get("CLK", pins.get("C"))
            flops.append((name, root(alias, clock)))

    behind = sum(1 for _, clock in flops if clock in gated_nets)
    ungated = Counter(register(name) for name, clock in flops if clock not in gated_nets)

    roots = Counter(clock for _, clock in flops if clock not in gated_nets)

    print(f"{label} flops {len(flops)} behind_gates {behind} ungated {len(flops) - behind} clock_gates {gates}")
    for clock, count in sorted(roots.items()):
        print(f"  ungated on {clock}: {count}")
    for name, count in sorted(ungated.items(), key=lambda item: (-item[1], item[0])):
        print(f"  ungated {count:5d}  {name}")


if __name__ == "__main__":
    main()
