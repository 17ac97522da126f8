#!/usr/bin/env python3
# ============================================================================
# congestion.py
# Congestion map, unit picture and hot gcells of a layout
# ============================================================================
"""Draw the global route's congestion and the cells by unit, and list what
fills the hottest gcells, from the files that flow/congestion_dump.tcl writes."""

import argparse
import collections
import pathlib
import re
import struct
import sys
import zlib

# ============================================================================
# Units
# ============================================================================

# Registers and macros keep their hierarchical names. Every other cell takes
# the unit of the nearest named cell along the signal nets.
UNIT_COLOURS = [
    ("u_state.u_counts", (214, 39, 40)),
    ("u_state.u_free_queue0", (255, 152, 150)),
    ("u_state.u_free_queue1", (255, 187, 120)),
    ("u_state.u_checkpoint", (140, 86, 75)),
    ("u_rename.u_map", (255, 127, 14)),
    ("u_rename", (188, 189, 34)),
    ("u_decode_queue", (23, 190, 207)),
    ("u_idiom", (158, 218, 229)),
    ("u_back.u_replica", (31, 119, 180)),
    ("u_back.u_copy_sched", (148, 103, 189)),
    ("u_back.g_link[0]", (44, 160, 44)),
    ("u_back.g_link[1]", (152, 223, 138)),
    ("u_apb", (227, 119, 194)),
    ("other", (127, 127, 127)),
    ("clock tree", (20, 20, 20)),
]
COLOURS = dict(UNIT_COLOURS)
MACRO_FILL = (205, 205, 205)
MACRO_EDGE = (60, 60, 60)
NOTCH_FILL = (90, 30, 30)
# Rings that mark an ECO's touched instances, by kind of change
MARK_ORDER = ["added", "resized", "moved", "rewired"]
MARK_COLOURS = {"added": (0, 0, 0), "resized": (255, 255, 255), "moved": (255, 0, 255),
                "rewired": (255, 230, 0)}
BACKGROUND = (255, 255, 255)


def unit_of(name):
    """Unit of a hierarchical instance name, or None for a flat one."""
    parts = name.replace("\\", "").split(".")
    if len(parts) < 2:
        return None
    for length in (2, 1):
        key = ".".join(parts[:length])
        if key in COLOURS:
            return key
    return "other"


# ============================================================================
# Input
# ============================================================================


def read_gcells(path):
    xs, ys, cells, units = [], [], {}, 1000
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "units":
                units = int(fields[1])
            elif fields[0] == "x":
                xs = [int(value) for value in fields[1:]]
            elif fields[0] == "y":
                ys = [int(value) for value in fields[1:]]
            else:
                x, y, hcap, huse, vcap, vuse = (int(value) for value in fields)
                cells[(x, y)] = (hcap, huse, vcap, vuse)
    return units, xs, ys, cells


def read_cells(path):
    die, cells, macros = None, [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = tuple(int(value) for value in fields[1:5])
                continue
            kind, name, master = fields[:3]
            box = tuple(int(value) for value in fields[3:7])
            (macros if kind == "macro" else cells).append((name, master, box))
    if die is None:
        sys.exit("congestion: no die line in the cell list")
    return die, cells, macros


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            nets[fields[0]] = (fields[1], fields[2:])
    return nets


def read_guides(path, windows):
    """Names of the nets whose guides cross each window, as {window: set}."""
    crossing = collections.defaultdict(set)
    name = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0]
            elif len(fields) == 5:
                box = tuple(int(value) for value in fields[:4])
                for index, window in enumerate(windows):
                    if overlap(window, box):
                        crossing[index].add(name)
    return crossing


def read_overflow(path):
    """Overflowing gcells of the router's congestion report, with their nets."""
    entries = []
    nets, comment = [], ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("srcs:"):
                nets = [word[4:] for word in line.split()[1:] if word.startswith("net:")]
            elif line.startswith("comment:"):
                comment = line
            elif line.startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?[0-9]+\.?[0-9]*", line)]
                match = re.search(r"capacity:(\d+) usage:(\d+)", comment)
                capacity, usage = (int(match.group(1)), int(match.group(2))) if match else (0, 0)
                entries.append((tuple(numbers[:4]), capacity, usage, nets))
    return entries


# ============================================================================
# Unit labels
# ============================================================================


