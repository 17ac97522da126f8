# ============================================================================
# repair.mk
# Post-route repair stage of the base flow
# ============================================================================

# The stage reads the final database of the base run and writes its own as
# a variant of the flow, whose final report and GDS steps then run as they
# do for the base. Nothing upstream runs again.

REPAIR_VARIANT ?= repair
REPAIR_RESULTS := $(LAYOUT_WORK)/results/asap7/anole_ren/$(REPAIR_VARIANT)
REPAIR_REPORTS := $(LAYOUT_WORK)/reports/asap7/anole_ren/$(REPAIR_VARIANT)
REPAIR_LOGS    := $(LAYOUT_WORK)/logs/asap7/anole_ren/$(REPAIR_VARIANT)

REPAIR_DEF     := $(LAYOUT_DIR)/$(REPAIR_VARIANT).def
REPAIR_GDS     := $(LAYOUT_DIR)/$(REPAIR_VARIANT).gds
REPAIR_NETLIST := $(LAYOUT_DIR)/$(REPAIR_VARIANT).v
REPAIR_SUMMARY := $(LAYOUT_DIR)/$(REPAIR_VARIANT)_summary.rpt

# ============================================================================
# Settings
# ============================================================================

# Hold is repaired to the flow's HOLD_SLACK_MARGIN, and setup to 10 ps past
# the SDC's uncertainty. Setup repair is on because the revised RTL routes
# with two endpoints short (route-15, -0.053 ns), which hold repair alone
# leaves. On the earlier RTL (route-14) it resized 10,563 cells and lost
# setup once rerouted, and REPAIR_SETUP = 0 gives that hold-only stage.
export REPAIR_SETUP        ?= 1
export REPAIR_SETUP_MARGIN = 10

# Clock pins are aimed at 56 ps at the typical corner, 4 ps inside the
# specification's 60, because the resized leaf buffers keep their extracted
# wires until the final extraction
export REPAIR_CLOCK_SLEW    = 56
export REPAIR_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Rounds of repair on extracted wires, while slew, capacitance or hold miss.
# Their slew repair aims 10% inside the limit, less than the flow's
# SLEW_MARGIN, so that it takes only the nets near a miss.
export REPAIR_ROUNDS      = 2
export REPAIR_SLEW_MARGIN = 10

# Slew and capacitance are repaired on the extracted wires ahead of the
# first round's timing repair. Without it the routed base kept 18 pins over
# 100 ps at SS (repair-02), and with it 13 (repair-03).
export REPAIR_FIRST_SLEW ?= 1

# Router passes over the nets of the violations left, whose wires are taken
# up first. repair-02 ended with 3 violations.
export REPAIR_DRC_RETRIES ?= 2

# Layers of the slow nets that the router took round a macro column, or
# empty for none. On M5 to M7 these nets run over the macros, and 10 of the
# 13 slow pins of repair-03 met the limit.
export REPAIR_SLOW_NET_LAYERS ?= M5-M7

# Slew repair in the later rounds put buffers into the crowded area over the
# map, where the detailed router left 60 to 110 violations after 16
# iterations and 22 minutes (route-07). The later rounds mend hold alone.
export REPAIR_LATE_SLEW = 0

# Same cell as the SDC's port driver
export REPAIR_PORT_BUFFER = BUFx4_ASAP7_75t_R

REPAIR_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(REPAIR_VARIANT)

# ============================================================================
# Targets
# ============================================================================

