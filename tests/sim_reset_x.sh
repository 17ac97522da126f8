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

log="$build/reset_x.log"
# shellcheck disable=SC2086
$command > "$log" 2>&1
status=$?
grep -E 'RESET X|unknown' "$log"
if [ "$status" -eq 0 ] && grep -q 'RESET X PASS' "$log" && ! grep -q 'unknown' "$log"; then
  echo "pass"
  exit 0
fi
echo "FAIL, see $log"
exit 1
