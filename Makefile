# ============================================================================
# Makefile
# Synthesis, equivalence, sign-off and layout of anole_ren
# ============================================================================

SHELL := /bin/bash

# ============================================================================
# Sources and constraints
# ============================================================================

# The macro and clock gate models in the file list serve simulation only
RTL_LIST  := rtl/anole_ren.f
RTL_FILES := $(filter-out rtl/sim/% sim/%,$(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_LIST)))

# For the layout, which sources the SDC again once the clock tree is built
# (after 'set ::clock_tree_built 1') so that port budgets follow the tree
export FUNC_SDC  := $(CURDIR)/flow/anole_ren_func.sdc
export SHIFT_SDC := $(CURDIR)/flow/anole_ren_shift.sdc

SYNTH_DIR      := build/synth
NETLIST        := $(SYNTH_DIR)/anole_ren.v
LAYOUT_NETLIST ?= build/layout/final.v

SIGNOFF_CONFIG := signoff/anole_ren.toml

.DEFAULT_GOAL := all

include flow/layout.mk
include flow/repair.mk
include eco/eco.mk handoff/handoff.mk
include flow/checks.mk
include tools/tools.mk

.PHONY: all synth bench early signoff ci-lock ci-bench reset-x link-cones mutant-proofs

all: synth

# ============================================================================
# Synthesis
# ============================================================================

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(RTL_LIST) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) $(SYNTH_DIR) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	cp $(FUNC_SDC) $(SYNTH_DIR)/anole_ren.sdc

# ============================================================================
# Sign-off
# ============================================================================

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Constraints and taps before routing, on the placed layout once there is
# one and on the synthesized netlist before that
EARLY_DB ?= $(if $(wildcard $(PLACED_DEF)),$(PLACED_DEF),$(NETLIST))

early: $(EARLY_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DB) --out build/signoff/anole_ren.early

# Both revisions: the base flow to GDS with its post-route repair, the
# second stepping's ECO on it, the sign-off command on each, then the
# project's own checks on each layout. The two sign-off runs go one after
# the other on four jobs each: the command asks for each mode's timing
# audit from every corner's session through a pool of one thread a job, so
# with three jobs the functional mode's three corners took every thread and
# the shift mode's audit of about three hours waited for the functional
# one; with four both audits run side by side (runs/signoff-20.rst). One
# run alone uses up to about 42 GB of the machine's 47 (the RTL check's
# elaboration about 20 GB, the command's own process up to 28 GB), so a
# second run beside it swaps.
#
# make signoff is the three parts below in order. Each part builds what it
# needs from the committed files, so each can also be run alone from a clean
# checkout of the same commit: signoff-base (base layout and its run),
# signoff-eco (base and ECO layouts and the ECO's run) and signoff-own (the
# project's own checks on both layouts). With no open item listed in
# signoff/pending or tb/pending, the runs apply the release bars, which
# compare each figure with runs/signoff.csv; with one listed, they write
# their figures there instead (--record), since a release run cannot.
ECO_SIGNOFF_CONFIG := signoff/anole_ren_eco.toml
SIGNOFF_JOBS       ?= 4
SIGNOFF_RELEASE    ?= $(if $(wildcard signoff/pending tb/pending),,--release)
SIGNOFF_RECORD     ?= $(if $(SIGNOFF_RELEASE),,--record)

.PHONY: signoff-base signoff-eco signoff-own

signoff:
	$(MAKE) --no-print-directory signoff-base
	$(MAKE) --no-print-directory signoff-eco
	$(MAKE) --no-print-directory signoff-own

signoff-base: final
	$(MAKE) --no-print-directory repair
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

signoff-eco: final
	$(MAKE) --no-print-directory repair
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory equiv-eco
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD) --out build/signoff/anole_ren_eco

signoff-own: final
	$(MAKE) --no-print-directory repair
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(REPAIR_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FINAL_NETLIST)
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(REPAIR_DEF)
	$(MAKE) --no-print-directory targets TARGETS_DEF=$(ECO_FINAL_DEF)
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DEF=$(REPAIR_DEF) \
	    CLOCK_SLEW_SPEF=$(REPAIR_RESULTS)/6_final.spef CLOCK_SLEW_OUT=$(LAYOUT_DIR)/repair_clock_slew.txt
	$(MAKE) --no-print-directory clock-slew CLOCK_SLEW_DEF=$(ECO_FINAL_DEF) \
	    CLOCK_SLEW_SPEF=$(ECO_RESULTS_DIR)/6_final.spef CLOCK_SLEW_OUT=$(LAYOUT_DIR)/eco_clock_slew.txt
	$(MAKE) --no-print-directory clock-skew CLOCK_SKEW_DEF=$(REPAIR_DEF) \
	    CLOCK_SKEW_SPEF=$(REPAIR_RESULTS)/6_final.spef CLOCK_SKEW_OUT=$(LAYOUT_DIR)/repair_clock_skew.txt
	$(MAKE) --no-print-directory reset-x

# Short excerpts of a sign-off run's timing and drop reports for runs/, from
# the run's output folder: make signoff-excerpt EXCERPT_RUN=FOLDER
# EXCERPT_NAME=NAME writes runs/NAME-excerpt.txt
EXCERPT_RUN  ?= build/signoff/anole_ren_eco
EXCERPT_NAME ?= signoff-06

.PHONY: signoff-excerpt
signoff-excerpt:
	python3 scripts/signoff_excerpt.py --run $(EXCERPT_RUN) --name $(EXCERPT_NAME) \
	    --out runs/$(EXCERPT_NAME)-excerpt.txt

ci-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out build/signoff/anole_ren.lock

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/anole_ren.bench

# Four-state check that no control output is unknown after reset
reset-x:
	BUILD_DIR=build/reset_x bash tests/sim_reset_x.sh

# Registers that each link ready input reaches, on the elaborated RTL
link-cones:
	python3 scripts/check_link_cones.py --work build/link_cones

# ============================================================================
# Mutant proofs
# ============================================================================

# Survivors of the mutant draw that no input sequence shows are proved equal
# to the RTL by a miter against a copy with one line changed. The control
# case shuts a clock gate that the counts need, so its proof must fail.
MUTANT_DIR  ?= build/mutant_proofs
COUNT_SLICE := rtl/ren_count_slice.sv
SLICE_GATE  := reset || restore_q || |(alloc_hit_q & alloc_enable_q)

mutant-proofs:
	mkdir -p $(MUTANT_DIR)
	python3 tests/formal/mutate.py $(COUNT_SLICE) 238 '.test_enable (scan_en)' '.test_enable (!scan_en)' $(MUTANT_DIR)/m18.sv
	python3 tests/formal/mutate.py $(COUNT_SLICE) 117 '$(SLICE_GATE)' "1'b1" $(MUTANT_DIR)/m93.sv
	python3 tests/formal/mutate.py $(COUNT_SLICE) 117 '$(SLICE_GATE)' 'reset' $(MUTANT_DIR)/control.sv
	failed=""; \
	for task in m18 m93 control; do \
	    ANOLE_ROOT=$(CURDIR) MUTANT_DIR=$(abspath $(MUTANT_DIR)) \
	        sby -f -d $(MUTANT_DIR)/$$task tests/formal/count_slice_mutants.sby $$task \
	        > $(MUTANT_DIR)/$$task.log 2>&1 || failed="$$failed $$task"; \
	    grep -h 'DONE (' $(MUTANT_DIR)/$$task.log | sed "s/^.*DONE/$$task:/"; \
	done; \
	[ -z "$$failed" ] || { echo "unexpected result:$$failed"; exit 1; }