# Timing of one database's extracted layout, in each mode and corner, one
# mode a session: $(1) is the label and $(2) the results folder
define repair_timing
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    REPAIR_ODB=$(2)/6_final.odb REPAIR_SPEF=$(2)/6_final.spef REPAIR_LOAD_SDC=$$sdc \
	    REPAIR_TIMING_MODE=$$mode REPAIR_TIMING_LABEL=$(1) REPAIR_TIMING_REPORT=$(REPAIR_REPORTS)/repair_timing.rpt \
	    REPAIR_SLEW_REPORT=$(REPAIR_REPORTS)/repair_slew.rpt \
	    $(REPAIR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/repair_timing.tcl \
	        RUN_LOG_NAME_STEM=repair_timing_$(1)_$$mode > /dev/null || exit 1; \
	done
endef

.PHONY: repair

repair:
	rm -rf $(REPAIR_RESULTS) $(REPAIR_REPORTS) $(REPAIR_LOGS)
	mkdir -p $(REPAIR_RESULTS) $(REPAIR_REPORTS) $(REPAIR_LOGS)
	cp $(LAYOUT_RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(REPAIR_RESULTS)/6_final.sdc
	REPAIR_ODB=$(LAYOUT_RESULTS)/6_final.odb REPAIR_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	    $(REPAIR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl RUN_LOG_NAME_STEM=6_0_repair
	$(REPAIR_FLOW) do-6_report do-gds
	cp $(REPAIR_RESULTS)/6_final.def $(REPAIR_DEF)
	cp $(REPAIR_RESULTS)/6_final.gds $(REPAIR_GDS)
	cp $(REPAIR_RESULTS)/6_final.v $(REPAIR_NETLIST)
	$(call repair_timing,before,$(LAYOUT_RESULTS))
	$(call repair_timing,after,$(REPAIR_RESULTS))
	{ echo "Repair of $(LAYOUT_RESULTS)/6_final.odb"; echo; \
	  cat $(REPAIR_REPORTS)/repair_changes.rpt; echo; \
	  echo "Extracted slack (ns) and worst register clock pin slew (ps), one mode a session"; \
	  printf '  %-7s %-6s %-8s %8s %9s %8s %9s %7s  %s\n' stage mode corner setup "setup TNS" \
	      hold "hold TNS" slew "slew pin"; \
	  cat $(REPAIR_REPORTS)/repair_timing.rpt; echo; \
	  echo "Signal pins over 75 and 100 ps of slew and over their capacitance limit"; \
	  printf '  %-7s %-6s %-8s %8s %8s %8s\n' stage mode corner "75 ps" "100 ps" cap; \
	  cat $(REPAIR_REPORTS)/repair_slew.rpt; echo; \
	  cat $(REPAIR_REPORTS)/final_summary.rpt; } > $(REPAIR_SUMMARY)
	cat $(REPAIR_SUMMARY)

# Worst path from each reset to the pins that it reaches without a clock
# edge, in each mode and corner, on the repaired layout by default. A pin
# that no path reaches fails the target, as does a missed bound.
RESET_PATHS_RESULTS ?= $(REPAIR_RESULTS)
RESET_PATHS_OUT     ?= $(LAYOUT_DIR)/reset_paths.txt

.PHONY: reset-paths

reset-paths:
	printf '  %-6s %-8s %-8s %-15s %9s %9s %9s\n' mode corner reset pin arrival required slack \
	    > $(RESET_PATHS_OUT)
	status=0; \
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    REPAIR_ODB=$(RESET_PATHS_RESULTS)/6_final.odb REPAIR_SPEF=$(RESET_PATHS_RESULTS)/6_final.spef \
	    REPAIR_LOAD_SDC=$$sdc REPAIR_TIMING_MODE=$$mode RESET_PATHS_REPORT=$(abspath $(RESET_PATHS_OUT)) \
	    $(REPAIR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/repair_reset_paths.tcl \
	        RUN_LOG_NAME_STEM=reset_paths_$$mode > /dev/null || status=1; \
	done; \
	cat $(RESET_PATHS_OUT); exit $$status

# Constraint checks of each mode on the repaired layout by default: clock
# periods and uncertainty against the specification, endpoints that no
# constraint reaches, and each exception's reason comment, the paths it names
# and its reach. They stand in for the sign-off command's timing audit on a
# layout whose whole sign-off run has not ended (runs/signoff-13.rst).
SDC_CHECK_RESULTS ?= $(REPAIR_RESULTS)
SDC_CHECK_EXTRA   ?=
SDC_CHECK_HOLD_PS ?= 5
SDC_CHECK_OUT     ?= $(LAYOUT_DIR)/sdc_checks.txt

.PHONY: sdc-checks

sdc-checks:
	mkdir -p $(dir $(SDC_CHECK_OUT))
	: > $(SDC_CHECK_OUT)
	status=0; \
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    REPAIR_ODB=$(SDC_CHECK_RESULTS)/6_final.odb REPAIR_SPEF=$(SDC_CHECK_RESULTS)/6_final.spef \
	    REPAIR_LOAD_SDC=$$sdc REPAIR_TIMING_MODE=$$mode SDC_CHECK_EXTRA_SDC="$(SDC_CHECK_EXTRA)" \
	    SDC_CHECK_HOLD_PS=$(SDC_CHECK_HOLD_PS) SDC_CHECK_REPORT=$(abspath $(SDC_CHECK_OUT)) \
	    $(REPAIR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/sdc_checks.tcl \
	        RUN_LOG_NAME_STEM=sdc_checks_$$mode > /dev/null || status=1; \
	done; \
	cat $(SDC_CHECK_OUT); exit $$status

# The same checks on a copy of the functional constraints with three faults:
# a setup uncertainty of 20 ps, the presetn bound without its reason comment,
# and a false path from a reserved, unread decode bit. The probe passes only
# if the checks fail and report each fault.
SDC_PROBE_DIR := $(LAYOUT_DIR)/sdc_probe

.PHONY: sdc-checks-probe

sdc-checks-probe:
	mkdir -p $(SDC_PROBE_DIR)
	sed -e 's/^set_clock_uncertainty -setup 32 /set_clock_uncertainty -setup 20 /' \
	    -e '/^# presetn reaches apb_pready/,/^# core period\./d' $(FUNC_SDC) > $(SDC_PROBE_DIR)/func.sdc
	printf '\n# Probe fault\nset_false_path -from [get_ports {dec_uop[60]}]\n' >> $(SDC_PROBE_DIR)/func.sdc
	! $(MAKE) --no-print-directory sdc-checks FUNC_SDC=$(abspath $(SDC_PROBE_DIR))/func.sdc \
	    SDC_CHECK_OUT=$(SDC_PROBE_DIR)/sdc_checks.txt > $(SDC_PROBE_DIR)/probe.log 2>&1
	grep -q 'func   FAIL smallest setup uncertainty 20' $(SDC_PROBE_DIR)/sdc_checks.txt
	grep -q 'func   FAIL func.sdc:[0-9]* has a reason' $(SDC_PROBE_DIR)/sdc_checks.txt
	grep -q 'func   FAIL func.sdc:[0-9]* matches no max path' $(SDC_PROBE_DIR)/sdc_checks.txt
	grep FAIL $(SDC_PROBE_DIR)/sdc_checks.txt
	@echo "sdc-checks-probe: the checks failed on every planted fault"
