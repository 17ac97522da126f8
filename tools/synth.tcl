# ============================================================================
# synth.tcl
# Synthesis of anole_ren with gatesyn
# ============================================================================

# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]

# ============================================================================
# Libraries
# ============================================================================

# SYNTH_LIBS comes from tools/tools.mk, with the macro's view last
foreach library $env(SYNTH_LIBS) {
    read_liberty $library
}

# ============================================================================
# Cells
# ============================================================================

# The layout swaps each flip-flop for its scan twin. DFFHQx4 and DFFLQx4
# have none, and the scan cells themselves are placed by that step. Of the
# clock gates only the RTL's own ICGx1 is used. The smallest drive strengths
# are barred as in the platform.
set_dont_use [list \
    *xp*_ASAP7* *x1p*_ASAP7* \
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
    SDF* \
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*]

set_thread_count 4

# ============================================================================
# Design
# ============================================================================

read_rtl -top anole_ren {*}$sources

# make unit-cells names the units to keep as modules
if { [info exists env(SYNTH_KEEP_UNITS)] } {
    set_keep_hierarchy {*}$env(SYNTH_KEEP_UNITS)
}

# Registers pair by name with the RTL, and keep their polarity, so that the
# equivalence and RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every clock gate is instantiated in the RTL with its test enable on
# scan_en. An inferred gate ties its test enable low, so the registers behind
# it stop while the chains shift: the APB request's flag and index, which
# load only at a start and have no reset, broke their chain that way.
set_clock_gating -off

read_sdc -read_dir /opt/signoff $sdc

# ============================================================================
# Synthesis
# ============================================================================

file mkdir $out_dir

# Medium effort left the core clock about 110 ps short by the estimate
synthesize -effort high -stages $out_dir/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $out_dir/anole_ren.v
write_hints $out_dir/hints
write_register_record $out_dir/registers.tsv

report_results               > $out_dir/results.txt
report_cell_usage            > $out_dir/cells.txt
report_estimate              > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
