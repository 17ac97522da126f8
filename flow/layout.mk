# ============================================================================
# layout.mk
# Layout targets from the floorplan to the final database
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
CTS_DEF           := $(LAYOUT_DIR)/cts.def
ROUTED_DEF        := $(LAYOUT_DIR)/route.def
FINAL_DEF         := $(LAYOUT_DIR)/final.def
FINAL_GDS         := $(LAYOUT_DIR)/final.gds
FINAL_NETLIST     := $(LAYOUT_DIR)/final.v

# Repair view after the tree: the functional SDC up to its scan port block,
# then the scan ports timed as while shifting
export REPAIR_SDC := $(LAYOUT_WORK)/repair.sdc
REPAIR_SDC_CUT    := ^\# Scan ports carry no data

# Hooks and settings of the stages. The repair stage's scripts and the
# congestion dump start no stage again.
LAYOUT_HOOKS := $(filter-out flow/repair%.tcl flow/congestion_dump.tcl,$(wildcard flow/*.tcl))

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
    REPAIR_SDC=$(REPAIR_SDC) \
    -o $(LAYOUT_RESULTS)/1_2_yosys.v \
    -o $(LAYOUT_RESULTS)/1_2_yosys.sdc

# Read a stage's database and write its DEF
WRITE_DEF = $(OPENROAD_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/write_def.tcl

.PHONY: floorplan place place-grt cts grt route final clock-slew clock-skew pictures

$(LAYOUT_RESULTS)/1_2_yosys.v: $(LAYOUT_NETLIST_IN) $(LAYOUT_SDC) flow/config.mk $(LAYOUT_HOOKS) \
    $(REPAIR_SDC)
	mkdir -p $(LAYOUT_RESULTS) $(LAYOUT_REPORTS) $(LAYOUT_LOGS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(LAYOUT_NETLIST_IN) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

$(REPAIR_SDC): $(FUNC_SDC) flow/layout_scan_ports.sdc
	mkdir -p $(dir $@)
	grep -q '$(REPAIR_SDC_CUT)' $(FUNC_SDC)
	sed '/$(REPAIR_SDC_CUT)/,$$d' $(FUNC_SDC) > $@
	cat flow/layout_scan_ports.sdc >> $@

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

cts: place
	$(LAYOUT_FLOW) cts
	LAYOUT_ODB=$(LAYOUT_RESULTS)/4_cts.odb LAYOUT_DEF_OUT=$(CTS_DEF) $(WRITE_DEF)
	cp $(LAYOUT_REPORTS)/cts_summary.rpt $(LAYOUT_DIR)/

# ============================================================================
# Global route and congestion
# ============================================================================

# Gcell use, cells, nets and guides of a routed grid, then the congestion
# map, the cells by unit and the hottest gcell windows. $(1) is the stage
# database, $(2) the name of the outputs and $(3) the dump's mode (stage or
# route).
CONGESTION_DIR := $(LAYOUT_WORK)/congestion

define congestion_views
	LAYOUT_ODB=$(1) CONGESTION_DIR=$(CONGESTION_DIR)/$(2) LAYOUT_GLOBAL_ROUTE=$(3) \
	    CONGESTION_REPORT=$(LAYOUT_REPORTS)/congestion_post_slew_repair.rpt \
	    ROUTE_GUIDE=$(LAYOUT_RESULTS)/route.guide \
	    $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion_dump.tcl \
	        RUN_LOG_NAME_STEM=congestion_$(2) > /dev/null
	$(PYTHON) scripts/congestion.py --data $(CONGESTION_DIR)/$(2) \
	    --map $(LAYOUT_DIR)/$(2)_route_map.png --units $(LAYOUT_DIR)/$(2)_units.png \
	    --report $(LAYOUT_DIR)/$(2)_hot.txt
endef

# A route of the placement alone, without the tree and repair, to judge a
# floorplan or placement change
place-grt: place
	$(call congestion_views,$(LAYOUT_RESULTS)/3_place.odb,place,route)
	$(ROUTE_OVERFLOW) $(LAYOUT_LOGS)/congestion_place.log

# The routing stage stops after its global route and repair
grt: cts
	$(LAYOUT_FLOW) grt
	cp $(LAYOUT_REPORTS)/global_route_summary.rpt $(LAYOUT_DIR)/
	$(call congestion_views,$(LAYOUT_RESULTS)/5_1_grt.odb,grt,stage)
	$(ROUTE_OVERFLOW) $(LAYOUT_LOGS)/5_1_grt.log

route: grt
	$(LAYOUT_FLOW) route
	LAYOUT_ODB=$(LAYOUT_RESULTS)/5_route.odb LAYOUT_DEF_OUT=$(ROUTED_DEF) $(WRITE_DEF)

# The final DEF, GDS and netlist are those that sign-off reads
final: route
	$(LAYOUT_FLOW) finish
	cp $(LAYOUT_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(LAYOUT_RESULTS)/6_final.gds $(FINAL_GDS)
	cp $(LAYOUT_RESULTS)/6_final.v $(FINAL_NETLIST)
	cp $(LAYOUT_REPORTS)/final_summary.rpt $(LAYOUT_REPORTS)/final_setup.rpt \
	    $(LAYOUT_REPORTS)/final_hold.rpt $(LAYOUT_DIR)/
	$(MAKE) --no-print-directory clock-slew LAYOUT_DIR=$(LAYOUT_DIR)
	$(MAKE) --no-print-directory clock-skew LAYOUT_DIR=$(LAYOUT_DIR)
	$(LAYOUT_FLOW) elapsed

# Slew at every pin of the clock trees, at each corner and mode
CLOCK_SLEW_DEF  ?= $(FINAL_DEF)
CLOCK_SLEW_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
CLOCK_SLEW_OUT  ?= $(LAYOUT_DIR)/clock_slew.txt

clock-slew:
	$(PYTHON) scripts/clock_slew.py --def $(CLOCK_SLEW_DEF) --spef $(CLOCK_SLEW_SPEF) \
	    --out $(CLOCK_SLEW_OUT)

# Insertion delay and skew of each clock at every flip-flop, clock gate and
# SRAM clock pin
CLOCK_SKEW_DEF  ?= $(FINAL_DEF)
CLOCK_SKEW_SPEF ?= $(LAYOUT_RESULTS)/6_final.spef
CLOCK_SKEW_OUT  ?= $(LAYOUT_DIR)/clock_skew.txt

clock-skew:
	$(PYTHON) scripts/clock_skew.py --def $(CLOCK_SKEW_DEF) --spef $(CLOCK_SKEW_SPEF) \
	    --out $(CLOCK_SKEW_OUT)

# ============================================================================
# Pictures
# ============================================================================

# The cells by unit with the macros and the notch, for the documents, and a
# view with the wires, both of the repaired layout
PICTURE_ODB   ?= $(REPAIR_RESULTS)/6_final.odb
PICTURE_DEF   ?= $(REPAIR_DEF)
LAYOUT_IMAGE  ?= doc/images/layout.png
WIRE_IMAGE    ?= $(LAYOUT_DIR)/wires.png

pictures:
	LAYOUT_ODB=$(PICTURE_ODB) CONGESTION_DIR=$(CONGESTION_DIR)/picture LAYOUT_GLOBAL_ROUTE=none \
	    $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/congestion_dump.tcl \
	        RUN_LOG_NAME_STEM=congestion_picture > /dev/null
	$(PYTHON) scripts/congestion.py --data $(CONGESTION_DIR)/picture --units $(LAYOUT_IMAGE)
	$(PYTHON) scripts/layout_image.py --def $(PICTURE_DEF) --out $(WIRE_IMAGE) --width 600
