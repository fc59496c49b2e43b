#!/usr/bin/env python3
# bad input for the Icarus elaboration check: a copy of an RTL file whose declaration of one register is moved
# from its place to the end of the module, after every use
import re
import sys

source, name, target = sys.argv[1:4]
lines = open(source).read().split("\n")
declared = [i for i, line in enumerate(lines) if re.fullmatch(rf"\s*reg\s+{re.escape(name)}\s*;", line)]
if len(declared) != 1:
    raise SystemExit(f"fault: {len(declared)} declarations 'reg {name};' in {source}, expected one")
line = lines.pop(declared[0])
end = max(i for i, text in enumerate(lines) if text.strip() == "endmodule")
lines.insert(end, line)
open(target, "w").write("\n".join(lines))
print(f"fault: 'reg {name};' moved from line {declared[0] + 1} to line {end + 1} in {target}")
