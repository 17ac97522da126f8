#!/usr/bin/env python3
# ============================================================================
# clock_skew.py
# Clock insertion delay and skew over every sink
# ============================================================================
"""Insertion delay and skew of each clock at every flip-flop, clock gate and
SRAM clock pin of a layout, for each corner, by sink kind and in all."""

import argparse
import concurrent.futures
import pathlib
import re
import statistics
import subprocess
import sys
import tempfile

import clock_slew

ROOT = clock_slew.ROOT

# Every register clock pin (flip-flops and SRAMs) and every clock gate's
# clock input, with the late rising arrival of each clock that reaches it
TRACE = r"""
set pins [all_registers -clock_pins]
foreach inst [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  lappend pins [get_pins -of_objects $inst -filter "name == CLK"]
}
foreach pin $pins {
  set master [get_property [$pin instance] ref_name]
  if { [string match fakeram* $master] } {
    set kind sram
  } elseif { [string match ICG* $master] } {
    set kind gate
  } elseif { [regexp {^(DFFL|SDFL)} $master] } {
    set kind flop_fall
  } else {
    set kind flop
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF" } {
    puts "UNTIMED $kind [get_full_name $pin]"
    continue
  }
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  if { [llength $names] == 0 } {
    set names unclocked
  }
  puts "ARRIVAL [join $names +] $kind $arrival [get_full_name $pin]"
}
"""


def timer_script(corner, args):
    lines = [f"read_lef {path}" for path in clock_slew.lef_files()]
    lines += [f"read_liberty {path}" for path in clock_slew.liberty_files(corner)]
    lines.append(f"read_def {args.def_file}")
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {clock_slew.MODES['func']}")
    lines.append(f"read_spef {args.spef}")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append(TRACE)
    return "\n".join(lines) + "\n"


def run_one(corner, args, work):
    script = work / f"{corner}.tcl"
    log = work / f"{corner}.log"
    script.write_text(timer_script(corner, args))
    command = [args.openroad, "-exit", "-no_init", "-threads", "1", str(script)]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        raise SystemExit(f"clock_skew: the timer failed at {corner}, see {log}")
    arrivals, untimed = [], []
    for line in log.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["ARRIVAL"]:
            arrivals.append((fields[1], fields[2], float(fields[3]), fields[4]))
        elif fields[:1] == ["UNTIMED"]:
            untimed.append((fields[1], fields[2]))
    if not arrivals:
        raise SystemExit(f"clock_skew: no sink was timed at {corner}, see {log}")
    return arrivals, untimed


def summary(rows):
    values = [row[2] for row in rows]
    low = min(rows, key=lambda row: row[2])
    high = max(rows, key=lambda row: row[2])
    return len(values), low[2], statistics.mean(values), high[2], high[2] - low[2], low[3], high[3]


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--spef", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--corners", nargs="+", default=list(clock_slew.CORNERS))
    args = parser.parse_args()
    args.def_file = args.def_file.resolve()
    args.spef = args.spef.resolve()
    for path in (args.def_file, args.spef):
        if not path.exists():
            sys.exit(f"clock_skew: missing {path}")

    work = pathlib.Path(tempfile.mkdtemp(prefix="clock_skew_", dir=args.out.resolve().parent))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(args.corners)) as pool:
        futures = {corner: pool.submit(run_one, corner, args, work) for corner in args.corners}
        results = {corner: future.result() for corner, future in futures.items()}

    lines = [f"Clock insertion delay and skew (ps), late rising arrival, from {args.def_file}", ""]
    lines.append(f"{'Corner':7}{'Clock':10}{'Sinks':12}{'Count':>7}{'Min':>9}{'Mean':>9}"
                 f"{'Max':>9}{'Skew':>8}  Earliest, latest")
    for corner in args.corners:
        arrivals, untimed = results[corner]
        for clock in sorted({row[0] for row in arrivals}):
            rows = [row for row in arrivals if row[0] == clock]
            groups = [("all", rows)]
            groups += [(kind, [row for row in rows if row[1] == kind])
                       for kind in ("flop", "flop_fall", "gate", "sram")]
            for kind, group in groups:
                if not group:
                    continue
                count, low, mean, high, skew, early, late = summary(group)
                lines.append(f"{corner:7}{clock:10}{kind:12}{count:7d}{low:9.1f}{mean:9.1f}"
                             f"{high:9.1f}{skew:8.1f}  {early}, {late}")
        if untimed:
            lines.append(f"{corner:7}untimed sinks: {len(untimed)}, such as {untimed[0][1]}")
        lines.append("")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
