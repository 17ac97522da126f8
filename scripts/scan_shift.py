#!/usr/bin/env python3
# ============================================================================
# scan_shift.py
# Scan shift simulation through every chain of a netlist
# ============================================================================
"""Trace the scan chains of a stitched netlist, shift patterns through all of
them in Verilator and compare every scan output with the traced chain."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPEATERS = ("BUF", "HB", "INV", "CKINV")
INVERTERS = ("INV", "CKINV")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
FAMILY_MODELS = {"SDFH": "SDFHx1_ASAP7_75t_R", "ICG": "ICGx1_ASAP7_75t_L"}

# Alternating bits, a walking one and a walking zero lead every chain's
# pattern. Pseudo-random bits seeded by the chain number follow, so that two
# chains swapped or joined give different words.
PREAMBLE = "01" * 8 + "1" + "0" * 31 + "0" + "1" * 31


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def net_name(text):
    """One net as written in a port connection, or None for a constant or an
    open pin. An escaped name equals the plain one when it needs no escape."""
    text = text.strip()
    if not text or "'" in text:
        return None
    if text.startswith("\\"):
        body = text[1:]
        return body if SIMPLE_NAME.match(body) else text
    return re.sub(r"\s+", "", text)


class Netlist:
    def __init__(self, path, top):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
        if not body:
            sys.exit(f"no module {top} in {path}")
        self.masters = {}
        self.pins = {}
        self.loads = {}
        alias = {}
        instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                left, _, right = statement[len("assign"):].partition("=")
                left, right = net_name(left), net_name(right)
                if left and right:
                    alias[left] = right
                continue
            match = instance.match(statement)
            if not match or match.group(1) in ("input", "output", "inout", "wire"):
                continue
            name = net_name(match.group(2) + " ")
            pins = {pin: net_name(net) for pin, net in connection.findall(match.group(3))}
            self.masters[name] = match.group(1)
            self.pins[name] = pins
        self.alias = alias
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if net is not None:
                    self.loads.setdefault(self.resolve(net), []).append((name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def scan_flops(self):
        return [name for name, master in self.masters.items() if master.startswith("SDF")]


def follow(netlist, net, outputs):
    """Scan inputs and scan output ports reached from a net through
    repeaters, each with the number of inverters on the way."""
    found = []
    pending = [(netlist.resolve(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inversions))
        for inst, pin in netlist.loads.get(net, []):
            master = netlist.masters[inst]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", inst, inversions))
            elif pin == "A" and master.startswith(REPEATERS):
                step = 1 if master.startswith(INVERTERS) else 0
                output = netlist.pins[inst].get("Y")
                if output:
                    pending.append((netlist.resolve(output), inversions + step))
    return found


def trace(netlist, chains):
    """Flops and inverters of each chain, or the reason it could not be
    followed."""
    outputs = {netlist.resolve(f"scan_out[{chain}]"): chain for chain in range(chains)}
    result = {}
    member_of = {}
    for chain in range(chains):
        flops = []
        inverters = 0
        problem = None
        net = f"scan_in[{chain}]"
        while True:
            found = follow(netlist, net, outputs)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                if not found:
                    problem = f"ends after {len(flops)} flops at {where}"
                else:
                    targets = ", ".join(str(item) for kind, item, inversions in found[:3])
                    problem = f"branches after {len(flops)} flops at {where} to {targets}"
                break
            kind, item, inversions = found[0]
            inverters += inversions
            if kind == "port":
                if item != chain:
                    problem = f"reaches scan_out[{item}] after {len(flops)} flops"
                break
            if item in member_of:
                problem = f"reaches {item} of chain {member_of[item]} again"
                break
            member_of[item] = chain
            flops.append(item)
            net = netlist.pins[item].get("QN")
            if net is None:
                problem = f"{item} has no QN net"
                break
        result[chain] = (flops, inverters, problem)
    return result, member_of


def read_report(path):
    """Chain lengths from the layout's scan chain report."""
    lengths = {}
    if path and os.path.exists(path):
        for line in open(path):
            words = line.split()
            if len(words) >= 3 and words[0].isdigit() and words[2].isdigit():
                lengths[int(words[0])] = int(words[2])
    return lengths


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def model_files(flow_home):
    """Kit models for logic, which are RVT only, and the project's own for
    the flops, clock gate and macro, which the kit gives as UDPs or not at
    all."""
    kit = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = [os.path.join(kit, name) for name in (
        "asap7sc7p5t_AO_RVT_TT_201020.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v",
        "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
        "dff.v")]
    files += [
        os.path.join(ROOT, "tests", "scan", "cells", "SDFHx1_ASAP7_75t_R.sv"),
        os.path.join(ROOT, "tests", "scan", "cells", "DFFASRHQNx1_ASAP7_75t_R.sv"),
        os.path.join(ROOT, "sim", "cells", "ICGx1_ASAP7_75t_L.sv"),
        os.path.join(ROOT, "rtl", "sim", "fakeram7_64x256.sv")]
    return files


