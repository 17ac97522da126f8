#!/usr/bin/env python3
# ============================================================================
# unit_cells.py
# Cell count of each kept unit in a netlist
# ============================================================================

import re
import sys

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_\\][\w$\\]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w\[\]\.$]+)\s*\(", re.M | re.S)
MODULE = re.compile(r"\bmodule\s+(\S+?)\s*[\(#;](.*?)\bendmodule", re.S)


def read_modules(path):
    modules = {}
    with open(path) as handle:
        text = handle.read()
    for match in MODULE.finditer(text):
        modules[match.group(1)] = match.group(2)
    if not modules:
        sys.exit(f"{path}: no module found")
    return modules


def count(modules):
    own = {}
    children = {}
    for name, body in modules.items():
        leaves = 0
        subs = []
        for match in INSTANCE.finditer(body):
            cell = match.group(1)
            if cell in KEYWORDS:
                continue
            if cell in modules:
                subs.append(cell)
            else:
                leaves += 1
        own[name] = leaves
        children[name] = subs
    return own, children


def total(name, own, children):
    return own[name] + sum(total(child, own, children) for child in children[name])


# Units
if len(sys.argv) != 3:
    sys.exit("usage: unit_cells.py UNITS_NETLIST FLAT_NETLIST")

modules = read_modules(sys.argv[1])
own, children = count(modules)
if "anole_ren" not in modules:
    sys.exit(f"{sys.argv[1]}: no top module anole_ren")

units = {}
for name in modules:
    if name == "anole_ren":
        continue
    base = name.split("$")[0]
    units[base] = units.get(base, 0) + total(name, own, children)

# Flat netlist for comparison
flat_modules = read_modules(sys.argv[2])
flat_own, flat_children = count(flat_modules)
flat = total("anole_ren", flat_own, flat_children)

kept = total("anole_ren", own, children)
print(f"{'unit':24s} {'cells':>8s}")
for name, cells in sorted(units.items(), key=lambda item: -item[1]):
    print(f"{name:24s} {cells:8d}")
print(f"{'top level glue':24s} {own['anole_ren']:8d}")
print(f"{'kept units, total':24s} {kept:8d}")
print(f"{'flat netlist':24s} {flat:8d}")
