# ============================================================================
# anole_ren_shift.sdc
# Scan shift mode constraints, in ps and fF
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name apb_clk  -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold  5  [all_clocks]

# ============================================================================
# Test inputs
# ============================================================================

# Scan mode bypasses the reset synchronizers and opens every clock gate
set_case_analysis 1 [get_ports scan_mode]

# Every scanned flip-flop loads from its chain input
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains
# ============================================================================

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set apb_arrival  [at_mean_arrival apb_clk]

# A chain lies in one domain, and the tester gives its ports both clocks so
# that each chain is timed against its own.
set_input_delay  {*}$core_arrival -max 4000            [get_ports {scan_in[*]}]
set_input_delay  {*}$core_arrival -min 0               [get_ports {scan_in[*]}]
set_input_delay  {*}$apb_arrival  -max 4000 -add_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$apb_arrival  -min 0    -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival -max 4000            [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0               [get_ports {scan_out[*]}]
set_output_delay {*}$apb_arrival  -max 4000 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$apb_arrival  -min 0    -add_delay [get_ports {scan_out[*]}]

# ============================================================================
# Functional ports
# ============================================================================

set core_inputs [get_ports {dec_valid[*] dec_uop[*] disp0_ready disp1_ready copy0_ready copy1_ready cmt_valid[*] cmt_preg[*] cmt_ckfree[*] sq_valid sq_ckpt[*] sq_keep[*]}]
set core_outputs [get_ports {dec_ready disp0_valid[*] disp0_uop[*] disp1_valid[*] disp1_uop[*] copy0_valid[*] copy0_op[*] copy1_valid[*] copy1_op[*]}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$core_arrival -max 4000 $core_inputs
set_input_delay  {*}$core_arrival -min 0    $core_inputs
set_output_delay {*}$core_arrival -max 4000 $core_outputs
set_output_delay {*}$core_arrival -min 0    $core_outputs
set_input_delay  {*}$apb_arrival  -max 4000 $apb_inputs
set_input_delay  {*}$apb_arrival  -min 0    $apb_inputs
set_output_delay {*}$apb_arrival  -max 4000 $apb_outputs
set_output_delay {*}$apb_arrival  -min 0    $apb_outputs

# ============================================================================
# Clock-domain crossings
# ============================================================================

# Functional paths between the domains are not used while shifting, and the
# chains never cross. The paths keep a bound of one shift period, and hold is
# not checked across.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]

# ============================================================================
# Asynchronous inputs
# ============================================================================

# The timer follows the synchronizers' clear pins as in the functional mode
set ::sta_preset_clear_arcs_enabled 1

# The resets reach the flip-flops through the scan bypass here. They stay
# asynchronous and are held still while the chains shift.
set_max_delay 10000 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
