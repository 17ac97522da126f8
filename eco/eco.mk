# ============================================================================
# eco.mk
# Second stepping ECO on the routed base database
# ============================================================================

# The ECO reads the final database of the base flow's repair stage and writes
# its own as a variant of the flow, whose final report and GDS steps then
# run as they do for the base. Nothing of the base runs again.

ECO_STAGE        ?= eco
ECO_BASE_STAGE   ?= repair
ECO_BASE_RESULTS ?= $(LAYOUT_WORK)/results/asap7/anole_ren/$(ECO_BASE_STAGE)
ECO_BASE_DEF     ?= $(LAYOUT_DIR)/$(ECO_BASE_STAGE).def

ECO_RESULTS_DIR := $(LAYOUT_WORK)/results/asap7/anole_ren/$(ECO_STAGE)
ECO_REPORTS_DIR := $(LAYOUT_WORK)/reports/asap7/anole_ren/$(ECO_STAGE)
ECO_LOGS_DIR    := $(LAYOUT_WORK)/logs/asap7/anole_ren/$(ECO_STAGE)

ECO_FINAL_DEF     := $(LAYOUT_DIR)/$(ECO_STAGE).def
ECO_FINAL_GDS     := $(LAYOUT_DIR)/$(ECO_STAGE).gds
ECO_FINAL_NETLIST := $(LAYOUT_DIR)/$(ECO_STAGE).v
ECO_FINAL_SUMMARY := $(LAYOUT_DIR)/$(ECO_STAGE)_summary.rpt

# Margins of the second stepping, read after each mode's own constraints
ECO_MARGINS_SDC := $(CURDIR)/eco/anole_ren_eco.sdc

export ECO_SCRIPTS_DIR := $(CURDIR)/eco

# ============================================================================
# Settings
# ============================================================================

# Slew is repaired to 5% inside the 75 ps limit (71 ps), because the
# sign-off extraction reads long nets a few ps slower than the flow's.
export ECO_TRANSITION_MARGIN  = 5
export ECO_CAPACITANCE_MARGIN = 0

# Hold is aimed 2 ps past the 10 ps uncertainty. Setup repair runs only
# where the slew and hold repairs leave less than 10 ps at SS, and aims at
# 10 ps, since the sign-off extraction can read a few ps slower than the
# flow's (eco2-05 came to +3 ps at SS with a target of 0). Each later round works on
# the extraction of the one before. One pin read 76.7 ps after a first round
# that aimed at 71 ps (eco2-03), and on the base of the third RTL freeze one
# read 77.1 ps after the second round (eco2-04), so three rounds are run. A
# round with no miss left changes nothing.
export ECO_HOLD_MARGIN   = 2
export ECO_SETUP_TARGET  = 10
export ECO_REPAIR_ROUNDS ?= 3

# Drivers of slow nets are first upsized within their family, in up to
# five steps, and only what still misses is buffered. Sizing cost no setup
# on the base, where buffering cost up to 160 ps before setup repair.
# ECO_BUFFERING = 0 leaves out the buffering.
export ECO_SIZING_PASSES = 5
export ECO_BUFFERING    ?= 1

# A slow input port's net is buffered at the port
export ECO_PORT_BUFFER  ?= BUFx4_ASAP7_75t_R

# Boxes where the base is routed to the limit, four numbers each in um.
# Nets with a pin inside and their cells stay as they are, and the global
# router leaves no capacity there for rerouted nets. The base of the earlier
# floorplan needed one over the notch's northwest corner (235 95 257 123,
# eco2-01). On the base with the channel through the north count pair the
# ECO routes clean without it, and the box held the last three slow pins
# (eco2-03), so none is set.
export ECO_HOTSPOT            ?=
export ECO_HOTSPOT_LAYERS     = M2 M3 M4 M5 M6 M7
export ECO_HOTSPOT_ADJUSTMENT = 1.0

# Layers of the slow nets that the router took round a macro column after
# the reroute, or empty for none. On M5 to M7 they run over the macros.
export ECO_SLOW_NET_LAYERS ?= M5-M7

# Wall time of each detailed route, after which the violations left are
# reported and the ECO goes on
export ECO_ROUTE_SECONDS = 1200

# Whole microns, x and y. One micron is under four rows of 0.27 um, so a
# resized cell moves at most three rows.
export ECO_MAX_DISPLACEMENT = 10 1

ECO_MAX_TOUCHED_PERCENT = 3
ECO_MAX_ROWS            = 3

ECO_STAGE_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(ECO_STAGE)

# ============================================================================
# Targets
# ============================================================================

