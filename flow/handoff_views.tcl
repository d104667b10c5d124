source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set_thread_count $threads

# One corner a session, because with both loaded the fast model gets the slow clock-to-output
# and hides hold misses at the top.
set corner $::env(HANDOFF_CORNER)
set layout_dir [setting_from_env HANDOFF_LAYOUT $build_dir]
set kit_dir [setting_from_env HANDOFF_KIT ""]
# views and reports go to the hand-off folder
set build_dir $::env(HANDOFF_DIR)

# an updated kit replaces the cell libraries and the extraction rules, and the macros keep their views
proc kit_view {lib} {
  if {$::kit_dir eq "" || ![string match asap7sc7p5t_* [file tail $lib]]} {
    return $lib
  }
  return [file join $::kit_dir lib [regsub {\.gz$} [file tail $lib] {}]]
}
set rules [file join [expr {$kit_dir eq "" ? $platform_dir : $kit_dir}] rcx_patterns.rules]

define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty [kit_view $lib]
}
read_db [file join $layout_dir 6_final.odb]

# extracted wires
extract_parasitics -ext_model_file $rules
write_spef [stage_path ${design}_$corner.spef]
read_spef [stage_path ${design}_$corner.spef]

# Port budgets count from the built tree, and scan_en is held low as in sign-off's functional
# mode. The constraints have no driving cell, which the model would add to every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# views
write_timing_model -library_name ${design}_$corner [stage_path ${design}_$corner.lib]
if {[info exists ::env(HANDOFF_LEF)]} {
  write_abstract_lef $::env(HANDOFF_LEF)
}

# insertion delay and skew, and the slack between each two clocks, which bounds their phase at the ports
report_clock_trees $corner
set clocks [lmap clock [all_clocks] {get_name $clock}]
set lines {}
foreach from $clocks {
  foreach to $clocks {
    if {$from eq $to} {
      continue
    }
    foreach check {max min} {
      set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $check] 0]
      lappend lines [format "%-8s %-8s %-5s %8.1f" $from $to $check [get_property $path slack]]
    }
  }
}
if {[llength $lines]} {
  set stream [open [stage_path reports/${corner}_crossings.txt] w]
  puts $stream [join [linsert $lines 0 [format "%-8s %-8s %-5s %8s" from to check slack]] \n]
  close $stream
  puts [join $lines \n]
}
