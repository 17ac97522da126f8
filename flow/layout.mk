# ============================================================================
# layout.mk
# Floorplan and placement targets of the layout
# ============================================================================

# The stages run the OpenROAD flow scripts with flow/config.mk and take
# OPENROAD_EXE from the tools make include.

LAYOUT_DIR        ?= build/layout
LAYOUT_THREADS    ?= 4
LAYOUT_NETLIST_IN ?= build/synth/anole_ren.v
LAYOUT_SDC        ?= build/synth/anole_ren.sdc
PYTHON            ?= python3

LAYOUT_WORK       := $(abspath $(LAYOUT_DIR))
LAYOUT_RESULTS    := $(LAYOUT_WORK)/results/asap7/anole_ren/base
LAYOUT_REPORTS    := $(LAYOUT_WORK)/reports/asap7/anole_ren/base
LAYOUT_LOGS       := $(LAYOUT_WORK)/logs/asap7/anole_ren/base

FLOORPLAN_DEF     := $(LAYOUT_DIR)/floorplan.def
PLACED_DEF        := $(LAYOUT_DIR)/place.def
PLACED_NETLIST    := $(LAYOUT_DIR)/place.v

# The netlist is copied in as the flow's synthesis result, and make is told
# that it is up to date, so that no stage before the floorplan runs again.
# A new netlist or a changed setting or hook starts the stages afresh.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(LAYOUT_WORK) \
    NUM_CORES=$(LAYOUT_THREADS) \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST_IN)) \
    SDC_FILE=$(abspath $(LAYOUT_SDC)) \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v \
    -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Read a stage's database and write its DEF
WRITE_DEF = $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_def.tcl

.PHONY: floorplan place

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST_IN) $(LAYOUT_SDC) flow/config.mk $(wildcard flow/*.tcl)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(LAYOUT_NETLIST_IN) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

floorplan: $(LAYOUT_RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) floorplan
	LAYOUT_ODB=$(LAYOUT_RESULTS)/2_floorplan.odb LAYOUT_DEF_OUT=$(FLOORPLAN_DEF) $(WRITE_DEF)

place: floorplan
	$(LAYOUT_FLOW) place
	LAYOUT_ODB=$(LAYOUT_RESULTS)/3_place.odb LAYOUT_DEF_OUT=$(PLACED_DEF) \
	    LAYOUT_VERILOG_OUT=$(PLACED_NETLIST) $(WRITE_DEF)
	cp $(LAYOUT_REPORTS)/place_report.txt $(LAYOUT_REPORTS)/power_sources.toml $(LAYOUT_DIR)/
	$(PYTHON) scripts/layout_image.py --def $(PLACED_DEF) --out $(LAYOUT_DIR)/place.png \
	    --congestion $(LAYOUT_DIR)/place_congestion.png
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	    --outline $(LAYOUT_REPORTS)/outline.rpt
	$(LAYOUT_FLOW) elapsed
