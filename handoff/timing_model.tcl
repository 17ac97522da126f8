# ============================================================================
# timing_model.tcl
# Liberty model of one mode at one corner
# ============================================================================

if { [info exists ::env(PLATFORM_TCL)] && [file exists $::env(PLATFORM_TCL)] } {
  source $::env(PLATFORM_TCL)
}

# Only this corner's libraries are read. With several corners in one
# session every model takes the slow clock-to-output.
switch $::env(VIEW_CORNER) {
  SS { set files $::env(SLOW_LIB_FILES) }
  FF { set files $::env(FAST_LIB_FILES) }
  TT { set files [lmap file $::env(SLOW_LIB_FILES) { string map { _SS_ _TT_ } $file }] }
  default { error "unknown corner $::env(VIEW_CORNER)" }
}
foreach file $files {
  read_liberty $file
}

read_db $::env(VIEW_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
foreach file $::env(VIEW_SDC) {
  read_sdc $file
}
set_propagated_clock [all_clocks]

write_timing_model -library_name anole_ren_$::env(VIEW_MODE)_$::env(VIEW_CORNER) \
  -cell_name anole_ren $::env(VIEW_LIB)

# Each reset pulls down the pins that it gates without a clock edge, and the
# model must carry those arcs
set file [open $::env(VIEW_LIB)]
set model [read $file]
close $file
foreach { reset pin } { rst_n dec_ready presetn apb_pready } {
  set start [string first "pin(\"$pin\")" $model]
  set end [string first "pin(\"" $model [expr { $start + 1 }]]
  if { $end < 0 } {
    set end [string length $model]
  }
  if { $start < 0 || [string first "related_pin : \"$reset\"" \
      [string range $model $start $end]] < 0 } {
    error "the model has no arc from $reset to $pin"
  }
}
