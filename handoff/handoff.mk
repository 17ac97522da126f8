# ============================================================================
# handoff.mk
# Hand-off views of a routed revision
# ============================================================================

# A revision is the base (the repair stage of the base flow) or the second
# stepping's ECO. Views are built into build/views/REVISION and are never
# committed.

VIEWS_REVISION ?= eco

ifeq ($(VIEWS_REVISION),base)
VIEWS_STAGE := repair
VIEWS_EXTRA_SDC :=
else ifeq ($(VIEWS_REVISION),eco)
VIEWS_STAGE := eco
VIEWS_EXTRA_SDC := eco/anole_ren_eco.sdc
else
VIEWS_STAGE := $(error VIEWS_REVISION must be base or eco)
endif

VIEWS_DIR     := build/views/$(VIEWS_REVISION)
VIEWS_WORK    := $(VIEWS_DIR)/work
VIEWS_RESULTS := $(LAYOUT_WORK)/results/asap7/anole_ren/$(VIEWS_STAGE)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift

VIEWS_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=$(VIEWS_STAGE)

# ============================================================================
# Targets
# ============================================================================

.PHONY: views

# The models are written from copies of the constraints without
# set_driving_cell. The driver of the clock port would otherwise count
# into every arc (about 25 ps), and the top would read hold too kindly.
# The kit has one set of RC rules, so each corner's SPEF is the same
# extraction under the corner's name.
views:
	test -f $(VIEWS_RESULTS)/6_final.odb -a -f $(VIEWS_RESULTS)/6_final.spef \
	    -a -f $(VIEWS_RESULTS)/6_final.gds -a -f $(VIEWS_RESULTS)/6_final.def
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/anole_ren.gds
	for corner in $(VIEWS_CORNERS); do \
	    cp $(VIEWS_RESULTS)/6_final.spef $(VIEWS_DIR)/anole_ren_$$corner.spef; \
	done
	for mode in $(VIEWS_MODES); do \
	    cat flow/anole_ren_$$mode.sdc $(VIEWS_EXTRA_SDC) > $(VIEWS_DIR)/anole_ren_$$mode.sdc; \
	    grep -v '^\s*set_driving_cell' $(VIEWS_DIR)/anole_ren_$$mode.sdc \
	        > $(VIEWS_WORK)/anole_ren_$$mode.sdc; \
	done
	VIEW_ODB=$(VIEWS_RESULTS)/6_final.odb VIEW_DIR=$(abspath $(VIEWS_DIR)) \
	    $(VIEWS_FLOW) run RUN_SCRIPT=$(CURDIR)/handoff/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_abstract > $(VIEWS_WORK)/abstract.log 2>&1 \
	    || { tail -n 20 $(VIEWS_WORK)/abstract.log; exit 1; }
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    VIEW_ODB=$(VIEWS_RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	    VIEW_SDC=$(abspath $(VIEWS_WORK))/anole_ren_$$mode.sdc VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	    VIEW_LIB=$(abspath $(VIEWS_DIR))/anole_ren_$${mode}_$$corner.lib \
	    $(VIEWS_FLOW) run RUN_SCRIPT=$(CURDIR)/handoff/timing_model.tcl \
	        RUN_LOG_NAME_STEM=views_$${mode}_$$corner > $(VIEWS_WORK)/$${mode}_$$corner.log 2>&1 \
	        || { tail -n 20 $(VIEWS_WORK)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(PYTHON) handoff/check_views.py --dir $(VIEWS_DIR) --def $(VIEWS_RESULTS)/6_final.def \
	    --out $(VIEWS_DIR)/check.rpt

# The view check on a bad input: a copy of the built views whose fast models
# are the slow ones, as a session with several corners loaded would write
# them. The target passes only if the check fails on the copy.
.PHONY: views-probe
views-probe:
	test -f $(VIEWS_DIR)/check.rpt
	rm -rf $(VIEWS_DIR)-probe
	cp -r $(VIEWS_DIR) $(VIEWS_DIR)-probe
	for mode in $(VIEWS_MODES); do \
	    cp $(VIEWS_DIR)/anole_ren_$${mode}_SS.lib $(VIEWS_DIR)-probe/anole_ren_$${mode}_FF.lib; \
	done
	if $(PYTHON) handoff/check_views.py --dir $(VIEWS_DIR)-probe \
	    --def $(VIEWS_RESULTS)/6_final.def --out $(VIEWS_DIR)-probe/check.rpt; then \
	    echo "views-probe: the check passed on slow models under the fast names"; exit 1; \
	else \
	    echo "views-probe: the check failed on slow models under the fast names, as it must"; \
	fi