# Slack and limit misses of one database in each mode, one mode a session:
# $(1) is the label and $(2) the results folder
define eco_report
	for mode in func shift; do \
	    sdc=$(FUNC_SDC); [ $$mode = shift ] && sdc=$(SHIFT_SDC); \
	    ECO_ODB=$(2)/6_final.odb ECO_SPEF=$(2)/6_final.spef ECO_SDC="$$sdc $(ECO_MARGINS_SDC)" \
	    ECO_REPORT_MODE=$$mode ECO_REPORT_LABEL=$(1) ECO_REPORT_DIR=$(ECO_REPORTS_DIR) \
	    $(ECO_STAGE_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS_DIR)/eco_report.tcl \
	        RUN_LOG_NAME_STEM=eco_report_$(1)_$$mode > /dev/null || exit 1; \
	done
endef

.PHONY: eco eco-changes

eco:
	test -f $(ECO_BASE_RESULTS)/6_final.odb -a -f $(ECO_BASE_RESULTS)/6_final.spef \
	    -a -f $(ECO_BASE_DEF)
	rm -rf $(ECO_RESULTS_DIR) $(ECO_REPORTS_DIR) $(ECO_LOGS_DIR)
	mkdir -p $(ECO_RESULTS_DIR) $(ECO_REPORTS_DIR) $(ECO_LOGS_DIR)
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS_DIR)/6_1_fill.sdc
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS_DIR)/6_final.sdc
	$(call eco_report,before,$(ECO_BASE_RESULTS))
	ECO_ODB=$(ECO_BASE_RESULTS)/6_final.odb ECO_SPEF=$(ECO_BASE_RESULTS)/6_final.spef \
	    ECO_SDC="$(FUNC_SDC) $(ECO_MARGINS_SDC)" \
	    $(ECO_STAGE_FLOW) run RUN_SCRIPT=$(ECO_SCRIPTS_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ECO_STAGE_FLOW) do-6_report do-gds
	cp $(ECO_RESULTS_DIR)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS_DIR)/6_final.gds $(ECO_FINAL_GDS)
	cp $(ECO_RESULTS_DIR)/6_final.v $(ECO_FINAL_NETLIST)
	$(call eco_report,after,$(ECO_RESULTS_DIR))
	{ echo "ECO on $(ECO_BASE_RESULTS)/6_final.odb"; echo; \
	  cat $(ECO_REPORTS_DIR)/eco_changes.rpt; echo; \
	  echo "Extracted slack (ns), failing endpoints and pins over the limits, ECO margins, one mode a session"; \
	  printf '%-7s %-6s %-8s %8s %9s %6s %8s %9s %6s %6s %6s\n' stage mode corner setup "setup TNS" \
	      ends hold "hold TNS" ends slew cap; \
	  cat $(ECO_REPORTS_DIR)/timing.rpt; echo; \
	  cat $(ECO_REPORTS_DIR)/final_summary.rpt; } > $(ECO_FINAL_SUMMARY)
	$(MAKE) --no-print-directory eco-changes
	cat $(ECO_REPORTS_DIR)/eco_touched.rpt >> $(ECO_FINAL_SUMMARY)
	cat $(ECO_FINAL_SUMMARY)

# Touched instances and frozen objects against the base, which fails above
# the limits
eco-changes:
	$(PYTHON) eco/eco_changes.py --base $(ECO_BASE_DEF) --eco $(ECO_FINAL_DEF) \
	    --max-percent $(ECO_MAX_TOUCHED_PERCENT) --max-rows $(ECO_MAX_ROWS) \
	    --out $(ECO_REPORTS_DIR)/eco_touched.rpt --list $(ECO_REPORTS_DIR)/eco_touched.txt

# Pictures of the ECO's layout: the cells by unit with the touched instances
# marked by kind, and the wires. make eco-changes writes the list of
# touched instances.
ECO_UNITS_IMAGE ?= runs/eco2-03-units.png
ECO_WIRE_IMAGE  ?= runs/eco2-03-wires.png

.PHONY: eco-pictures
eco-pictures:
	test -f $(ECO_REPORTS_DIR)/eco_touched.txt || $(MAKE) --no-print-directory eco-changes
	LAYOUT_ODB=$(ECO_RESULTS_DIR)/6_final.odb CONGESTION_DIR=$(CONGESTION_DIR)/eco_picture LAYOUT_GLOBAL_ROUTE=none \
	    $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion_dump.tcl \
	        RUN_LOG_NAME_STEM=congestion_eco_picture > /dev/null
	$(PYTHON) scripts/congestion.py --data $(CONGESTION_DIR)/eco_picture --units $(ECO_UNITS_IMAGE) \
	    --marks $(ECO_REPORTS_DIR)/eco_touched.txt
	$(PYTHON) scripts/layout_image.py --def $(ECO_FINAL_DEF) --out $(ECO_WIRE_IMAGE) --width 600
