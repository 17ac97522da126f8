#!/bin/sh
# ============================================================================
# run.sh
# Build and run the state unit testbench
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$(mktemp -d)}
mkdir -p "$build"
seed=${SEED:-1}
cycles=${CYCLES:-20000}

verilator --binary --timing --assert -j 4 -Wno-fatal \
  --top-module tb_ren_state --Mdir "$build" -o tb_ren_state \
  "$root/rtl/anole_ren_pkg.sv" \
  "$root/sim/cells/ICGx1_ASAP7_75t_L.sv" \
  "$root/rtl/ren_clock_gate.sv" \
  "$root/rtl/sim/fakeram7_64x256.sv" \
  "$root/rtl/ren_sram_64x256.sv" \
  "$root/rtl/ren_count_slice.sv" \
  "$root/rtl/ren_count_array.sv" \
  "$root/rtl/ren_free_queue.sv" \
  "$root/rtl/ren_checkpoint.sv" \
  "$root/rtl/ren_state.sv" \
  "$root/tests/unit/state/tb_ren_state.sv" > "$build/build.log"

"$build/tb_ren_state" +seed="$seed" +cycles="$cycles" | tee "$build/run.log"
grep -q "^PASS tb_ren_state" "$build/run.log"
