#!/usr/bin/env python3
# bad input for the hand-off check: the setup arc of thru_in[7] in a copy of the model is made 40 ps larger
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('pin("thru_in[7]")')
setup = text.index("timing_type : setup_rising;", start)
end = text.index("}\n      }", setup)
arc = re.sub(r'values\("(-?[0-9.]+)"\)', lambda match: f'values("{float(match.group(1)) + 40:.5f}")', text[setup:end])
open(target, "w").write(text[:setup] + arc + text[end:])
print(f"fault: setup of thru_in[7] raised by 40 ps in {target}")
