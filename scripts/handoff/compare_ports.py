#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def read_table(path):
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"compare ports: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            sys.exit(f"compare ports: {path}:{number}: cannot parse '{line}'")
        name, direction, late, early = fields
        try:
            ports[name] = (direction, *(None if value == "none" else float(value) for value in (late, early)))
        except ValueError:
            sys.exit(f"compare ports: {path}:{number}: slack is not a number in '{line}'")
    if not ports:
        sys.exit(f"compare ports: {path} holds no port")
    return ports


def group(name):
    name = re.sub(r"\[\d+\]$", "[*]", name)
    return re.sub(r"^plane\d_", "plane*_", name)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--derated", help="flat timing with the derates, shown beside the model")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--asynchronous", nargs="*", default=[])
    parser.add_argument("--test", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = read_table(args.model)
    derated = read_table(args.derated) if args.derated else {}
    errors = []
    if set(flat) != set(model):
        errors.append(f"ports differ: flat only {sorted(set(flat) - set(model))[:5]}, model only {sorted(set(model) - set(flat))[:5]}")

    # per port: the compared figures and those reported only
    groups = {}
    for name in sorted(set(flat) & set(model)):
        direction, flat_late, flat_early = flat[name]
        _, model_late, model_early = model[name]
        untimed = [value in (None, float("inf")) for value in (flat_late, flat_early, model_late, model_early)]
        if all(untimed):
            kind = "no path in either view"
        elif untimed[0] != untimed[2] or untimed[1] != untimed[3]:
            errors.append(f"{name}: timed in one view only")
            continue
        elif matches(name, args.test):
            kind = "test port, not compared"
        elif matches(name, args.asynchronous):
            kind = "asynchronous, not compared"
        else:
            kind = direction
        late = flat_late - model_late if not untimed[0] else 0.0
        early = flat_early - model_early if not untimed[1] else 0.0
        gap = derated[name][1] - model_late if name in derated and not untimed[0] else None
        entry = groups.setdefault((group(name), kind), {"ports": 0, "late": [], "early": [], "gap": []})
        entry["ports"] += 1
        entry["late"].append(late)
        entry["early"].append(early)
        if gap is not None:
            entry["gap"].append(gap)
        if kind in ("input", "output") and abs(late) > args.tolerance:
            errors.append(f"{name}: late slack {flat_late:.1f} flat, {model_late:.1f} model")
        # the model has one clock-to-output arc, the late one, so an output's early figure is shown, not compared
        if kind == "input" and abs(early) > args.tolerance:
            errors.append(f"{name}: early slack {flat_early:.1f} flat, {model_early:.1f} model")

    compared = sum(entry["ports"] for (name, kind), entry in groups.items() if kind in ("input", "output"))
    if compared == 0:
        errors.append("no port was compared")

    def span(values):
        if not values:
            return "-"
        return f"{min(values):.1f} to {max(values):.1f}"

    rows = [("ports", "kind", "count", "late flat-model ps", "early flat-model ps", "late derated-model ps")]
    for (name, kind), entry in sorted(groups.items()):
        rows.append((name, kind, str(entry["ports"]), span(entry["late"]), span(entry["early"]), span(entry["gap"])))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(args.out, "w") as out:
        out.write(f"flat {args.flat}, model {args.model}, tolerance {args.tolerance:g} ps\n")
        out.write("slack differences, flat less model; outputs' early figures are shown only, since the model's clock-to-output arc is the late one\n\n")
        for row in rows:
            out.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
        out.write("\n")
        for error in errors:
            out.write(f"error: {error}\n")
        out.write(f"{compared} ports compared, {len(errors)} error{'' if len(errors) == 1 else 's'}\n")

    print(open(args.out).read(), end="")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
