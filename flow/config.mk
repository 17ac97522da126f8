# ============================================================================
# config.mk
# Layout settings of anole_ren for the asap7 platform
# ============================================================================

export DESIGN_NAME      = anole_ren
export DESIGN_NICKNAME  = anole_ren
export PLATFORM         = asap7

export LAYOUT_SCRIPTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ============================================================================
# Netlist and libraries
# ============================================================================

# The synthesized netlist and its SDC are given by the layout make include
export SYNTH_NETLIST_FILES ?= $(LAYOUT_SCRIPTS_DIR)/../build/synth/anole_ren.v
export SDC_FILE            ?= $(LAYOUT_SCRIPTS_DIR)/../build/synth/anole_ren.sdc

# Flip-flops and clock gates are LVT, logic RVT and SLVT, as synthesized
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Repair sees both corners, each with the macro's only view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================

# Cells and macros over the notched core, at the specification's starting
# utilization
export OUTLINE_UTILIZATION   = 0.52
export OUTLINE_ASPECT_RATIO  = 1.6
export NOTCH_WIDTH_FRACTION  = 0.35
export NOTCH_HEIGHT_FRACTION = 0.45
export CORE_MARGIN           = 2.16

export PRE_FLOORPLAN_TCL  = $(LAYOUT_SCRIPTS_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS_DIR)/floorplan.tcl

# ============================================================================
# Macros
# ============================================================================

export MACRO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS_DIR)/macros.tcl
export MACRO_CHANNEL       = 30
# MY turns the map pair's pins east toward RN and the decode pins, R0 west
export MAP_ORIENT          = MY
# Pins of the north count pair, MY east toward the replica block, R0 west
export COUNT_NORTH_ORIENT  = MY
export REPLICA_CHANNEL     = 60
export MACRO_PLACE_HALO    = 3 2
export MACRO_ROWS_HALO_X   = 3
export MACRO_ROWS_HALO_Y   = 2
# Two M4 pitches between stacked macros, so that the upper macro's lowest pin
# clears the lower one's obstruction by the spacing rule
export MACRO_STACK_GAP     = 0.096

# The north count pair stands between the west count band and the centre,
# and every net between them crossed it on M6 alone, full to the last track
# (route-15). A channel of 10.9 um between its two macros, five row grids,
# carries M2 and M4 across and leaves rows for repeaters.
export COUNT_NORTH_GAP     = 10.896

# Partial blockages in front of each column's pins leave the placer this
# percent of the rows there
export CHANNEL_PLACE_DENSITY = 70

# Partial blockage of this reach (um) each way from the notch's northwest
# corner, with this percent of the rows left to the placer. A reach of 0
# leaves the corner open.
export NOTCH_CORNER_REACH   = 30
export NOTCH_CORNER_DENSITY = 40

# ============================================================================
# Pins
# ============================================================================

export PRE_IO_PLACEMENT_TCL  = $(LAYOUT_SCRIPTS_DIR)/pins.tcl
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7
export NOTCH_WEST_PIN_LAYER  = M4
export NOTCH_NORTH_PIN_LAYER = M5
export NOTCH_PIN_DEPTH       = 0.3
export PIN_MACRO_CLEARANCE   = 3
export DECODE_PIN_SPAN_WEST  = 0.33
export DECODE_PIN_SPAN_EAST  = 0.84
# Equal slices of each cluster edge, one per group of pins in name order.
# One slice leaves the placer free to bunch them.
export CLUSTER_PIN_SLICES    = 8

# ============================================================================
# Power grid
# ============================================================================

export PDN_TCL = $(LAYOUT_SCRIPTS_DIR)/pdn.tcl

# Each a VDD and VSS pair. The M5 pitch bounds the rail that one via stack
# feeds, and the M8 and M9 pitches the mesh between bumps on a 40 um
# checkerboard. At the slow corner, with 1.8 mW for each macro and the cells
# at an input activity of 0.2 (108 mW in all), fed at the bump list's points,
# the placed block dropped at most 1.5% on VDD and 1.6% on VSS, within the
# specification's 2%.
export PDN_STACK_WIDTH   = 0.504
export PDN_STACK_SPACING = 2.952
export PDN_STACK_PITCH   = 6.912
export PDN_STACK_OFFSET  = 1.728
export PDN_MESH_WIDTH    = 1.6
export PDN_MESH_SPACING  = 1.6
export PDN_MESH_PITCH    = 8.64
export PDN_MESH_OFFSET   = 4.32
export PDN_M8_PITCH      = 10.8
export PDN_M8_OFFSET     = 4.32
export PDN_STACK_ROWS    = 2

