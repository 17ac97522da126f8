#!/usr/bin/env python3
# ============================================================================
# route_overflow.py
# Last overflow figure of a global route log
# ============================================================================
"""Print the last overflow and tightest-area lines of a global route log.
A log without an overflow line has none left, unless the route never ran."""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_overflow.py LOG")
    text = open(sys.argv[1]).read()
    if "global_route" not in text:
        sys.exit(f"route_overflow: no global route in {sys.argv[1]}")
    overflow = re.findall(r"^\[INFO GRT-9010\].*$", text, re.M)
    tightest = re.findall(r"^\[INFO GRT-9011\].*$", text, re.M)
    print(overflow[-1] if overflow else "overflow: none reported, 0 tracks")
    if tightest:
        print(tightest[-1])


if __name__ == "__main__":
    main()
