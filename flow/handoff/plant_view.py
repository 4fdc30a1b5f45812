import re
import sys

kind, source, target, pin = sys.argv[1:5]
text = open(source).read()


def pin_block(pattern):
    match = re.search(pattern, text, re.S | re.M)
    if not match:
        sys.exit(f"no pin {pin} in {source}")
    return match


if kind == "side":
    # The pin's shapes are mirrored onto the opposite edge of the macro.
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())
    match = pin_block(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n")

    def mirror(rect):
        left, bottom, right, top = (float(value) for value in rect.groups())
        if top == height or bottom == 0:
            left, bottom, right, top = left, height - top, right, height - bottom
        else:
            left, bottom, right, top = width - right, bottom, width - left, top
        return f"RECT  {left:g} {round(bottom, 3):g} {right:g} {round(top, 3):g} ;"

    block = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", mirror, match.group(0))
elif kind == "layer":
    # The pin's shapes go one metal layer up.
    match = pin_block(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n")
    block = re.sub(r"LAYER M(\d) ;", lambda layer: f"LAYER M{int(layer.group(1)) + 1} ;", match.group(0))
elif kind in ("arc", "early"):
    # The clock-to-output delay of the pin's arcs grows (arc) or shrinks (early) by 20 ps.
    match = pin_block(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n')
    step = 20.0 if kind == "arc" else -20.0

    def shift(group):
        values = ",".join(f"{float(value) + step:.5f}" for value in group.group(2).split(","))
        return f'{group.group(1)}values("{values}")'

    block = re.sub(r'((?:cell_rise|cell_fall)\(\w+\) \{\n[^}]*?)values\("([^"]*)"\)', shift, match.group(0))
else:
    sys.exit(f"unknown fault {kind}")

if block == match.group(0):
    sys.exit(f"the {kind} fault changed nothing at {pin}")
open(target, "w").write(text[:match.start()] + block + text[match.end():])
print(f"{target}: {source} with pin {pin} changed ({kind})")
