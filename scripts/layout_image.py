#!/usr/bin/env python3
# ============================================================================
# layout_image.py
# PNG pictures of a layout from its DEF
# ============================================================================
"""Draw a DEF with openroad's save_image, and optionally its RUDY congestion map."""

import argparse
import glob
import os
import subprocess
import sys
import tempfile


def lef_files(flow_home):
    """Technology first, then every cell library and the macro."""
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for flavour in ("L", "R", "SL"):
        files.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
    files.append(os.path.join(lef_dir, "fakeram7_64x256.lef"))
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="PNG of the layout")
    parser.add_argument("--congestion", help="PNG of the RUDY congestion map")
    parser.add_argument("--width", type=int, default=2000, help="pixels")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lines = []
    for lef in lef_files(flow_home):
        if not glob.glob(lef):
            sys.exit(f"missing LEF {lef}")
        lines.append(f"read_lef {lef}")
    lines.append(f"read_def {os.path.abspath(args.def_file)}")

    # Cells, macros and pins without the supply grid. Display options go
    # with each picture, as the display controls need a window.
    hidden = ["Nets/Power", "Nets/Ground"]
    options = " ".join(f"-display_option {{{{{name}}} false}}" for name in hidden)
    lines.append(f"save_image -width {args.width} {options} {os.path.abspath(args.out)}")

    # Congestion estimate over the placed cells
    if args.congestion:
        heat = "-display_option {{Heat Maps/Estimated Congestion (RUDY)} true}"
        lines.append(f"save_image -width {args.width} {options} {heat} {os.path.abspath(args.congestion)}")

    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
        path = script.name
    try:
        result = subprocess.run([args.openroad, "-no_init", "-exit", path],
                                env=env, capture_output=True, text=True, timeout=1800)
    finally:
        os.unlink(path)
    if result.returncode != 0 or not os.path.exists(args.out):
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit("save_image failed")
    print(f"wrote {args.out}")
    if args.congestion:
        print(f"wrote {args.congestion}")


if __name__ == "__main__":
    main()
