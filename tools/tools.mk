# ============================================================================
# tools.mk
# Tool names, libraries and options for the make flow
# ============================================================================

# ============================================================================
# Tools
# ============================================================================

SYNTH_TOOL  := gatesyn
EQUIV_TOOL  := eqcheck
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy

# The OpenROAD flow scripts run the layout tool in place of openroad
export OPENROAD_EXE := $(shell command -v $(LAYOUT_TOOL))

# Per-net routing layers and length bounds for the repair stage and the ECO
export REPAIR_NET_LAYERS_HOOK := $(CURDIR)/tools/hooks/net_layers.tcl
export ECO_NET_LAYERS_HOOK    := $(REPAIR_NET_LAYERS_HOOK)

# The router's last overflow figure and its tightest area in a stage log
ROUTE_OVERFLOW = $(PYTHON) tools/route_overflow.py

# ============================================================================
# Libraries
# ============================================================================

# Slow corner. Flip-flops and clock gates are LVT, logic RVT with LVT where
# timing needs it. SLVT is left to the layout's repair: mapped by synthesis it
# took 28% of the cells, over the specification's 25%. The macro's view comes
# last because the first file sets the units.
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

export SYNTH_LIBS := \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/fakeram7_64x256.lib

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CMD    := $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Cells, area, slack and the self-check from the log
SYNTH_SUMMARY := grep -E 'FLOW-040|PROOF-001'

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real build folder with its inputs in eqcheck/in.
EQUIV_ROOT   = $(realpath build)
EQUIV_IN     := build/eqcheck/in
EQUIV_WALL_S := 3600

# Every Vt of every family, and the scan flops, which the layout brings in
EQUIV_LIBS := $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) $(EQUIV_LIBS)

# Reference without the scan outputs, which only the layout connects
$(EQUIV_IN)/ref.v: $(RTL_FILES)
	mkdir -p $(EQUIV_IN)
	$(SYNTH_TOOL) ref --top anole_ren $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --remove-port scan_out --findings $(EQUIV_IN)/ref.findings \
	    -o $@ $(RTL_FILES) > $(EQUIV_IN)/ref.log 2>&1

# A copy of a netlist with the scan outputs turned into plain wires
define equiv_netlist
	mkdir -p $(EQUIV_IN)
	perl -0pe 's/(module\s+anole_ren\s*\([^;]*?)\s*,?\s*\bscan_out\b\s*(,?)/$$1$$2/s; s/\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;/wire $$1scan_out;/' $(1) > $(2)
endef

$(EQUIV_IN)/synth.v: $(NETLIST)
	$(call equiv_netlist,$<,$@)

$(EQUIV_IN)/layout.v: $(LAYOUT_NETLIST)
	$(call equiv_netlist,$<,$@)

$(EQUIV_IN)/place.v: $(PLACED_NETLIST)
	$(call equiv_netlist,$<,$@)

$(EQUIV_IN)/eco.v: $(ECO_FINAL_NETLIST)
	$(call equiv_netlist,$<,$@)

# Stage and hint folders are copied, as a link into them is refused too
$(EQUIV_IN)/synth_hints: $(NETLIST)
	rm -rf $@
	cp -r $(SYNTH_DIR)/hints $@

# One job for each netlist, from tools/eqcheck/job.yaml
define equiv_job
	sed -e 's|@NETLIST@|in/$(1).v|' -e 's|@HINTS@|in/synth_hints|' \
	    -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@NAME@|$(1)|' \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	    tools/eqcheck/job.yaml > build/eqcheck/$(1).yaml
	cd $(EQUIV_ROOT)/eqcheck && $(EQUIV_TOOL) --config $(1).yaml > $(1).out 2>&1; \
	    status=$$?; tail -n 5 $(1).out; exit $$status
endef

comma := ,
space := $(empty) $(empty)

.PHONY: equiv equiv-place equiv-layout equiv-eco

equiv: $(EQUIV_IN)/ref.v $(EQUIV_IN)/synth.v $(EQUIV_IN)/synth_hints
	$(call equiv_job,synth)

equiv-place: $(EQUIV_IN)/ref.v $(EQUIV_IN)/place.v $(EQUIV_IN)/synth_hints
	$(call equiv_job,place)

equiv-layout: $(EQUIV_IN)/ref.v $(EQUIV_IN)/layout.v $(EQUIV_IN)/synth_hints
	$(call equiv_job,layout)

# The second stepping's netlist against the frozen RTL
equiv-eco: $(EQUIV_IN)/ref.v $(EQUIV_IN)/eco.v $(EQUIV_IN)/synth_hints
	$(call equiv_job,eco)

# ============================================================================
# Simulation
# ============================================================================

# Four-state run of a top module from a file list
SIM_RUN = $(SIM_TOOL) sim --seed 1 --top $(1) -f $(2)

# ============================================================================
# Cells by unit
# ============================================================================

# A second synthesis that keeps the main units as modules, for the cell count
# of each. It runs the flat synthesis's own script and settings. The borders
# stop some sharing, so its total lies above the flat netlist's.
UNIT_DIR     := build/synth_units
UNIT_MODULES := ren_decode_queue ren_idiom ren_rename ren_count_array ren_free_queue \
    ren_checkpoint ren_replica ren_copy_sched ren_dispatch ren_disp_link ren_copy_link ren_apb

unit-cells: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(NETLIST)
	mkdir -p $(UNIT_DIR)
	SYNTH_KEEP_UNITS="$(UNIT_MODULES)" $(SYNTH_CMD) $(UNIT_DIR) $(FUNC_SDC) $(RTL_FILES) \
	    > $(UNIT_DIR)/synth.log 2>&1 || { tail -n 20 $(UNIT_DIR)/synth.log; exit 1; }
	python3 scripts/unit_cells.py $(UNIT_DIR)/anole_ren.v $(NETLIST) | tee $(UNIT_DIR)/unit_cells.txt

.PHONY: unit-cells
