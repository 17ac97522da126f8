# ============================================================================
# checks.mk
# Layout checks that the sign-off command does not make
# ============================================================================

# Included after the layout make include, whose paths it takes. The inputs
# are the placed layout until the routed one exists.

CHECKS_DIR ?= build/checks

.PHONY: scan-shift targets power-sources

# ============================================================================
# Scan shift
# ============================================================================

SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT  ?= $(LAYOUT_REPORTS)/scan_chains.rpt

scan-shift: $(SCAN_NETLIST)
	$(PYTHON) scripts/scan_shift.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) \
	    --work $(CHECKS_DIR)/scan_shift --threads $(LAYOUT_THREADS)

# ============================================================================
# Targets
# ============================================================================

# The utilization limit is the placement's own
TARGETS_DEF               ?= $(PLACED_DEF)
TARGETS_UTILIZATION_LIMIT ?= 70

targets: $(TARGETS_DEF)
	mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/targets.py --def $(TARGETS_DEF) \
	    --max-utilization $(TARGETS_UTILIZATION_LIMIT) --out $(CHECKS_DIR)/targets.txt

# ============================================================================
# Feed points
# ============================================================================

# The sign-off configuration keeps a copy of the placement's bump feed
# points. The outline follows the synthesized area, so a new netlist moves
# them, and a stale copy would feed the drop analysis off the straps.
POWER_SOURCES_COPY ?= signoff/anole_ren.power.toml

power-sources: $(LAYOUT_DIR)/power_sources.toml
	diff <(sed -n '/^sources/,$$p' $(POWER_SOURCES_COPY)) \
	    <(sed -n '/^sources/,$$p' $(LAYOUT_DIR)/power_sources.toml) > /dev/null \
	    || { echo "$(POWER_SOURCES_COPY) differs from $(LAYOUT_DIR)/power_sources.toml"; exit 1; }
	@echo "feed points match the placement"
