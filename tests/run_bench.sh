#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Build the top-level testbench once and run every run
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d)}"
period_ns="${PERIOD_NS:-1.0714}"
mkdir -p "$build"
cd "$root"

# Build
if ! verilator --binary --timing -j 4 -Wno-fatal \
       --top-module anole_ren_tb -Mdir "$build" -o Vanole_ren_tb \
       -f tb/bench.f > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# Runs, as listed in design.json
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

passed=0
failed=0
printf "%-22s %-6s %8s  %s\n" "run" "result" "ms" "figures"
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed 's/^+//; s/ +/,/g')"
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/Vanole_ren_tb" $run +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  verdict="$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)"
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
     && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=pass
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures="$(grep -E '^FIGURE ' "$log" | cut -d' ' -f2- | tr '\n' ' ')"
  printf "%-22s %-6s %8d  %s\n" "$name" "$result" "$milliseconds" "$figures"
  if [ "$result" = FAIL ]; then
    grep -m 3 -E 'BENCH ERROR|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed; logs in $build"
[ "$failed" -eq 0 ]
