source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $threads

set mode $::env(HANDOFF_MODE)
set layout_dir [setting_from_env HANDOFF_LAYOUT $build_dir]
set kit_dir [setting_from_env HANDOFF_KIT ""]
# views and reports go to the hand-off folder
set build_dir $::env(HANDOFF_DIR)

proc kit_view {lib} {
  if {$::kit_dir eq "" || ![string match asap7sc7p5t_* [file tail $lib]]} {
    return $lib
  }
  return [file join $::kit_dir lib [regsub {\.gz$} [file tail $lib] {}]]
}

# both corners with the wires of the views, so that port budgets follow the same reference pin as in sign-off
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner [kit_view $lib]
  }
}
read_db [file join $layout_dir 6_final.odb]
foreach corner {slow fast} {
  read_spef -corner $corner [stage_path ${design}_$corner.spef]
}

# the mode's own constraints, driving cells included, as the timer reads them after the tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc [stage_path ${design}_$mode.sdc]
report_clock_trees $mode
