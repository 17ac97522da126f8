# ============================================================================
# layout_scan_ports.sdc
# Scan port budgets for the layout's repair, in ps
# ============================================================================

# The layout repairs one view, the functional one with scan enable left free.
# It ends the functional file before its scan port block and times the ports
# here against both clocks, so that hold from each scan input to its first
# flip-flop is repaired too. Setup only bounds the wires to one period, as the
# functional file does, because shifting runs at the 10 ns test clock. Sign-off
# keeps the two modes apart.
set_input_delay  {*}$core_arrival 0            [get_ports {scan_in[*]}]
set_input_delay  {*}$apb_arrival  0 -add_delay [get_ports {scan_in[*]}]
set_output_delay {*}$core_arrival 0            [get_ports {scan_out[*]}]
set_output_delay {*}$apb_arrival  0 -add_delay [get_ports {scan_out[*]}]
