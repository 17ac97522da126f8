#!/bin/bash
# ============================================================================
# run.sh
# Build and run the ren_back unit testbench
# ============================================================================
#
# Usage: run.sh [SEED]
# BUILD_DIR sets the build folder (a temporary one by default). EXTRA_SOURCES
# may list further Verilog files, such as models of the library cells that
# ren_clock_gate instantiates.

set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
seed=${1:-1}
build=${BUILD_DIR:-$(mktemp -d)}

sources=(
  "$root/rtl/anole_ren_pkg.sv"
  "$root/rtl/ren_late_or.sv"
  "$root/rtl/ren_ready_select.sv"
  "$root/rtl/ren_replica.sv"
  "$root/rtl/ren_copy_sched.sv"
  "$root/rtl/ren_dispatch.sv"
  "$root/rtl/ren_back.sv"
)
if [ -f "$root/rtl/ren_clock_gate.sv" ]; then
  sources+=("$root/rtl/ren_clock_gate.sv")
fi
read -r -a extra <<< "${EXTRA_SOURCES:-}"

verilator --binary --timing --assert -j 4 \
  -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$build" -o tb \
  "${sources[@]}" "${extra[@]}" "$here/tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

"$build/tb" +verilator+seed+"$seed" +verilator+rand+reset+2
