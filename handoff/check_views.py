#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Pins and outline of the hand-off views against the DEF
# ============================================================================

import argparse
import glob
import os
import re
import sys

# Least relative fall of the clock-to-output median from one corner to the
# next faster one
CORNER_STEP = 0.05

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def def_design(path):
    """Die size in um and signal pins with their directions, from a DEF."""
    units, die, pins = 1000, None, {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
            elif line.startswith("PINS "):
                text = ""
                for pin_line in lines:
                    if pin_line.startswith("END PINS"):
                        break
                    text += pin_line
                for statement in text.split(";"):
                    match = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
                    if not match:
                        continue
                    use = re.search(r"\+\s+USE\s+(\w+)", statement)
                    if use and use.group(1) in ("POWER", "GROUND"):
                        continue
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                    pins[unescape(match.group(1))] = DIRECTIONS[direction.group(1)] if direction else "input"
                break
    return die, pins


def unescape(name):
    return name.replace("\\", "")


def lef_macro(path):
    """Size and signal pins with their directions, from a LEF abstract."""
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1(?=\s)", text, re.S | re.M):
        body = match.group(2)
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pins[unescape(match.group(1))] = DIRECTIONS.get(direction.group(1), "?") if direction else "?"
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def liberty_pins(path):
    """Pin and bus bit names of the one cell of a timing model."""
    text = open(path).read()
    if not re.search(r"cell\s*\(\s*\"?anole_ren\"?\s*\)", text):
        return None
    names = set()
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text):
        names.add(match.group(1))
    for match in re.finditer(r"\bbus\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{.*?bus_type\s*:\s*\"?(\w+)", text, re.S):
        names.add(match.group(1) + "[*]")
    return names


def clock_to_output(path):
    """Largest cell_rise and cell_fall value of each output arc that a clock
    edge launches (timing_type rising_edge or falling_edge), in the model's
    time unit, keyed by pin name."""
    text = open(path).read()
    delays = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        body = braced(text, pin.end() - 1)
        if not re.search(r"direction\s*:\s*\"?output", body):
            continue
        for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            arc_body = braced(body, arc.end() - 1)
            if not re.search(r"timing_type\s*:\s*\"?(rising|falling)_edge", arc_body):
                continue
            for table in re.finditer(r"\bcell_(rise|fall)\s*\([^)]*\)\s*\{", arc_body):
                values = re.search(r"values\s*\((.*?)\)\s*;", braced(arc_body, table.end() - 1), re.S)
                if not values:
                    continue
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values.group(1))]
                if numbers:
                    delays[pin.group(1)] = max(delays.get(pin.group(1), numbers[0]), max(numbers))
    return delays


def braced(text, start):
    """The text inside the brace at start and its matching close."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return text[start + 1:]


def bit_base(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the views")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the revision")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    faults, lines = [], []
    die, def_pins = def_design(args.def_file)

    # LEF abstract
    lef_path = os.path.join(args.dir, "anole_ren.lef")
    if not os.path.exists(lef_path):
        faults.append("no LEF abstract")
    else:
        size, lef_pins = lef_macro(lef_path)
        lines.append(f"LEF size {size} um, DEF die {die} um, {len(lef_pins)} signal pins in the LEF, {len(def_pins)} in the DEF")
        if size is None or die is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
            faults.append(f"LEF size {size} differs from the die {die}")
        for name in sorted(set(def_pins) - set(lef_pins))[:20]:
            faults.append(f"pin {name} missing from the LEF")
        for name in sorted(set(lef_pins) - set(def_pins))[:20]:
            faults.append(f"LEF pin {name} not in the DEF")
        for name in sorted(set(lef_pins) & set(def_pins)):
            if lef_pins[name] != def_pins[name]:
                faults.append(f"pin {name} is {lef_pins[name]} in the LEF and {def_pins[name]} in the DEF")

    # Timing models
    expected = {bit_base(name) for name in def_pins} | set(def_pins)
    models = sorted(glob.glob(os.path.join(args.dir, "anole_ren_*_*.lib")))
    if len(models) != 6:
        faults.append(f"{len(models)} timing models, not 6")
    for path in models:
        names = liberty_pins(path)
        if names is None:
            faults.append(f"{os.path.basename(path)} has no cell anole_ren")
            continue
        missing = {bit_base(name) for name in def_pins} - {bit_base(name) for name in names}
        unknown = names - expected
        lines.append(f"{os.path.basename(path)}: {len(names)} pins and buses")
        for name in sorted(missing)[:10]:
            faults.append(f"{os.path.basename(path)} lacks {name}")
        for name in sorted(unknown)[:10]:
            faults.append(f"{os.path.basename(path)} has {name}, which the DEF lacks")

    # Corner order of the clock-to-output arcs. A model written with several
    # corners loaded takes the slow corner's delays at the fast one, which
    # would hide hold misses at the top: in each mode the median of the
    # pins' largest clock-to-output delay must fall from SS to TT to FF, each
    # step by at least CORNER_STEP of the slower figure.
    for mode in ("func", "shift"):
        medians = {}
        for corner in ("SS", "TT", "FF"):
            path = os.path.join(args.dir, f"anole_ren_{mode}_{corner}.lib")
            if not os.path.exists(path):
                continue
            delays = sorted(clock_to_output(path).values())
            if not delays:
                faults.append(f"{os.path.basename(path)} has no clock-to-output arc")
                continue
            medians[corner] = delays[len(delays) // 2]
            lines.append(f"{os.path.basename(path)}: {len(delays)} output pins with clock-to-output arcs, "
                         f"median of their largest delay {medians[corner]:.4g}")
        for slow, fast in (("SS", "TT"), ("TT", "FF")):
            if slow in medians and fast in medians and not medians[fast] <= (1 - CORNER_STEP) * medians[slow]:
                faults.append(f"{mode}: clock-to-output median at {fast} ({medians[fast]:.4g}) is not "
                              f"{CORNER_STEP:.0%} under {slow} ({medians[slow]:.4g})")

    # Other files
    for name in ("anole_ren.gds", "anole_ren.v", "anole_ren_pg.v", "anole_ren_func.sdc",
                 "anole_ren_shift.sdc", "anole_ren_SS.spef", "anole_ren_TT.spef", "anole_ren_FF.spef"):
        path = os.path.join(args.dir, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            faults.append(f"{name} missing or empty")
    for name in ("anole_ren.v", "anole_ren_pg.v"):
        path = os.path.join(args.dir, name)
        if os.path.exists(path) and not re.search(r"^module\s+anole_ren\b", open(path).read(), re.M):
            faults.append(f"{name} has no module anole_ren")

    lines.append("")
    if faults:
        lines.append(f"FAIL: {len(faults)} faults")
        lines.extend(f"  {fault}" for fault in faults[:60])
    else:
        lines.append("PASS: the LEF abstract and the timing models have the DEF's pins, the clock-to-output falls from SS to TT to FF in each mode, and every view is there")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as file:
            file.write(text + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
