#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Build the top-level testbench once and run every run
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d)}"
period_ns="${PERIOD_NS:-1.0714}"
simulator="${1:-verilator}"
mkdir -p "$build"
cd "$root"

# Build, or take the four-state simulator's command from the tool settings
case "$simulator" in
  verilator)
    if ! verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal \
           --top-module anole_ren_tb -Mdir "$build" -o Vanole_ren_tb \
           -f tb/bench.f > "$build/build.log" 2>&1; then
      tail -n 20 "$build/build.log"
      echo "build failed, see $build/build.log"
      exit 1
    fi
    command="$build/Vanole_ren_tb"
    ;;
  four-state)
    command="$(make --no-print-directory -s -f tools/tools.mk -f - print-sim-run <<'MAKE'
print-sim-run:
	@echo '$(call SIM_RUN,anole_ren_tb,tb/bench.f)'
MAKE
)"
    if [ -z "${command// /}" ]; then
      echo "tools/tools.mk defines no SIM_RUN"
      exit 2
    fi
    ;;
  *)
    echo "usage: $0 [verilator|four-state]"
    exit 2
    ;;
esac

# Runs, as listed in design.json
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "design.json lists no bench runs"
  exit 1
fi

passed=0
failed=0
printf "%-22s %-6s %8s  %s\n" "run" "result" "ms" "figures"
for run in "${runs[@]}"; do
  name="$(echo "$run" | sed 's/^+//; s/ +/,/g')"
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  $command $run +period_ns="$period_ns" > "$log" 2>&1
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
