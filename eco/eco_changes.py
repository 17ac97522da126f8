#!/usr/bin/env python3
# ============================================================================
# eco_changes.py
# Touched instances of an ECO against its base DEF
# ============================================================================

import argparse
import fnmatch
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE = re.compile(r"\+\s+USE\s+(\w+)")


def statements(lines, end):
    """Statements of one DEF section, each joined up to its semicolon."""
    parts = []
    for line in lines:
        text = line.strip()
        if text.startswith(end):
            return
        if not text:
            continue
        parts.append(text)
        if text.endswith(";"):
            yield " ".join(parts)
            parts = []


def read_def(path):
    """Rows, components, pins and nets of a DEF file."""
    design = {"rows": set(), "components": {}, "pins": {}, "nets": {}, "units": 1000}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("ROW "):
                design["rows"].add(int(line.split()[4]))
            elif line.startswith("COMPONENTS "):
                for text in statements(lines, "END COMPONENTS"):
                    match = COMPONENT.match(text)
                    if match is None:
                        raise SystemExit(f"{path}: unplaced or unread component: {text[:120]}")
                    name, master, status, x, y, orient = match.groups()
                    design["components"][name] = (master, status, int(x), int(y), orient)
            elif line.startswith("PINS "):
                for text in statements(lines, "END PINS"):
                    design["pins"][text.split()[1]] = text
            elif line.startswith("NETS "):
                for text in statements(lines, "END NETS"):
                    head, _, wiring = text.partition("+")
                    use = USE.search(text)
                    design["nets"][head.split()[1]] = (
                        [pair for pair in CONNECTION.findall(head) if pair[0] != "PIN"],
                        use.group(1) if use else "SIGNAL",
                        hashlib.sha1(wiring.encode()).digest(),
                    )
    if not design["components"] or not design["nets"]:
        raise SystemExit(f"{path}: no components or no nets")
    return design


def pin_nets(design):
    """Net of every instance pin."""
    pins = {}
    for net, (connections, _, _) in design["nets"].items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the base database")
    parser.add_argument("--eco", required=True, help="DEF of the ECO database")
    parser.add_argument("--fill", nargs="*", default=["FILLER*", "DECAP*"],
                        help="masters of fill cells, left out of every count")
    parser.add_argument("--max-percent", type=float, default=3.0)
    parser.add_argument("--max-rows", type=int, default=3)
    parser.add_argument("--out", help="report file; the report goes to stdout as well")
    parser.add_argument("--list", help="file of the touched instances, one 'KIND NAME' line each")
    args = parser.parse_args()

    base = read_def(args.base)
    eco = read_def(args.eco)

    def is_fill(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in args.fill)

    base_cells = {name: value for name, value in base["components"].items() if not is_fill(value[0])}
    eco_cells = {name: value for name, value in eco["components"].items() if not is_fill(value[0])}
    rows = sorted(base["rows"])
    row_height = min(b - a for a, b in zip(rows, rows[1:]) if b > a)
    units = base["units"]

    # Kinds of change
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = set(base_cells) & set(eco_cells)
    resized = sorted(name for name in kept if base_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in kept if base_cells[name][2:] != eco_cells[name][2:])

    base_pins = pin_nets(base)
    eco_pins = pin_nets(eco)
    rewired = set()
    for (inst, pin), net in base_pins.items():
        if inst in kept and eco_pins.get((inst, pin)) != net:
            rewired.add(inst)
    for (inst, pin), net in eco_pins.items():
        if inst in kept and (inst, pin) not in base_pins:
            rewired.add(inst)
    rewired = sorted(rewired)

    touched = set(added) | set(removed) | set(resized) | set(moved) | set(rewired)
    percent = 100.0 * len(touched) / len(base_cells)

    largest = (0, 0.0, "")
    for name in moved:
        _, _, x0, y0, _ = base_cells[name]
        _, _, x1, y1, _ = eco_cells[name]
        rows_moved = round(abs(y1 - y0) / row_height)
        distance = (abs(x1 - x0) + abs(y1 - y0)) / units
        largest = max(largest, (rows_moved, distance, name))

    rerouted = sum(1 for net, value in eco["nets"].items()
                   if net not in base["nets"] or base["nets"][net][2] != value[2])

    # Frozen objects: fixed cells (macros and taps), clock nets with every
    # cell on them, and the pins
    faults = []
    for name, value in base_cells.items():
        if value[1] == "FIXED" and eco_cells.get(name) != value:
            faults.append(f"fixed cell {name} changed")
    clock_cells = set()
    for net, (connections, use, _) in base["nets"].items():
        if use != "CLOCK":
            continue
        if net not in eco["nets"] or sorted(eco["nets"][net][0]) != sorted(connections):
            faults.append(f"clock net {net} changed its connections")
        clock_cells.update(inst for inst, _ in connections)
    for net, (_, use, _) in eco["nets"].items():
        if use == "CLOCK" and net not in base["nets"]:
            faults.append(f"clock net {net} is new")
    for name in sorted(clock_cells):
        if base_cells.get(name) != eco_cells.get(name):
            faults.append(f"clock tree cell {name} changed")
    for name, text in base["pins"].items():
        if eco["pins"].get(name) != text:
            faults.append(f"pin {name} changed")
    if set(eco["pins"]) != set(base["pins"]):
        faults.append("the ports differ")

    if removed:
        faults.append(f"{len(removed)} cells removed, first {removed[0]}")
    if percent > args.max_percent:
        faults.append(f"{percent:.2f}% of instances touched, over {args.max_percent}%")
    if largest[0] > args.max_rows:
        faults.append(f"{largest[2]} moved {largest[0]} rows, over {args.max_rows}")

    # Report
    lines = [
        f"ECO {args.eco} against base {args.base}",
        "",
        "Instances without fill, by kind of change (one instance may count under several kinds)",
        f"  {'base instances':<26} {len(base_cells):>8}",
        f"  {'ECO instances':<26} {len(eco_cells):>8}",
        f"  {'added':<26} {len(added):>8}",
        f"  {'resized':<26} {len(resized):>8}",
        f"  {'moved':<26} {len(moved):>8}",
        f"  {'rewired':<26} {len(rewired):>8}",
        f"  {'removed':<26} {len(removed):>8}",
        f"  {'touched':<26} {len(touched):>8}   {percent:.2f}% of the base (limit {args.max_percent}%)",
        f"  {'largest move':<26} {largest[0]:>8} rows, {largest[1]:.3f} um ({largest[2] or 'none'})",
        f"  {'nets with new wiring':<26} {rerouted:>8} of {len(eco['nets'])}",
        f"  {'clock tree cells':<26} {len(clock_cells):>8}",
        "",
    ]
    if faults:
        lines.append(f"FAIL: {len(faults)} faults")
        lines.extend(f"  {fault}" for fault in faults[:50])
    else:
        lines.append("PASS: clock tree, fixed cells and pins unchanged, within the limits")
    text = "\n".join(lines)
    print(text)
    if args.list:
        with open(args.list, "w") as file:
            for kind, names in (("added", added), ("resized", resized), ("moved", moved), ("rewired", rewired)):
                for name in names:
                    file.write(f"{kind} {name}\n")
    if args.out:
        with open(args.out, "w") as file:
            file.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
