#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Hold a placed DEF to the floorplan and scan targets
# ============================================================================
"""Check a placed DEF against the floorplan and scan settings of flow/config.mk."""

import argparse
import collections
import fnmatch
import glob
import os
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ALL_LAYERS = SIGNAL_LAYERS + ["M8", "M9"]
MACRO = "fakeram7_64x256"
REPEATERS = ("BUF", "INV", "CKINV", "HB")

# Starting utilization that the specification gives for the outline. The
# flow's setting must equal it, so that the check does not follow an eased
# setting.
SPECIFIED_UTILIZATION = 0.52


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_config(path):
    """Plain 'export NAME = value' settings of a make include."""
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(flow_home):
    """Cell sizes in microns, and the first signal pin of the macro."""
    sizes = {}
    first_pin_y = None
    for path in glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")):
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name == MACRO and words[0] == "RECT" and first_pin_y is None:
                    first_pin_y = (float(words[2]) + float(words[4])) / 2
    return sizes, first_pin_y


def statements(text, section):
    """Statements of a DEF section, split at ';'."""
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.split() for part in match.group(1).split(";") if part.strip()]


def points(words):
    """Coordinates of ( x y ) groups, '*' repeating the last value."""
    result = []
    last = [None, None]
    index = 0
    while index < len(words):
        if words[index] == "(":
            values = []
            for position, word in enumerate(words[index + 1:index + 3]):
                values.append(last[position] if word == "*" else int(word))
            last = values
            result.append(tuple(values))
            index += 3
        index += 1
    return result


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = points(re.search(r"DIEAREA([^;]*);", text).group(1).split())
        self.die = (die[0][0], die[0][1], die[1][0], die[1][1])
        self.tracks = collections.defaultdict(dict)
        for match in re.finditer(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text):
            for layer in match.group(5).split():
                self.tracks[layer].setdefault(match.group(1), (int(match.group(2)), int(match.group(4))))
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            site = match.group(1)
            x, y, count, step_x = (int(group) for group in match.groups()[1:])
            self.rows.append((site, x, y, x + count * step_x))
        self.components = {}
        for words in statements(text, "COMPONENTS"):
            name, master = words[1], words[2]
            place = None
            orient = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]), int(words[at + 3]))
                    orient = words[at + 5]
            self.components[name] = (master, place, orient)
        self.pins = {}
        for words in statements(text, "PINS"):
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            box = points(words[words.index("LAYER"):]) if layer else []
            place = None
            for key in ("PLACED", "FIXED", "FIRM", "COVER"):
                if key in words:
                    at = words.index(key)
                    place = (int(words[at + 2]), int(words[at + 3]))
            self.pins[words[1]] = (layer, box[:2], place)
        self.blockages = []
        for words in statements(text, "BLOCKAGES"):
            kind = words[2] if words[1] == "-" else words[1]
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            corners = points(words)
            if len(corners) >= 2:
                box = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
                self.blockages.append(("PLACEMENT" if kind == "PLACEMENT" else layer, box))
        self.special = []
        for words in statements(text, "SPECIALNETS"):
            self.special.extend(wire_boxes(words))
        self.nets = {}
        for words in statements(text, "NETS"):
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[words[1]] = connections
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net

    def um(self, value):
        return value / self.units


