# ============================================================================
# repair_reset_paths.tcl
# Reset paths to the gated pins at three corners
# ============================================================================

source $::env(LAYOUT_SCRIPTS_DIR)/repair_load.tcl

# Pins that each reset reaches without a clock edge
set reset_pins {
  rst_n   { dec_ready disp0_valid[*] disp1_valid[*] copy0_valid[*] copy1_valid[*] }
  presetn { apb_pready apb_pslverr }
}

# Worst path from a reset to each pin, in ps. A pin with no path fails, as
# does a negative slack.
set lines {}
set failed 0
foreach scene $::repair_corners {
  dict for { reset patterns } $reset_pins {
    foreach pin [get_ports $patterns] {
      set name [get_full_name $pin]
      set ends [find_timing_paths -from [get_ports $reset] -to $pin -path_delay max -scenes $scene]
      if { [llength $ends] == 0 } {
        lappend lines [format "  %-6s %-8s %-8s %-15s no path" \
          $::env(REPAIR_TIMING_MODE) $scene $reset $name]
        set failed 1
        continue
      }
      set end [lindex $ends 0]
      set arrival [get_property $end arrival]
      set required [get_property $end required]
      set slack [get_property $end slack]
      if { $slack < 0 } {
        set failed 1
      }
      lappend lines [format "  %-6s %-8s %-8s %-15s %9.1f %9.1f %9.1f" \
        $::env(REPAIR_TIMING_MODE) $scene $reset $name $arrival $required $slack]
    }
  }
}

set file [open $::env(RESET_PATHS_REPORT) a]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if { $failed } {
  error "a reset path to a gated pin is missing or misses its bound"
}