def label_cells(cells, nets):
    """Unit of every cell: named cells by name, the rest by a breadth-first
    walk over the signal nets from the named ones."""
    labels = {}
    for name, _master, _box in cells:
        unit = unit_of(name)
        if unit is not None:
            labels[name] = unit
    members = collections.defaultdict(list)
    for net, (driver, loads) in nets.items():
        for name in [driver] + loads:
            if not name.startswith("port:") and name != "-":
                members[name].append(net)
    queue = collections.deque(labels)
    while queue:
        name = queue.popleft()
        for net in members.get(name, ()):
            driver, loads = nets[net]
            for other in [driver] + loads:
                if other not in labels and other in members:
                    labels[other] = labels[name]
                    queue.append(other)
    for name, master, _box in cells:
        if name not in labels:
            tree = name.startswith(("clkbuf", "clkload", "sram_clock")) or master.startswith("ICG")
            labels[name] = "clock tree" if tree else "other"
    return labels


# ============================================================================
# PNG output
# ============================================================================


def write_png(path, width, height, rows):
    """Rows of (r, g, b) tuples to an 8-bit RGB PNG."""
    raw = bytearray()
    for row in rows:
        raw.append(0)
        for red, green, blue in row:
            raw += bytes((red, green, blue))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"tEXt", b"Comment\0Generated by scripts/congestion.py"))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


# A 5 by 7 font for the legends, each glyph as seven rows of five bits
FONT = {
    "a": "00000 00000 01110 00001 01111 10001 01111", "b": "10000 10000 11110 10001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110", "d": "00001 00001 01111 10001 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110", "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110", "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110", "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010", "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001", "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110", "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001", "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110", "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101", "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010", "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110", "z": "00000 00000 11111 00010 00100 01000 11111",
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "_": "00000 00000 00000 00000 00000 00000 11111", ".": "00000 00000 00000 00000 00000 01100 01100",
    "%": "11000 11001 00010 00100 01000 10011 00011", "-": "00000 00000 00000 11111 00000 00000 00000",
    ">": "01000 00100 00010 00001 00010 00100 01000", " ": "00000 00000 00000 00000 00000 00000 00000",
}


def draw_text(image, x, y, text, colour, scale=2):
    for char in text.lower():
        glyph = FONT.get(char, FONT[" "]).split()
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    fill(image, x + column * scale, y + row * scale,
                         x + (column + 1) * scale, y + (row + 1) * scale, colour)
        x += 6 * scale


def fill(image, x1, y1, x2, y2, colour):
    height, width = len(image), len(image[0])
    for row in range(max(0, y1), min(height, y2)):
        line = image[row]
        for column in range(max(0, x1), min(width, x2)):
            line[column] = colour


def outline(image, x1, y1, x2, y2, colour):
    fill(image, x1, y1, x2, y1 + 1, colour)
    fill(image, x1, y2 - 1, x2, y2, colour)
    fill(image, x1, y1, x1 + 1, y2, colour)
    fill(image, x2 - 1, y1, x2, y2, colour)


def legend(image, x, y, entries):
    for text, colour in entries:
        fill(image, x, y, x + 14, y + 14, colour)
        outline(image, x, y, x + 14, y + 14, MACRO_EDGE)
        draw_text(image, x + 20, y, text, (0, 0, 0))
        y += 20


# ============================================================================
# Pictures
# ============================================================================


class Canvas:
    """Die coordinates (database units) to pixels, north up, with a legend
    column on the right."""

    def __init__(self, die, width, legend_width):
        self.die = die
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.image = [[BACKGROUND] * (width + legend_width) for _ in range(max(self.height, 320))]

    def box(self, box):
        x1 = int((box[0] - self.die[0]) * self.scale)
        x2 = max(x1 + 1, int(round((box[2] - self.die[0]) * self.scale)))
        y1 = int((self.die[3] - box[3]) * self.scale)
        y2 = max(y1 + 1, int(round((self.die[3] - box[1]) * self.scale)))
        return x1, y1, x2, y2

    def save(self, path):
        write_png(path, len(self.image[0]), len(self.image), self.image)


def notch_box(die, args):
    west = die[2] - args.notch_width * (die[2] - die[0])
    north = die[1] + args.notch_height * (die[3] - die[1])
    return (int(west), die[1], die[2], int(north))


