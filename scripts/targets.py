#!/usr/bin/env python3
# ============================================================================
# targets.py
# Vt mix, hold buffers and utilization of a layout
# ============================================================================
"""Measure the specification's targets that the sign-off command leaves out
on a placed or final DEF: the SLVT share of the cells, the area of the hold
buffers and the utilization of the notched core."""

import argparse
import glob
import os
import re
import sys

VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Size in microns and class of every macro."""
    cells = {}
    for path in paths:
        name = None
        kind = ""
        size = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and name is None):
                name, kind, size = words[1], "", None
            elif name and words[0] == "CLASS":
                kind = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                cells[name] = (size or (0.0, 0.0), kind)
                name = None
    return cells


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def rect(words):
    numbers = [int(word) for word in words if re.match(r"^-?\d+$", word)]
    x1, y1, x2, y2 = numbers[:4]
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class Layout:
    def __init__(self, path, cells):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = rect(re.search(r"DIEAREA([^;]*);", text).group(1).split())
        self.components = []
        for statement in section(text, "COMPONENTS").split(";"):
            words = statement.split()
            if len(words) >= 3 and words[0] == "-":
                self.components.append((words[1].replace("\\", ""), words[2]))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                                 text, re.M):
            site = match.group(1)
            x, y, across, up, step_x, step_y = (int(group) for group in match.groups()[1:])
            width, height = cells.get(site, ((0.0, 0.0), ""))[0]
            x2 = x + max(across - 1, 0) * step_x + round(width * self.units)
            y2 = y + max(up - 1, 0) * step_y + round(height * self.units)
            self.rows.append((x, y, x2, y2))
        self.placement_blockages = []
        for statement in section(text, "BLOCKAGES").split(";"):
            words = statement.split()
            if "PLACEMENT" in words and "RECT" in words and "+" not in words:
                self.placement_blockages.append(rect(words[words.index("RECT"):]))

    def um2(self, box):
        return (box[2] - box[0]) * (box[3] - box[1]) / self.units ** 2


def overlap(a, b):
    return (max(0, min(a[2], b[2]) - max(a[0], b[0])),
            max(0, min(a[3], b[3]) - max(a[1], b[1])))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="*", help="LEF files; default: the platform's")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of the cells")
    parser.add_argument("--max-hold", type=float, default=10.0, help="percent of the cell area, not reached")
    parser.add_argument("--hold-pattern", default=r"hold\d+",
                        help="instance names that the layout's hold repair gives its buffers")
    parser.add_argument("--max-utilization", type=float, help="percent; reported only when not given")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    cells = read_lef(lefs)
    layout = Layout(args.def_file, cells)
    hold_name = re.compile(r"^(?:%s)$" % args.hold_pattern)

    # Cells by Vt, with fill, decap and taps aside
    missing = sorted({master for name, master in layout.components if master not in cells})
    if missing:
        sys.exit("no LEF for " + ", ".join(missing[:10]))
    vt_count = {"SLVT": 0, "LVT": 0, "RVT": 0, "other": 0}
    cell_count = 0
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    hold_count = 0
    hold_area = 0.0
    hold_masters = {}
    for name, master in layout.components:
        (width, height), kind = cells[master]
        area = width * height
        if kind.startswith("BLOCK"):
            macro_area += area
            continue
        if any(word in kind for word in PHYSICAL):
            if "WELLTAP" in kind:
                tap_area += area
            continue
        cell_count += 1
        cell_area += area
        match = re.search(r"_(SL|L|R)$", master)
        vt_count[VT_NAMES[match.group(1)] if match else "other"] += 1
        if hold_name.match(name):
            hold_count += 1
            hold_area += area
            hold_masters[master] = hold_masters.get(master, 0) + 1

    # Notched core: the rows' bounding box less the placement blockage on
    # the die's southeast corner
    if not layout.rows:
        sys.exit("the DEF has no rows")
    core = (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row[3] for row in layout.rows))
    notches = [box for box in layout.placement_blockages
               if box[2] >= layout.die[2] and box[1] <= layout.die[1]]
    if not notches:
        sys.exit("no placement blockage on the southeast corner of the die")
    width, height = overlap(core, notches[0])
    core_area = layout.um2(core) - width * height / layout.units ** 2

    # Figures
    slvt = 100.0 * vt_count["SLVT"] / cell_count if cell_count else 0.0
    hold = 100.0 * hold_area / cell_area if cell_area else 0.0
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    utilization_limit = "none given" if args.max_utilization is None else f"{args.max_utilization:g}%"
    rows = [
        ("SLVT cells", f"{slvt:.1f}% ({vt_count['SLVT']} of {cell_count})",
         f"at most {args.max_slvt:g}%", slvt <= args.max_slvt),
        ("Hold buffers", f"{hold:.2f}% ({hold_count} cells, {hold_area:.1f} um2)",
         f"under {args.max_hold:g}%", hold < args.max_hold),
        ("Utilization", f"{utilization:.1f}%",
         utilization_limit, args.max_utilization is None or utilization <= args.max_utilization),
    ]
    lines = [f"Targets of {args.def_file}", ""]
    lines.append(f"{'Target':<14} {'Measured':<34} {'Limit':<13} Result")
    for target, measured, limit, met in rows:
        result = "pass" if met else "FAIL"
        if target == "Utilization" and args.max_utilization is None:
            result = "reported"
        lines.append(f"{target:<14} {measured:<34} {limit:<13} {result}")
    lines.append("")
    lines.append(f"Cells {cell_count}: " + ", ".join(f"{vt} {count}" for vt, count in vt_count.items()))
    lines.append(f"Cell area {cell_area:.1f} um2, taps {tap_area:.1f} um2, macros {macro_area:.1f} um2, "
                 f"notched core {core_area:.1f} um2")
    if hold_masters:
        lines.append("Hold buffers: " + ", ".join(f"{count} {master}" for master, count in sorted(hold_masters.items())))
    failed = [target for target, measured, limit, met in rows if not met]
    lines.append("")
    lines.append("FAIL: " + ", ".join(failed) if failed else "PASS: targets met")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
