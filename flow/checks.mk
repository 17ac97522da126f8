# ============================================================================
# checks.mk
# Layout checks that the sign-off command does not make
# ============================================================================

# Included after the layout make include, whose paths it takes. The inputs
# are the placed layout until the routed one exists.

CHECKS_DIR ?= build/checks

.PHONY: scan-shift targets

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
