#!/usr/bin/env python3
# deliberate test bug: the SI pin of one chain flop is left open in a copy of the netlist, which scan-sim must reject
# run: python3 tests/cases/scan_link_open.py build/final/torugart_psb.v build/faults/scan_link_open.v
#      python3 scripts/scan_shift_sim.py build/faults/scan_link_open.v --report build/faults/scan_link_open.txt
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chains", default="build/reports/scan_chains.txt")
parser.add_argument("--chain", type=int, default=5)
parser.add_argument("--position", type=int, default=400)
args = parser.parse_args()

flop = None
with open(args.chains) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 3 and fields[:2] == [str(args.chain), str(args.position)]:
            flop = fields[2].replace("\\", "")
if flop is None:
    raise SystemExit(f"fault: no flop at chain {args.chain} position {args.position}")

text = Path(args.netlist).read_text()
pattern = re.compile(r"(\s(?:\\" + re.escape(flop) + r" |" + re.escape(flop) + r"\s)[^;]*?\.SI\()[^)]*(\))")
text, count = pattern.subn(r"\1\2", text, count=1)
if count != 1:
    raise SystemExit(f"fault: no SI pin of {flop} in {args.netlist}")
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"fault: SI of {flop} (chain {args.chain}, position {args.position}) left open in {args.output}")