def wire_boxes(words):
    """Layer and bounding box of each straight special wire segment."""
    boxes = []
    starts = [index for index, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER", "NEW")]
    for number, index in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(words)
        if index + 2 >= end or not words[index + 2].isdigit():
            continue
        layer = words[index + 1]
        width = int(words[index + 2])
        corners = points(words[index + 3:end])
        if len(corners) >= 2:
            (x1, y1), (x2, y2) = corners[0], corners[1]
            half = width // 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            boxes.append((layer, box))
    return boxes


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def snap(value, grid):
    return round(value / grid) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--outline", help="outline derivation written by the floorplan")
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes, first_pin_y = read_lef_sizes(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    layout = Layout(args.def_file)
    layout.rows = [(x1, y, x2, y + round(sizes[site][1] * layout.units)) for site, x1, y, x2 in layout.rows]
    misses = []
    figures = []

    def miss(text):
        misses.append(text)

    um = layout.um
    units = layout.units
    die_lx, die_ly, die_ux, die_uy = layout.die
    width = die_ux - die_lx
    height = die_uy - die_ly
    margin = round(float(settings["CORE_MARGIN"]) * units)
    core = (die_lx + margin, die_ly + margin, die_ux - margin, die_uy - margin)

    # Outline
    aspect = width / height
    target_aspect = float(settings["OUTLINE_ASPECT_RATIO"])
    figures.append(f"die {um(width):.3f} x {um(height):.3f} um, aspect {aspect:.3f}")
    if abs(aspect - target_aspect) > 0.02 * target_aspect:
        miss(f"aspect ratio {aspect:.3f}, target {target_aspect}")

    # Notch, snapped as the flow snaps it
    west = die_ux - float(settings["NOTCH_WIDTH_FRACTION"]) * width
    north = die_ly + float(settings["NOTCH_HEIGHT_FRACTION"]) * height
    west = core[0] + snap(west - core[0], 0.432 * units)
    north = core[1] + snap(north - core[1], 2.16 * units)
    notch = (round(west), die_ly, die_ux, round(north))
    figures.append("notch x %.3f-%.3f, y %.3f-%.3f um" % tuple(um(v) for v in (notch[0], notch[2], notch[1], notch[3])))

    # Notch keep-out: cells, rows, blockages and grid
    for name, (master, place, orient) in layout.components.items():
        if place is None:
            miss(f"unplaced instance {name}")
            continue
        size = sizes.get(master)
        if size is None:
            miss(f"no LEF size for {master}")
            continue
        w, h = size
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (place[0], place[1], place[0] + round(w * units), place[1] + round(h * units))
        if overlaps(box, notch):
            miss(f"instance {name} in the notch")
    for row in layout.rows:
        if overlaps(row, notch):
            miss(f"row at y {um(row[1]):.3f} reaches into the notch")
            break
    kinds = {kind for kind, box in layout.blockages if covers(box, notch)}
    for kind in ["PLACEMENT"] + ALL_LAYERS:
        if kind not in kinds:
            miss(f"no {kind.lower() if kind == 'PLACEMENT' else kind} blockage over the notch")
    for layer, box in layout.special:
        if overlaps(box, notch):
            miss(f"grid wire on {layer} in the notch at {[um(v) for v in box]}")
            break

    # Utilization of the notched core
    notch_core = max(0, core[2] - notch[0]) * max(0, notch[3] - core[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - notch_core
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, place, orient) in layout.components.items():
        w, h = sizes.get(master, (0, 0))
        if master == MACRO:
            macro_area += w * h
        else:
            cell_area += w * h
    utilization = (cell_area + macro_area) / (core_area / units ** 2)
    target = float(settings["OUTLINE_UTILIZATION"])
    if abs(target - SPECIFIED_UTILIZATION) > 1e-6:
        miss(f"OUTLINE_UTILIZATION is {100 * target:.0f}%, "
             f"the specification gives {100 * SPECIFIED_UTILIZATION:.0f}%")
    target = SPECIFIED_UTILIZATION
    limit = float(settings["PLACE_UTILIZATION_LIMIT"])
    figures.append(f"utilization {100 * utilization:.1f}% of the notched core "
                   f"(cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")
    if utilization > limit:
        miss(f"placed utilization {100 * utilization:.1f}%, over the limit of {100 * limit:.0f}%")

    # The outline was sized from the synthesized netlist
    if args.outline:
        text = open(args.outline).read()
        match = re.search(r"utilization as synthesized\s+([\d.]+) %", text)
        if not match:
            miss(f"no synthesized utilization in {args.outline}")
        else:
            synthesized = float(match.group(1)) / 100
            figures.append(f"utilization as synthesized {100 * synthesized:.1f}%")
            if abs(synthesized - target) > 0.01:
                miss(f"outline sized to {100 * synthesized:.1f}%, target {100 * target:.0f}%")

    # Pin sides and layers
    def side_of(layer, box):
        """Edge that a pin shape stands on. At a corner the layer's direction
        decides: vertical layers leave north or south, horizontal ones west
        or east."""
        x1, y1 = min(box[0][0], box[1][0]), min(box[0][1], box[1][1])
        x2, y2 = max(box[0][0], box[1][0]), max(box[0][1], box[1][1])
        vertical = layer in ("M1", "M3", "M5", "M7")
        edges = []
        if y2 >= die_uy:
            edges.append("north")
        if y1 <= die_ly and x2 <= notch[0]:
            edges.append("south")
        if x1 <= die_lx:
            edges.append("west")
        if x2 >= die_ux and y1 >= notch[3]:
            edges.append("east")
        if x2 == notch[0] and y2 <= notch[3]:
            edges.append("notch west")
        if y1 == notch[3] and x1 >= notch[0]:
            edges.append("notch north")
        if len(edges) > 1:
            edges = [edge for edge in edges if (edge in ("north", "south", "notch north")) == vertical]
        return edges[0] if edges else "inside"

    rules = [("dec_*", "north"), ("disp0_*", "west"), ("copy0_*", "west"),
             ("disp1_*", "east"), ("copy1_*", "east"), ("cmt_*", "notch west"),
             ("sq_*", "notch north"), ("apb_*", "south"), ("scan_*", "south"),
             ("clk", "south"), ("pclk", "south"), ("rst_n", "south"), ("presetn", "south")]
    sides = collections.Counter()
    for name, (layer, box, place) in layout.pins.items():
        if layer is None or len(box) < 2:
            miss(f"pin {name} has no shape")
            continue
        if layer not in SIGNAL_LAYERS:
            miss(f"pin {name} on {layer}")
        base = name.split("[")[0]
        expected = next((side for pattern, side in rules if fnmatch.fnmatchcase(base, pattern)), None)
        if place is not None:
            box = [(place[0] + box[0][0], place[1] + box[0][1]), (place[0] + box[1][0], place[1] + box[1][1])]
        side = side_of(layer, box)
        sides[side] += 1
        if expected is None:
            miss(f"pin {name} matches no side rule")
        elif side != expected:
            miss(f"pin {name} on the {side} side, expected {expected}")
    figures.append("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    # Macros: orientation, band, channel and track
    macros = {name: (place, orient) for name, (master, place, orient) in layout.components.items()
              if master == MACRO and place is not None}
    mw, mh = (round(v * units) for v in sizes[MACRO])
    step_y = layout.tracks["M4"].get("Y")
    channel = round(float(settings["MACRO_CHANNEL"]) * units)
    boxes = {name: (p[0], p[1], p[0] + mw, p[1] + mh) for name, (p, o) in macros.items()}
    if len(macros) != 14:
        miss(f"{len(macros)} placed macros, 14 expected")
    for name, (place, orient) in sorted(macros.items()):
        box = boxes[name]
        index = int(re.search(r"\[(\d+)", name).group(1))
        group = next(g for g in ("count", "replica", "map") if g in name)
        south_band = group == "count" and index < 6
        if south_band and box[3] > notch[3]:
            miss(f"{name} is not in the count band")
        if not south_band and box[1] < notch[3]:
            miss(f"{name} is not in the north band")
        if orient not in ("N", "FN"):
            miss(f"{name} is rotated ({orient})")
        if south_band and orient != "FN":
            miss(f"count band macro {name} is not mirrored")
        front = (box[2], box[1], box[2] + channel, box[3]) if orient == "FN" else \
            (box[0] - channel, box[1], box[0], box[3])
        for other, other_box in boxes.items():
            if other != name and overlaps(front, (other_box[0] + 500, other_box[1], other_box[2] - 500, other_box[3])):
                miss(f"{other} stands in the pin channel of {name}")
        if not (core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3]):
            miss(f"{name} leaves the core")
        if step_y and first_pin_y is not None:
            offset, step = step_y
            if (box[1] + round(first_pin_y * units) - offset) % step:
                miss(f"{name} pins are off the M4 tracks")
    figures.append(f"{len(macros)} macros, {sum(1 for p, o in macros.values() if o == 'FN')} mirrored")

    # Cell density in front of each column's pins
    channel_limit = float(settings["CHANNEL_DENSITY_LIMIT"])
    columns = {}
    for name, (place, orient) in macros.items():
        box = boxes[name]
        key = (box[2], "east") if orient == "FN" else (box[0], "west")
        low, high = columns.get(key, (box[1], box[3]))
        columns[key] = (min(low, box[1]), max(high, box[3]))
    cell_boxes = []
    for name, (master, place, orient) in layout.components.items():
        if master == MACRO or place is None or master not in sizes:
            continue
        w, h = sizes[master]
        cell_boxes.append((place[0], place[1], place[0] + round(w * units), place[1] + round(h * units)))

    def area(a, b):
        return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))

    worst = 0.0
    for (edge, side), (low, high) in sorted(columns.items()):
        strip = (edge, low, edge + channel, high) if side == "east" else (edge - channel, low, edge, high)
        rows = sum(area(strip, row) for row in layout.rows)
        used = sum(area(strip, cell) for cell in cell_boxes)
        density = used / rows if rows else 0.0
        worst = max(worst, density)
        if density > channel_limit:
            miss(f"channel {side} of x {um(edge):.1f} at {100 * density:.1f}% cell density, "
                 f"over {100 * channel_limit:.0f}%")
    figures.append(f"{len(columns)} macro channels, worst cell density {100 * worst:.1f}%")

    # Routing layers of the flow
    for key in ("MAX_ROUTING_LAYER", "IO_PLACER_H", "IO_PLACER_V", "NOTCH_WEST_PIN_LAYER", "NOTCH_NORTH_PIN_LAYER"):
        for layer in settings.get(key, "").split():
            if layer not in SIGNAL_LAYERS:
                miss(f"{key} names {layer}, outside M1-M7")
    if "MAX_ROUTING_LAYER" not in settings:
        miss("MAX_ROUTING_LAYER is not set")
    grid_layers = sorted({layer for layer, box in layout.special})
    figures.append("grid layers " + " ".join(grid_layers))
    for layer in ("M8", "M9"):
        if layer not in grid_layers:
            miss(f"no grid on {layer}")

    # Scan chains
    exclude = settings.get("SCAN_EXCLUDE", "").split()
    chains = int(settings["SCAN_CHAINS"])
    masters = {name: master for name, (master, place, orient) in layout.components.items()}

    def clock_root(net):
        for _ in range(64):
            connections = layout.nets.get(net, [])
            ports = [pin for inst, pin in connections if inst == "PIN"]
            if ports:
                return ports[0]
            driver = None
            for inst, pin in connections:
                master = masters.get(inst, "")
                if (master.startswith("ICG") and pin == "GCLK") or \
                        (master.startswith(REPEATERS) and pin == "Y"):
                    driver = (inst, "CLK" if master.startswith("ICG") else "A")
            if driver is None:
                return None
            net = layout.pin_net.get(driver)
        return None

    def following_pins(net, wanted):
        """Pins named in wanted on a net or behind repeaters on it."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.nets.get(net, []):
                master = masters.get(inst, "")
                if inst == "PIN" or (pin in wanted and master.startswith("SDF")):
                    found.append((inst, pin))
                elif master.startswith(REPEATERS) and pin == "A":
                    pending.append(layout.pin_net.get((inst, "Y")))
        return found

    lengths = []
    domains_seen = collections.Counter()
    scanned = set()
    for chain in range(chains):
        net = layout.pin_net.get(("PIN", f"scan_in[{chain}]"))
        flops = []
        roots = set()
        while net is not None:
            pins = following_pins(net, ("SI",))
            if ("PIN", f"scan_out[{chain}]") in pins:
                break
            following = [inst for inst, pin in pins if pin == "SI"]
            if len(following) != 1:
                miss(f"chain {chain} breaks after {len(flops)} flops")
                break
            inst = following[0]
            if inst in scanned:
                miss(f"chain {chain} loops at {inst}")
                break
            scanned.add(inst)
            flops.append(inst)
            roots.add(clock_root(layout.pin_net.get((inst, "CLK"))))
            if any(fnmatch.fnmatchcase(inst, pattern) for pattern in exclude):
                miss(f"synchronizer {inst} is in chain {chain}")
            net = layout.pin_net.get((inst, "QN"))
        if not flops:
            miss(f"chain {chain} has no flops")
            continue
        if len(roots) != 1 or None in roots:
            miss(f"chain {chain} mixes clock domains {sorted(str(r) for r in roots)}")
        else:
            domains_seen[roots.pop()] += 1
        lengths.append(len(flops))
    scan_flops = [name for name, master in masters.items() if master.startswith("SDF")]
    unchained = [name for name in scan_flops if name not in scanned]
    if unchained:
        miss(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")
    if lengths:
        figures.append(f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, "
                       + ", ".join(f"{count} on {root}" for root, count in sorted(domains_seen.items())))
        if max(lengths) > 1.25 * (sum(lengths) / len(lengths)) + 1:
            miss(f"chain lengths {min(lengths)} to {max(lengths)} are unbalanced")

    # Scan enable tree
    enable_net = layout.pin_net.get(("PIN", "scan_en"))
    fanout = int(settings["SCAN_EN_FANOUT"])
    reached = 0
    depth = 0
    frontier = [enable_net] if enable_net else []
    while frontier:
        following = []
        for net in frontier:
            # The driving repeater's output is on the net too
            loads = [(inst, pin) for inst, pin in layout.nets.get(net, [])
                     if inst != "PIN" and pin not in ("Y", "QN", "GCLK")]
            if len(loads) > fanout:
                miss(f"scan enable net {net} drives {len(loads)} pins, over {fanout}")
            for inst, pin in loads:
                master = masters.get(inst, "")
                if master.startswith(REPEATERS) and pin == "A":
                    following.append(layout.pin_net.get((inst, "Y")))
                elif pin == "SE" and master.startswith("SDF"):
                    reached += 1
        frontier = [net for net in following if net]
        depth += 1
    figures.append(f"scan enable reaches {reached} scan flops through {max(0, depth - 1)} repeater levels")
    if reached != len(scan_flops):
        miss(f"scan enable reaches {reached} of {len(scan_flops)} scan flops")

    for text in figures:
        print(text)
    if misses:
        print(f"FAIL: {len(misses)} misses")
        for text in misses[:50]:
            print("  " + text)
        sys.exit(1)
    print("PASS: floorplan and scan targets met")


if __name__ == "__main__":
    main()