# Bump sites for the drop analysis, alternating VDD and VSS
export BUMP_PITCH = 40
export BUMP_PAD   = 16

# Macro straps on M5
export PDN_MACRO_WIDTH   = 0.504
export PDN_MACRO_SPACING = 0.504
export PDN_MACRO_PITCH   = 2.88
export PDN_MACRO_OFFSET  = 0.72

# ============================================================================
# Scan
# ============================================================================

export SCAN_CHAINS     = 40
export SCAN_FLOP_VT    = L
export SCAN_EN_FANOUT  = 24
export SCAN_EN_BUFFER  = BUFx4_ASAP7_75t_R

# Synchronizer stages stay plain
export SCAN_EXCLUDE = *_sync.stage* *_sync.q* *_reset.stage*

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS_DIR)/scan_stitch.tcl
# The scan enable tree is built once repair has finished with the nets, so
# that no later buffering adds levels or loads under it. Setup repair on the
# placement and the port buffers come in the same hook.
export POST_RESIZE_TCL               = $(LAYOUT_SCRIPTS_DIR)/post_resize.tcl
export PORT_BUFFER                   = BUFx4_ASAP7_75t_R

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY           = 0.60
export PLACE_UTILIZATION_LIMIT = 0.70
export CHANNEL_DENSITY_LIMIT   = 0.50
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export SKIP_REPORT_METRICS     = 1
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7
export PRE_DETAIL_PLACE_TCL    = $(LAYOUT_SCRIPTS_DIR)/channels.tcl
export POST_DETAIL_PLACE_TCL   = $(LAYOUT_SCRIPTS_DIR)/place_report.tcl

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(LAYOUT_SCRIPTS_DIR)/cts_detach.tcl
export POST_CTS_TCL           = $(LAYOUT_SCRIPTS_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# LVT buffers only. Leaves aim at 40 ps at the slow corner, span at most
# 40 um, and buffers stand at most 50 um apart. Leaves that aimed at 50 ps
# with no bound on their span reached 71 ps at the slow corner and 62 ps at
# the typical one once extracted (route-05), over the 60 ps that sign-off
# allows at the typical corner. Skew is bounded so that the port registers stay near the
# mean arrival. Non-default rules are left off, because repair after the
# tree stops on them.
export CTS_ARGS = -apply_ndr none -max_slew 40 -max_skew 40 -sink_clustering_max_diameter 40 -distance_between_buffers 50 \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# SRAM clock pins leave the tree while it is built and are then fed from a
# trunk net through two buffers, early by one SRAM hold time (ps). The last
# buffer stands this far (um) from the macro's pin edge, beyond its halo, and
# the first at most the reach (um) away, with an estimated slew (ps) between
# them that leaves room for extraction.
export SRAM_MASTER       = fakeram7_64x256
export SRAM_CLOCK_PIN    = clk
export SRAM_CLOCK_EARLY  = 50
export SRAM_TAP_BUFFER   = BUFx12f_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export SRAM_BUFFER_GAP   = 3.5
export SRAM_BRANCH_REACH = 90
export SRAM_BRANCH_SLEW  = 45
export CTS_TIMING_SCENE  = slow

# ============================================================================
# Repair
# ============================================================================

# Hold is repaired against 10 ps of uncertainty, 5 ps over the SDC's, and
# signal slew to 75 ps of the 100 ps limit, as the ECO reserve asks
export HOLD_SLACK_MARGIN = 5
export SLEW_MARGIN       = 25

# ============================================================================
# Routing
# ============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(LAYOUT_SCRIPTS_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS_DIR)/route_report.tcl
export ROUTE_M6_ADJUSTMENT   = 0.10

# Gap between the notch obstruction and the pins on its edges, in um. The
# obstruction counts as wide metal, which M4 and M5 keep 0.072 um from, and
# no wire fits into the gap with that spacing.
export NOTCH_ROUTE_CLEARANCE = 0.08

# Spacing of a pin from a supply strap of its layer, in um
export PIN_STRAP_SPACING = 0.072

# ============================================================================
# Final report
# ============================================================================

export PRE_FINAL_REPORT_TCL  = $(LAYOUT_SCRIPTS_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(LAYOUT_SCRIPTS_DIR)/final_report.tcl