def draw_frame(canvas, macros, notch):
    x1, y1, x2, y2 = canvas.box(notch)
    fill(canvas.image, x1, y1, x2, y2, NOTCH_FILL)
    outline(canvas.image, 0, 0, canvas.width, canvas.height, MACRO_EDGE)


def unit_picture(path, die, cells, macros, labels, notch, width, marks=None):
    canvas = Canvas(die, width, 330)
    draw_frame(canvas, macros, notch)
    for name, _master, box in cells:
        x1, y1, x2, y2 = canvas.box(box)
        fill(canvas.image, x1, y1, x2, y2, COLOURS[labels[name]])
    for _name, _master, box in macros:
        x1, y1, x2, y2 = canvas.box(box)
        fill(canvas.image, x1, y1, x2, y2, MACRO_FILL)
        outline(canvas.image, x1, y1, x2, y2, MACRO_EDGE)
    entries = [(unit, colour) for unit, colour in UNIT_COLOURS]
    entries += [("macro", MACRO_FILL), ("notch", NOTCH_FILL)]
    if marks:
        # Each marked cell as a ring of 9 pixels around its centre, drawn
        # over the units, with the kind that comes first in MARK_COLOURS
        boxes = {name: box for name, _master, box in cells}
        for name, kind in sorted(marks.items(), key=lambda item: -MARK_ORDER.index(item[1])):
            if name not in boxes:
                continue
            x1, y1, x2, y2 = canvas.box(boxes[name])
            cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
            outline(canvas.image, max(cx - 4, 0), max(cy - 4, 0), min(cx + 5, canvas.width),
                    min(cy + 5, canvas.height), MARK_COLOURS[kind])
            outline(canvas.image, max(cx - 3, 0), max(cy - 3, 0), min(cx + 4, canvas.width),
                    min(cy + 4, canvas.height), MARK_COLOURS[kind])
        entries += [(f"ECO {kind}", MARK_COLOURS[kind]) for kind in MARK_ORDER]
    legend(canvas.image, canvas.width + 16, 10, entries)
    canvas.save(path)


def read_marks(path):
    """Touched instances of an ECO, 'KIND NAME' a line, first kind kept."""
    marks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in MARK_COLOURS:
                sys.exit(f"congestion: unreadable line in {path}: {line.rstrip()}")
            marks.setdefault(fields[1], fields[0])
    return marks


def heat(ratio):
    """Blue through green and yellow to red at full use, magenta over it."""
    if ratio is None:
        return (40, 40, 40)
    if ratio > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (10, 20, 90)), (0.5, (30, 150, 200)), (0.7, (60, 190, 60)),
             (0.85, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(first, second))
    return stops[-1][1]


def gcell_ratio(values):
    hcap, huse, vcap, vuse = values
    ratios = []
    for capacity, usage in ((hcap, huse), (vcap, vuse)):
        if capacity > 0:
            ratios.append(usage / capacity)
        elif usage > 0:
            ratios.append(2.0)
    return max(ratios) if ratios else None


def map_picture(path, die, xs, ys, gcells, macros, notch, width):
    canvas = Canvas(die, width, 200)
    for (x, y), values in gcells.items():
        if x + 1 >= len(xs) or y + 1 >= len(ys):
            continue
        x1, y1, x2, y2 = canvas.box((xs[x], ys[y], xs[x + 1], ys[y + 1]))
        fill(canvas.image, x1, y1, x2, y2, heat(gcell_ratio(values)))
    fill(canvas.image, *canvas.box(notch), NOTCH_FILL)
    for _name, _master, box in macros:
        outline(canvas.image, *canvas.box(box), (255, 255, 255))
    entries = [(f"{int(100 * ratio)}%", heat(ratio)) for ratio in (0.3, 0.5, 0.7, 0.85, 1.0)]
    entries.append(("over", heat(1.5)))
    legend(canvas.image, canvas.width + 16, 10, entries)
    canvas.save(path)


# ============================================================================
# Hot gcells
# ============================================================================


