#!/usr/bin/env python3
# ============================================================================
# check_link_cones.py
# Flip-flops reached by each link ready input
# ============================================================================
"""Follow each link ready input of the elaborated RTL to the registers that
it reaches. Exit 1 when one lies outside the ready's own link or a ready
reaches a clock gate, a macro or an output port, and 2 when the check cannot
run."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# ----------------------------------------------------------------------------
# Allowed registers
# ----------------------------------------------------------------------------

DISP_LINK = r"u_back\.g_link\[{c}\]\.u_disp_link\.(out_valid_q|out_uop_q|skid_valid_q|stall_q)"
COPY_LINK = (r"u_back\.g_link\[{c}\]\.u_copy_link\."
             r"(out_valid_q|out_op_q|out_prod_q|out_entry_q|skid_valid_q|sent_q)")
COPY_MARK = r"u_back\.g_link\[{c}\]\.u_copy_link\.(out_prod_q|skid_prod_q)"

ALLOWED = {
    "disp0_ready": [DISP_LINK.format(c=0), COPY_MARK.format(c=0)],
    "disp1_ready": [DISP_LINK.format(c=1), COPY_MARK.format(c=1)],
    "copy0_ready": [COPY_LINK.format(c=0)],
    "copy1_ready": [COPY_LINK.format(c=1)],
}

# Cells whose output bit i depends on input bit i of each data port alone
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$buf", "$pos", "$_BUF_", "$_NOT_"}
SELECTED = {"$mux", "$bwmux", "$pmux"}
REGISTERS = re.compile(r"^\$_?(a?l?dff|sdff|dffsr|dlatch|adlatch|sr|ff)", re.IGNORECASE)


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

def read_file_list(root, path):
    files = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#") or line.startswith("//"):
            continue
        files.append(os.path.join(root, line))
    return files


def module_names(path):
    return re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M)


def elaborate(root, file_list, top, work, yosys):
    """Flattened word-level netlist of the design, as Yosys JSON."""
    files = read_file_list(root, file_list)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing sources: " + ", ".join(missing))

    # Library cells and the SRAM model are kept as black boxes, so that a
    # path into a clock gate or a macro ends at its pin.
    boxes = []
    for path in files:
        relative = os.path.relpath(path, root)
        if relative.startswith("sim/") or relative.startswith("rtl/sim/"):
            boxes += module_names(path)

    netlist = os.path.join(work, "cones.json")
    script = os.path.join(work, "cones.ys")
    with open(script, "w") as handle:
        options = " ".join("--blackboxed-module %s" % name for name in boxes)
        handle.write("read_slang --ignore-assertions %s --top %s %s\n"
                     % (options, top, " ".join(files)))
        handle.write("memory_map\n")
        handle.write("opt_clean\n")
        handle.write("write_json %s\n" % netlist)
    log = os.path.join(work, "cones.log")
    result = subprocess.run([yosys, "-q", "-l", log, "-s", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise RuntimeError("Yosys failed, see %s\n%s" % (log, result.stdout[-2000:]))
    return json.load(open(netlist)), boxes


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, top):
        module = design["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        # A bit carries the name of its register and those of every port that
        # it passes on the way up, so the deepest public name is the register.
        self.names = {}
        for name, net in module["netnames"].items():
            if net.get("hide_name", 0):
                continue
            rank = (name.count("."), name.endswith("_q"))
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or rank > self.names[bit][1]):
                    self.names[bit] = (name, rank)
        self.fanout = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port, "input") != "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.fanout[bit].append((cell_name, port, index))
        self.outputs = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.outputs[bit] = name

    def register_name(self, cell):
        bits = cell["connections"].get("Q", [])
        for bit in bits:
            if isinstance(bit, int) and bit in self.names:
                return self.names[bit][0]
        return "?"

    def cone(self, port):
        """Sinks reached from an input port: registers, boxes and outputs."""
        start = [bit for bit in self.ports[port]["bits"] if isinstance(bit, int)]
        seen = set(start)
        queue = list(start)
        registers = set()
        boxes = set()
        outputs = set()
        while queue:
            bit = queue.pop()
            if bit in self.outputs:
                outputs.add(self.outputs[bit])
            for cell_name, pin, index in self.fanout[bit]:
                cell = self.cells[cell_name]
                kind = cell["type"]
                if not kind.startswith("$"):
                    boxes.add("%s (%s) pin %s" % (cell_name, kind, pin))
                    continue
                if REGISTERS.match(kind):
                    registers.add(self.register_name(cell))
                    continue
                reached = self.reached(cell, kind, pin, index)
                for next_bit in reached:
                    if isinstance(next_bit, int) and next_bit not in seen:
                        seen.add(next_bit)
                        queue.append(next_bit)
        return registers, boxes, outputs

    @staticmethod
    def reached(cell, kind, pin, index):
        outputs = cell["connections"].get("Y", [])
        if kind in BITWISE and pin in ("A", "B"):
            return outputs[index:index + 1]
        if kind in SELECTED and pin in ("A", "B"):
            return outputs[index % len(outputs):index % len(outputs) + 1]
        directions = cell.get("port_directions", {})
        every = []
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                every += bits
        return every


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.dirname(here))
    parser.add_argument("--files", default="rtl/anole_ren.f")
    parser.add_argument("--top", default="anole_ren")
    parser.add_argument("--work", help="folder for the netlist and log")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    work = args.work or tempfile.mkdtemp(prefix="link_cones.")
    os.makedirs(work, exist_ok=True)
    try:
        design, _ = elaborate(args.root, os.path.join(args.root, args.files),
                              args.top, work, args.yosys)
        netlist = Netlist(design, args.top)
    except (RuntimeError, OSError, KeyError, ValueError) as error:
        print("FAIL cannot run: %s" % error)
        return 2

    failures = 0
    for ready, patterns in ALLOWED.items():
        if ready not in netlist.ports:
            print("FAIL %s: no such input" % ready)
            failures += 1
            continue
        registers, boxes, outputs = netlist.cone(ready)
        allowed = [re.compile("^%s$" % pattern) for pattern in patterns]
        outside = sorted(name for name in registers
                         if not any(rule.match(name) for rule in allowed))
        print("%s reaches %d registers: %s" % (ready, len(registers), ", ".join(sorted(registers))))
        if not registers:
            print("FAIL %s reaches no register, so the check saw nothing" % ready)
            failures += 1
        for name in outside:
            print("FAIL %s reaches register %s outside its link" % (ready, name))
            failures += 1
        for name in sorted(boxes):
            print("FAIL %s reaches %s" % (ready, name))
            failures += 1
        for name in sorted(outputs):
            print("FAIL %s reaches output port %s without a register" % (ready, name))
            failures += 1

    if failures:
        print("FAIL %d violations" % failures)
        return 1
    print("PASS every ready input reaches only its own link's registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
