#!/bin/bash
# ============================================================================
# run.sh
# Build and run the ren_back unit testbench
# ============================================================================
#
# Usage: run.sh [SEED]
# BUILD_DIR sets the build folder (a temporary one by default), THREADS the
# build threads. EXTRA_SOURCES may list further Verilog files.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:-1}
build=${BUILD_DIR:-$(mktemp -d)}
threads=${THREADS:-2}
mkdir -p "$build"

sources=(
  "$root/rtl/anole_ren_pkg.sv"
  "$root/sim/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/rtl/ren_clock_gate.sv"
  "$root/rtl/ren_replica.sv"
  "$root/rtl/ren_copy_sched.sv"
  "$root/rtl/ren_dispatch.sv"
  "$root/rtl/ren_disp_link.sv"
  "$root/rtl/ren_copy_link.sv"
  "$root/rtl/ren_back.sv"
)
read -r -a extra <<< "${EXTRA_SOURCES:-}"

verilator --binary --timing --assert -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build" -o tb \
  "${sources[@]}" "${extra[@]}" "$here/tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

"$build/tb" +verilator+seed+"$seed" +verilator+rand+reset+2 | tee "$build/run.log"
grep -q "^1 passed, 0 failed" "$build/run.log"
