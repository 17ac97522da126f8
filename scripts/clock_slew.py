#!/usr/bin/env python3
# ============================================================================
# clock_slew.py
# Slew at every clock tree pin, each corner and mode
# ============================================================================
"""Hold the slew at every pin of the clock trees of a layout to a limit."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ============================================================================
# Corners and modes
# ============================================================================

CORNERS = {"SS": "SS", "TT": "TT", "FF": "FF"}
MODES = {
    "func": ROOT / "flow" / "anole_ren_func.sdc",
    "shift": ROOT / "flow" / "anole_ren_shift.sdc",
}
VTS = ("L", "R", "SL")
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACRO = "fakeram7_64x256"


def platform_dir():
    return pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


def lef_files():
    lef = platform_dir() / "lef"
    files = [lef / "asap7_tech_1x_201209.lef"]
    files += [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in VTS]
    files.append(lef / f"{MACRO}.lef")
    return files


def liberty_files(corner):
    lib = platform_dir() / "lib" / "NLDM"
    files = []
    for vt in VTS:
        for family in FAMILIES:
            found = sorted(lib.glob(f"asap7sc7p5t_{family}_{vt}VT_{corner}_nldm_*.lib*"))
            if not found:
                raise SystemExit(f"clock_slew: no {family} {vt}VT library at {corner} in {lib}")
            files.append(found[0])
    # The macro has a typical view only, and it comes last so that the
    # cells' library sets the units
    files.append(lib / f"{MACRO}.lib")
    return files


# ============================================================================
# Timer script
# ============================================================================

# The clock network is traced from each clock's source ports through
# buffers, inverters and clock gates, and every pin on it is listed with
# its worst slew. A pin that no edge reaches is listed as untimed.
TRACE = r"""
proc passes_clock { master } {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]
}

proc clock_output { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm GCLK]
  }
  return [$inst findITerm Y]
}

proc trace_net { net } {
  global seen
  if { $net eq "NULL" || [info exists seen([$net getName])] } {
    return
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [passes_clock $master] } {
      if { [string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK" } {
        continue
      }
      set output [clock_output $inst]
      lappend ::clock_pins [$output getName]
      trace_net [$output getNet]
    }
    lappend ::clock_pins [$iterm getName]
  }
}

set ::clock_pins {}
set block [ord::get_db_block]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if { $bterm ne "NULL" } {
      trace_net [$bterm getNet]
    }
  }
}

foreach name [lsort -unique $::clock_pins] {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew eq "" || $slew == 0 } {
    puts "SLEW untimed $name"
  } else {
    puts [format "SLEW %.3f %s" $slew $name]
  }
}
"""


def timer_script(corner, mode, args):
    lines = []
    for path in lef_files():
        lines.append(f"read_lef {path}")
    for path in liberty_files(corner):
        lines.append(f"read_liberty {path}")
    lines.append(f"read_def {args.def_file}")
    lines.append("set ::clock_tree_built 1")
    lines.append(f"read_sdc {MODES[mode]}")
    if args.spef:
        lines.append(f"read_spef {args.spef}")
    else:
        lines.append("estimate_parasitics -placement")
    lines.append("set_propagated_clock [all_clocks]")
    lines.append(TRACE)
    return "\n".join(lines) + "\n"


def run_one(corner, mode, args, work):
    script = work / f"{corner}_{mode}.tcl"
    log = work / f"{corner}_{mode}.log"
    script.write_text(timer_script(corner, mode, args))
    command = [args.openroad, "-exit", "-no_init", "-threads", "1", str(script)]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = log.read_text()
    if status != 0:
        raise SystemExit(f"clock_slew: the timer failed at {corner} {mode}, see {log}")
    slews, untimed = [], []
    for line in text.splitlines():
        match = re.match(r"SLEW (\S+) (\S+)$", line)
        if not match:
            continue
        if match.group(1) == "untimed":
            untimed.append(match.group(2))
        else:
            slews.append((float(match.group(1)), match.group(2)))
    if not slews:
        raise SystemExit(f"clock_slew: no clock pin was timed at {corner} {mode}, see {log}")
    return slews, untimed


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--spef", type=pathlib.Path, help="parasitics; placement estimates without it")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--limit", type=float, default=75.0, help="ps")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    args = parser.parse_args()
    args.def_file = args.def_file.resolve()
    args.spef = args.spef.resolve() if args.spef else None

    work = pathlib.Path(tempfile.mkdtemp(prefix="clock_slew_", dir=args.out.resolve().parent))
    runs = [(corner, mode) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(run_one, run[0], run[1], args, work) for run in runs}
        results = {run: future.result() for run, future in futures.items()}

    lines = [f"Clock tree pin slew against {args.limit:.0f} ps, from {args.def_file}", ""]
    lines.append(f"{'Corner':8}{'Mode':8}{'Pins':>8}{'Untimed':>9}{'Worst ps':>10}{'Over':>6}  Worst pin")
    failed = []
    for corner, mode in runs:
        slews, untimed = results[(corner, mode)]
        worst, pin = max(slews)
        over = [(slew, name) for slew, name in slews if slew > args.limit]
        lines.append(f"{corner:8}{mode:8}{len(slews):8d}{len(untimed):9d}{worst:10.1f}{len(over):6d}  {pin}")
        for slew, name in sorted(over, reverse=True)[:20]:
            failed.append(f"{corner} {mode} {slew:.1f} ps {name}")
    lines.append("")
    if failed:
        lines.append("Pins over the limit (worst 20 of each run):")
        lines += [f"  {line}" for line in failed]
        lines.append("")
    lines.append("FAIL" if failed else "PASS")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
