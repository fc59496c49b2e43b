#!/usr/bin/env python3
# deliberate test bug: the driver of one control output is cut in a copy of the netlist, which xcheck must reject
# run: python3 tests/cases/control_undriven.py build/final/torugart_psb.v build/faults/control_undriven.v
#      scripts/reset_xcheck build/faults/control_undriven.v --report build/faults/control_undriven.txt
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift_sim import Netlist, cell_models

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="fb_ready")
args = parser.parse_args()

netlist = Netlist(args.netlist)
_, directions = cell_models(netlist.masters())
target = netlist.net(args.port)
drivers = [(name, pin) for name, (master, pins) in netlist.instances.items() for pin, net in pins.items()
           if net and netlist.net(net) == target and directions.get(master, {}).get(pin) == "output"]
if len(drivers) != 1:
    raise SystemExit(f"fault: {len(drivers)} drivers of {args.port}")
name, pin = drivers[0]

text = Path(args.netlist).read_text()
name_pattern = re.escape(name) + (r" " if name.startswith("\\") else r"\s")
pattern = re.compile(r"(\s" + name_pattern + r"[^;]*?\." + pin + r"\()[^)]*(\))")
text, count = pattern.subn(r"\1\2", text, count=1)
if count != 1:
    raise SystemExit(f"fault: pin {pin} of {name} not found")
Path(args.output).parent.mkdir(parents=True, exist_ok=True)
Path(args.output).write_text(text)
print(f"fault: {name} {pin} no longer drives {args.port} in {args.output}")