def defined_modules(files):
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    return names


def model_of(master, modules):
    """Module that simulates a cell. Every Vt maps to the RVT model, and every
    drive of the scan flop and clock gate to the one model of each."""
    if master in modules:
        return master
    for family, model in FAMILY_MODELS.items():
        if re.match(r"^%sx\w+_ASAP7_75t_(L|R|SL)$" % family, master) and model in modules:
            return model
    match = re.match(r"^(\w+?)_ASAP7_75t_(L|R|SL)$", master)
    candidate = f"{match.group(1)}_ASAP7_75t_R" if match else None
    return candidate if candidate in modules else None


def write_netlist(source, target, modules):
    """Copy of the netlist with each cell on its model. An instance that
    shares its name with a net is renamed, because Verilator refuses that
    (instances and nets share one name space). Cells without pins (taps,
    fill) are left out."""
    text = open(source).read()
    text = re.sub(r"^\s*[A-Za-z]\w*\s+(\\\S+|[\w$]+)\s*\(\s*\)\s*;[ \t]*\n", "", text, flags=re.M)
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$]+)", text, re.M))
    missing = set()
    renamed = 0

    def replace(match):
        nonlocal renamed
        indent, master, space, name = match.groups()
        model = model_of(master, modules)
        if model is None:
            missing.add(master)
            model = master
        if name in nets:
            renamed += 1
            name += "_cell"
        return f"{indent}{model}{space}{name}"

    text = re.sub(r"^(\s*)([A-Za-z]\w*_ASAP7_75t_\w+|fakeram\w+)(\s+)(\\\S+|[\w$]+)", replace, text, flags=re.M)
    if missing:
        sys.exit("no simulation model for " + ", ".join(sorted(missing)))
    open(target, "w").write(text)
    return renamed


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def pattern(chain, steps):
    """Bits of one chain's input, first bit first."""
    bits = list(PREAMBLE)

    # 16-bit LFSR, x^16 + x^14 + x^13 + x^11 + 1
    state = ((0xACE1 ^ (chain * 0x9E37)) & 0xFFFF) or 1
    while len(bits) < steps:
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
        bits.append(str(state & 1))
    return "".join(bits[:steps])


def write_patterns(path, streams, chains, steps):
    with open(path, "w") as handle:
        for step in range(steps):
            word = 0
            for chain in range(chains):
                if streams[chain][step] == "1":
                    word |= 1 << chain
            handle.write(f"{word:0{(chains + 3) // 4}x}\n")


