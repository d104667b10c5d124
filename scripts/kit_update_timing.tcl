source [file join [file dirname [info script]] .. flow settings.tcl]

# the routed layout on the updated kit: its Liberty without the banned cells, and wires
# extracted with its rules, whose M1 to M7 capacitance is 8% higher
set kit_dir [setting_from_env FDE_KIT build/kit]
set layout [setting_from_env FDE_KIT_DEF [stage_path fde.def]]
foreach required [list $kit_dir/rcx_patterns.rules $layout] {
  if {![file exists $required]} {
    puts "KIT TIMING FAIL: $required is missing"
    exit 1
  }
}

# the update changes the cell libraries only, so the macros keep their views
proc updated {lib} {
  set name [file tail $lib]
  if {![string match asap7sc7p5t_* $name]} {
    return $lib
  }
  return [file join $::kit_dir lib [regsub {\.gz$} $name {}]]
}

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow [updated $lib]
}
foreach lib $fast_libs {
  read_liberty -corner fast [updated $lib]
}
read_kit_lefs
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the timer sees the extracted wires only once they are read back as SPEF
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file join $kit_dir fde.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
report_checks -path_delay max -corner slow -format full_clock -fields {slew cap fanout}
report_checks -path_delay min -corner fast
# the base closes on the stock kit, so misses here are figures for the ECO, not failures
puts [format "KIT TIMING: setup %.1f ps at SS, hold %.1f ps over SS and FF" $setup $hold]
