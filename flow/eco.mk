# ============================================================================
# eco.mk
# Timing repair and reroute on the routed database
# ============================================================================

# The stage reads the final database of the base run and writes its own as
# a variant of the flow, whose final report and GDS steps then run as they
# do for the base. Nothing upstream runs again.

ECO_VARIANT ?= eco
ECO_RESULTS := $(LAYOUT_WORK)/results/asap7/anole_ren/$(ECO_VARIANT)
ECO_REPORTS := $(LAYOUT_WORK)/reports/asap7/anole_ren/$(ECO_VARIANT)
ECO_LOGS    := $(LAYOUT_WORK)/logs/asap7/anole_ren/$(ECO_VARIANT)

ECO_DEF     := $(LAYOUT_DIR)/$(ECO_VARIANT).def
ECO_GDS     := $(LAYOUT_DIR)/$(ECO_VARIANT).gds
ECO_NETLIST := $(LAYOUT_DIR)/$(ECO_VARIANT).v
ECO_SUMMARY := $(LAYOUT_DIR)/$(ECO_VARIANT)_summary.rpt

# ============================================================================
# Settings
# ============================================================================

# Setup is repaired to 10 ps past the SDC's uncertainty, and hold to the
# flow's HOLD_SLACK_MARGIN
export ECO_SETUP_MARGIN = 10

# Clock pins are aimed at 56 ps at the typical corner, 4 ps inside the
# specification's 60, because the resized leaf buffers keep their extracted
# wires until the final extraction
export ECO_CLOCK_SLEW    = 56
export ECO_CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L

# Rounds of repair on extracted wires, while slew, capacitance or hold miss.
# Their slew repair aims 10% inside the limit, less than the flow's
# SLEW_MARGIN, so that it takes only the nets near a miss.
export ECO_ROUNDS      = 2
export ECO_SLEW_MARGIN = 10

# Slew repair in the later rounds put buffers into the crowded area over the
# map, where the detailed router left 60 to 110 violations after 16
# iterations and 22 minutes (route-07). The later rounds mend hold alone.
export ECO_LATE_SLEW_REPAIR = 0

# Gated branches of the registers that capture the ready inputs, and the
# buffers that each gets after its gate
export ECO_LATE_GATES ?= u_rename.u_out_gate.u_cell \
    u_back.u_dispatch0.u_wait_gate.u_cell u_back.u_dispatch1.u_wait_gate.u_cell
export ECO_LATE_GATE_BUFFERS ?= 1
export ECO_LATE_GATE_CELL    ?= BUFx4_ASAP7_75t_L

# Same cell as the SDC's port driver
export ECO_PORT_BUFFER = BUFx4_ASAP7_75t_R

ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_VARIANT)

# ============================================================================
# Targets
# ============================================================================

# Timing of one database's extracted layout, in each mode and corner, one
# mode a session: $(1) is the label and $(2) the results folder
define eco_timing
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_SDC=$$sdc \
	    ECO_TIMING_MODE=$$mode ECO_TIMING_LABEL=$(1) ECO_TIMING_REPORT=$(ECO_REPORTS)/eco_timing.rpt \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_timing.tcl \
	        RUN_LOG_NAME_STEM=eco_timing_$(1)_$$mode > /dev/null || exit 1; \
	done
endef

.PHONY: eco

eco:
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(LAYOUT_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_ODB=$(LAYOUT_RESULTS)/6_final.odb ECO_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	    $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEF)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_GDS)
	cp $(ECO_RESULTS)/6_final.v $(ECO_NETLIST)
	$(call eco_timing,before,$(LAYOUT_RESULTS))
	$(call eco_timing,after,$(ECO_RESULTS))
	{ echo "ECO on $(LAYOUT_RESULTS)/6_final.odb"; echo; \
	  cat $(ECO_REPORTS)/eco_changes.rpt; echo; \
	  echo "Extracted slack (ns) and worst register clock pin slew (ps), one mode a session"; \
	  printf '  %-7s %-6s %-8s %8s %9s %8s %9s %7s  %s\n' stage mode corner setup "setup TNS" \
	      hold "hold TNS" slew "slew pin"; \
	  cat $(ECO_REPORTS)/eco_timing.rpt; echo; \
	  cat $(ECO_REPORTS)/final_summary.rpt; } > $(ECO_SUMMARY)
	cat $(ECO_SUMMARY)
