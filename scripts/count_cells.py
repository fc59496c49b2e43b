#!/usr/bin/env python3
import re
import sys
from collections import Counter

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/synth/torugart_psb.v"
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}

masters = Counter()
with open(netlist) as file:
    for line in file:
        match = instance.match(line)
        if match and match.group(1) not in keywords:
            masters[match.group(1)] += 1

cells = {name: count for name, count in masters.items() if name.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R"))}
macros = {name: count for name, count in masters.items() if name not in cells}
total = sum(cells.values())
slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF")))
gates = sum(count for name, count in cells.items() if name.startswith("ICG"))

print(f"cells {total}")
print(f"flops {flops}")
print(f"clock gates {gates}")
print(f"slvt {slvt} ({100.0 * slvt / max(total, 1):.1f}%)")
for name, count in sorted(macros.items()):
    print(f"macro {name} {count}")
if total and 100.0 * slvt / total > 25.0:
    print("FAIL: SLVT share is over 25% of the cells")
    sys.exit(1)
