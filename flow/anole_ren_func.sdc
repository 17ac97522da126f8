# ============================================================================
# anole_ren_func.sdc
# Functional mode constraints, in ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 1071.4 [get_ports clk]
create_clock -name apb_clk  -period 10000  [get_ports pclk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ============================================================================
# Test inputs
# ============================================================================

# Functional operation holds the reset bypass off
set_case_analysis 0 [get_ports scan_mode]

# Functional operation holds scan shift off
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Variation and design rules
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The snapshot macros have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

set_max_transition 100 [current_design]
set_max_transition 75  -clock_path [all_clocks]

# ============================================================================
# Port electrical environment
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# ============================================================================
# Port budgets, core_clk
# ============================================================================

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# Decode link
set_input_delay  {*}$core_arrival -max 480 [get_ports {dec_valid[*] dec_uop[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {dec_valid[*] dec_uop[*]}]
set_output_delay {*}$core_arrival -max 480 [get_ports dec_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports dec_ready]

# Dispatch links
set_input_delay  {*}$core_arrival -max 540 [get_ports {disp0_ready disp1_ready}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {disp0_ready disp1_ready}]
set_output_delay {*}$core_arrival -max 540 [get_ports {disp0_valid[*] disp0_uop[*] disp1_valid[*] disp1_uop[*]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {disp0_valid[*] disp0_uop[*] disp1_valid[*] disp1_uop[*]}]

# Copy links
set_input_delay  {*}$core_arrival -max 590 [get_ports {copy0_ready copy1_ready}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {copy0_ready copy1_ready}]
set_output_delay {*}$core_arrival -max 590 [get_ports {copy0_valid[*] copy0_op[*] copy1_valid[*] copy1_op[*]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {copy0_valid[*] copy0_op[*] copy1_valid[*] copy1_op[*]}]

# Commit and squash
set_input_delay  {*}$core_arrival -max 430 [get_ports {cmt_valid[*] cmt_preg[*] cmt_ckfree[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {cmt_valid[*] cmt_preg[*] cmt_ckfree[*]}]
set_input_delay  {*}$core_arrival -max 430 [get_ports {sq_valid sq_ckpt[*] sq_keep[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {sq_valid sq_ckpt[*] sq_keep[*]}]

# ============================================================================
# Port budgets, apb_clk
# ============================================================================

set apb_arrival [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_arrival -max 4000 [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay  {*}$apb_arrival -min 0    [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_output_delay {*}$apb_arrival -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_arrival -min 0    [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Every path between the domains ends at a two-flop synchronizer or at a
# register that a synchronized handshake qualifies. Its delay is bounded by
# one core period, and hold is not checked across.
set_max_delay 1071.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 1071.4 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# Both resets assert asynchronously and are released through two-flop reset
# synchronizers. The timer follows a flip-flop's clear pin to its output only
# with this variable set, and without it the paths from the resets through
# the synchronizers to the gated pins go untimed. The global name keeps the
# setting where this file is sourced inside a procedure.
set ::sta_preset_clear_arcs_enabled 1

# Every path from a reset is bounded by one core period. At an output the
# bound takes in the output delay, so the gated core pins fall within their
# block share of the port budget.
set_max_delay 1071.4 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# presetn reaches apb_pready and apb_pslverr through the APB reset
# synchronizer. These outputs keep their 4 ns output delay on top of the
# core period.
set_max_delay 5071.4 -from [get_ports presetn] -to [get_ports {apb_pready apb_pslverr}]

# Scan ports carry no data in this mode. Their wires are bounded so that the
# chains stay short once they are stitched. The layout's repair drops this
# block, from the line above on, for its own scan port budgets, so it stays
# last.
set_max_delay 1071.4 -from [get_ports {scan_in[*]}]
set_max_delay 1071.4 -to   [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to   [get_ports {scan_out[*]}]