def hot_windows(units, xs, ys, gcells, overflow, window, count):
    """Windows of window x window gcells, ranked by overflow and then by the
    use of their fullest direction."""
    scores = collections.defaultdict(lambda: [0, 0.0, 0])
    for (x, y), values in gcells.items():
        key = (x // window, y // window)
        ratio = gcell_ratio(values) or 0.0
        score = scores[key]
        score[1] = max(score[1], ratio)
        score[2] += 1
    for box, capacity, usage, _nets in overflow:
        x = int(box[0] * units)
        y = int(box[1] * units)
        column = max(0, sum(1 for edge in xs if edge <= x) - 1)
        row = max(0, sum(1 for edge in ys if edge <= y) - 1)
        scores[(column // window, row // window)][0] += usage - capacity
    ranked = sorted(scores.items(), key=lambda item: (-item[1][0], -item[1][1]))
    result = []
    for (column, row), (over, ratio, _gcells) in ranked[:count]:
        x1 = xs[min(column * window, len(xs) - 1)]
        y1 = ys[min(row * window, len(ys) - 1)]
        x2 = xs[min((column + 1) * window, len(xs) - 1)]
        y2 = ys[min((row + 1) * window, len(ys) - 1)]
        result.append(((x1, y1, x2, y2), over, ratio))
    return result


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def hot_report(path, units, windows, cells, labels, nets, crossing_nets, overflow_total):
    lines = [f"Overflow over all gcells: {overflow_total} tracks", ""]
    lines.append("Hottest windows (um), overflow in tracks, fullest gcell use, cell area by unit")
    lines.append("and nets crossing by driver unit")
    for index, (box, over, ratio) in enumerate(windows):
        area = collections.Counter()
        for name, _master, cell in cells:
            shared = overlap(box, cell)
            if shared:
                area[labels[name]] += shared / units / units
        crossing = collections.Counter()
        for net in crossing_nets[index]:
            if net not in nets:
                continue
            driver = nets[net][0]
            if driver.startswith("port:"):
                crossing["port " + re.sub(r"\[.*", "", driver[5:])] += 1
            else:
                crossing[labels.get(driver, "other")] += 1
        window_area = (box[2] - box[0]) * (box[3] - box[1]) / units / units
        lines.append("")
        lines.append(f"  ({box[0] / units:.1f}, {box[1] / units:.1f}) - ({box[2] / units:.1f}, "
                     f"{box[3] / units:.1f}): overflow {over}, fullest {100 * ratio:.0f}%, "
                     f"cells {100 * sum(area.values()) / window_area:.0f}% of the window")
        for unit, value in area.most_common(5):
            lines.append(f"    cells  {unit:24} {value:8.1f} um2")
        for unit, value in crossing.most_common(6):
            lines.append(f"    nets   {unit:24} {value:8d}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--data", required=True, type=pathlib.Path, help="folder of the dump")
    parser.add_argument("--map", help="PNG of the global route's congestion")
    parser.add_argument("--units", help="PNG of the cells by unit")
    parser.add_argument("--report", help="text list of the hottest gcell windows")
    parser.add_argument("--width", type=int, default=900, help="pixels across the die")
    parser.add_argument("--window", type=int, default=8, help="gcells on a window's side")
    parser.add_argument("--hot", type=int, default=6, help="windows to list")
    parser.add_argument("--notch-width", type=float, default=0.35)
    parser.add_argument("--notch-height", type=float, default=0.45)
    parser.add_argument("--marks", help="touched instances of an ECO to mark on the units picture")
    args = parser.parse_args()

    die, cells, macros = read_cells(args.data / "cells.txt")
    notch = notch_box(die, args)
    if args.map or args.report:
        units, xs, ys, gcells = read_gcells(args.data / "gcells.txt")
        if not gcells:
            sys.exit("congestion: the dump holds no gcells")

    if args.map:
        map_picture(args.map, die, xs, ys, gcells, macros, notch, args.width)
        print(f"wrote {args.map}")

    labels = None
    nets = None
    if args.units or args.report:
        nets = read_nets(args.data / "nets.txt")
        labels = label_cells(cells, nets)
    if args.units:
        marks = read_marks(args.marks) if args.marks else None
        unit_picture(args.units, die, cells, macros, labels, notch, args.width, marks)
        print(f"wrote {args.units}")

    if args.report:
        overflow = read_overflow(args.data / "congestion.rpt")
        total = sum(usage - capacity for _box, capacity, usage, _nets in overflow)
        windows = hot_windows(units, xs, ys, gcells, overflow, args.window, args.hot)
        crossing = read_guides(args.data / "route.guide", [box for box, _over, _ratio in windows])
        hot_report(args.report, units, windows, cells, labels, nets, crossing, total)


if __name__ == "__main__":
    main()