def read_responses(path, chains):
    streams = ["" for _ in range(chains)]
    for line in open(path):
        line = line.strip()
        if not line:
            continue
        word = int(line, 16)
        for chain in range(chains):
            streams[chain] += "1" if word >> chain & 1 else "0"
    return streams


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def shift_of(sent, seen, shortest):
    """Delay and inversion under which the output repeats the input, over at
    least the shortest window, or None."""
    for delay in range(len(seen) - shortest + 1):
        window = seen[delay:]
        expected = sent[:len(window)]
        if window == expected:
            return delay, 0
        if window == invert(expected):
            return delay, 1
    return None


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(netlist_path, work, streams, chains, steps, threads):
    """Shift the streams in and return what each scan output gave, with the
    compile and run times."""
    write_patterns(os.path.join(work, "patterns.hex"), streams, chains, steps)
    files = model_files(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    renamed = write_netlist(netlist_path, os.path.join(work, "netlist.v"), defined_modules(files))
    if renamed:
        print(f"{renamed} instances renamed in the simulation copy, as they share a net's name")

    build = os.path.join(work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads),
               "--top-module", "scan_shift_tb", "--Mdir", build, "-o", "scan_shift",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "-Wno-MODDUP", "-Wno-TIMESCALEMOD"]
    command += files + [os.path.join(work, "netlist.v"),
                        os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]
    started = time.time()
    log_path = os.path.join(work, "verilate.log")
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status:
        print(open(log_path).read()[-3000:])
        sys.exit(f"Verilator failed, see {log_path}")
    compile_time = time.time() - started

    # Flops start from random values, the same for every run
    started = time.time()
    responses = os.path.join(work, "responses.hex")
    log_path = os.path.join(work, "run.log")
    with open(log_path, "w") as log:
        status = subprocess.call(
            [os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+1",
             f"+patterns={work}/patterns.hex", f"+responses={responses}", f"+steps={steps}"],
            stdout=log, stderr=subprocess.STDOUT, cwd=work)
    if status:
        sys.exit(f"simulation failed, see {log_path}")
    return read_responses(responses, chains), compile_time, time.time() - started


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", help="scan chain report of the layout, compared when given")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--top", default="anole_ren")
    parser.add_argument("--chains", type=int, default=40)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    failures = []
    started = time.time()

    # Chains from the netlist itself
    netlist = Netlist(args.netlist, args.top)
    chains, member_of = trace(netlist, args.chains)
    scan_flops = netlist.scan_flops()
    reported = read_report(args.report)
    print(f"{args.netlist}: {len(netlist.masters)} instances, {len(scan_flops)} scan flops")
    unchained = [name for name in scan_flops if name not in member_of]
    if unchained:
        failures.append(f"{len(unchained)} scan flops are in no chain, such as {unchained[0]}")

    # Length and inversion that each output must show. A chain that cannot
    # be traced is still simulated, against the report's length.
    expected = {}
    for chain, (flops, inverters, problem) in chains.items():
        if problem:
            failures.append(f"chain {chain} {problem}")
            if chain in reported:
                expected[chain] = (reported[chain], reported[chain] % 2)
            continue
        expected[chain] = (len(flops), (len(flops) + inverters) % 2)
        if chain in reported and reported[chain] != len(flops):
            failures.append(f"chain {chain} holds {len(flops)} flops, the report gives {reported[chain]}")
    longest = max([length for length, parity in expected.values()] + [1])
    steps = 2 * longest + 64

    streams = [pattern(chain, steps) for chain in range(args.chains)]
    seen, compile_time, run_time = simulate(args.netlist, work, streams, args.chains, steps, args.threads)

    # Compare. Seen is the delay, and ~ the inversion, under which the
    # output repeats its input.
    lines = [f"Scan shift of {args.netlist}", ""]
    lines.append(f"{'Chain':>5} {'Traced':>6} {'Report':>6} {'Inverts':>7} {'Seen':>6}  Result")
    for chain in range(args.chains):
        flops, inverters, problem = chains[chain]
        match = shift_of(streams[chain], seen[chain], 64)
        shown = f"{match[0]}{'~' if match[1] else ''}" if match else "none"
        if chain not in expected:
            result = "FAIL, no length to compare"
            failures.append(f"chain {chain} has no length to compare")
        else:
            length, parity = expected[chain]
            window = seen[chain][length:]
            want = streams[chain][:len(window)]
            if parity:
                want = invert(want)
            wrong = sum(1 for got, bit in zip(window, want) if got != bit)
            result = "pass" if wrong == 0 else f"FAIL, {wrong} of {len(window)} bits wrong"
            if wrong:
                failures.append(f"chain {chain} shifts wrongly ({wrong} of {len(window)} bits)")
        traced = "-" if problem else len(flops)
        inverts = "yes" if chain in expected and expected[chain][1] else "no"
        lines.append(f"{chain:>5} {traced:>6} {reported.get(chain, '-'):>6} {inverts:>7} {shown:>6}  {result}")
    lines.append("")
    lines.append(f"{steps} shift cycles of each clock; compile {compile_time:.0f} s, "
                 f"simulation {run_time:.0f} s, total {time.time() - started:.0f} s")
    if failures:
        lines.append(f"FAIL: {len(failures)} problems")
        lines.extend("  " + text for text in failures[:40])
    else:
        lines.append(f"PASS: {args.chains} chains, {len(scan_flops)} scan flops shift as traced")
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(work, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
