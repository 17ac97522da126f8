#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the APB unit testbench
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d)}"
seed="${SEED:-1}"
mkdir -p "$build"

verilator --binary --timing --sched-zero-delay --assert -j 4 \
  --timescale 1ns/100fs \
  --top-module tb_ren_apb \
  -Mdir "$build" \
  "$root/rtl/anole_ren_pkg.sv" \
  "$root/rtl/ren_sync.sv" \
  "$root/rtl/ren_reset_sync.sv" \
  "$root/rtl/ren_clock_gate.sv" \
  "$root/sim/cells/ICGx1_ASAP7_75t_L.sv" \
  "$root/sim/cells/AO22x1_ASAP7_75t_R.sv" \
  "$root/rtl/ren_apb_counters.sv" \
  "$root/rtl/ren_apb.sv" \
  "$root/tests/unit/apb/tb_ren_apb.sv" > "$build/build.log"

"$build/Vtb_ren_apb" +verilator+seed+"$seed"
