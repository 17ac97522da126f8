#!/bin/sh
# ============================================================================
# run.sh
# Build and run the state and replica unit testbenches
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$(mktemp -d)}
mkdir -p "$build/state" "$build/replica"
seed=${SEED:-1}
cycles=${CYCLES:-20000}
threads=${THREADS:-2}

# state unit
verilator --binary --timing --assert -j "$threads" -Wno-fatal \
  --top-module tb_ren_state --Mdir "$build/state" -o tb_ren_state \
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
  "$root/tests/unit/state/tb_ren_state.sv" > "$build/state/build.log"

"$build/state/tb_ren_state" +seed="$seed" +cycles="$cycles" | tee "$build/state/run.log"

# replica masks
verilator --binary --timing --assert -j "$threads" -Wno-fatal \
  --top-module tb_ren_replica --Mdir "$build/replica" -o tb_ren_replica \
  "$root/rtl/anole_ren_pkg.sv" \
  "$root/rtl/ren_replica.sv" \
  "$root/tests/unit/state/tb_ren_replica.sv" > "$build/replica/build.log"

"$build/replica/tb_ren_replica" +seed="$seed" +cycles="$cycles" | tee "$build/replica/run.log"

grep -q "^PASS tb_ren_state" "$build/state/run.log"
grep -q "^PASS tb_ren_replica" "$build/replica/run.log"
