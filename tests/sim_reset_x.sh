#!/usr/bin/env bash
# ============================================================================
# sim_reset_x.sh
# Four-state check that control outputs are known after reset
# ============================================================================
set -uo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${BUILD_DIR:-$(mktemp -d)}"
mkdir -p "$build"
cd "$root"

# The simulator command lives with the tool settings. SIM_RUN is a make
# function of the top module and the file list.
command="$(make --no-print-directory -s -f tools/tools.mk -f - print-sim-run <<'MAKE'
print-sim-run:
	@echo '$(call SIM_RUN,reset_x_tb,tb/reset_x.f)'
MAKE
)"
if [ -z "${command// /}" ]; then
  echo "tools/tools.mk defines no SIM_RUN"
  exit 2
fi

# Both resets held together, then a short core reset at power-up
failed=0
for mode in long short_core_reset; do
  log="$build/reset_x_$mode.log"
  # shellcheck disable=SC2086
  $command +$mode > "$log" 2>&1
  status=$?
  echo "$mode:"
  grep -E 'RESET X|unknown|did not end' "$log"
  if [ "$status" -ne 0 ] || ! grep -q 'RESET X PASS' "$log" || grep -q 'unknown\|did not end' "$log"; then
    echo "FAIL, see $log"
    failed=1
  fi
done
if [ "$failed" -eq 0 ]; then
  echo "pass"
  exit 0
fi
exit 1
