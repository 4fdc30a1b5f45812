import os
import re
import sys

# SHARES OF THE SUPPLY
# The drops of the two levels add. The shares hold at full-load power and the limit at 1.25 times that power, and
# the grid is linear, so each share is scaled with the power of the run.
SHARES = {"pea_tile": 0.5, "pea_top": 1.9}
LIMIT = 3.0
scale = float(os.environ.get("IR_SCALE", 1.25))

drops = {}
failures = 0
for item in sys.argv[1:]:
    level, _, path = item.partition("=")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError:
        print(f"FAIL {level}: no IR report {path}")
        failures += 1
        continue
    for net, percent in re.findall(r"Net\s*:\s*(\S+).*?Percentage drop\s*:\s*([0-9.eE+-]+)", text, re.S):
        drop = float(percent)
        drops[(level, net)] = drop
        share = SHARES[level] * 1.25
        print(f"{level} {net} ir_drop_pct {drop:.2f} at {scale:.2f} x full load, {drop / scale:.2f} at full load "
              f"(share {SHARES[level]:.1f} at full load, {share:.3f} at 1.25 x){' over its share' if drop / scale > SHARES[level] else ''}")
    for net in ("VDD", "VSS"):
        if (level, net) not in drops:
            print(f"FAIL {level}: no drop for {net} in {path}")
            failures += 1

levels = [item.partition("=")[0] for item in sys.argv[1:]]
for net in ("VDD", "VSS"):
    if not all((level, net) in drops for level in levels):
        continue
    total = sum(drops[(level, net)] for level in levels) * 1.25 / scale
    print(f"{net} sum of {' and '.join(levels)} at 1.25 x full load: {total:.2f}% (limit {LIMIT:.1f}%)")
    if total > LIMIT:
        print(f"FAIL {net} drop {total:.2f}% over the levels is over {LIMIT:.1f}%")
        failures += 1
if sorted(levels) != sorted(SHARES):
    print(f"FAIL the sum over the levels is incomplete, it has only {' '.join(levels)}")
    failures += 1
sys.exit(1 if failures else 0)
