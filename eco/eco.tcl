source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
source [file join [file dirname [info script]] .. flow reports.tcl]
source [file join [file dirname [info script]] edits.tcl]

set kit_dir [setting_from_env FDE_KIT build/kit]
set start [setting_from_env FDE_ECO_START build/fde/6_final.odb]
foreach required [list $kit_dir/rcx_patterns.rules $kit_dir/setRC.tcl $kit_dir/removed_functions.tsv $start] {
  if {![file exists $required]} {
    error "$required is missing"
  }
}
read_removed_functions $kit_dir/removed_functions.tsv

# updated kit: the cell libraries change and the macros keep their views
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
read_db $start
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The updated kit folder holds setRC.tcl and rcx_patterns.rules where the platform does, so the
# flow's estimate proc reads the updated ones when pointed at it.
set kit_platform $platform_dir
set platform_dir $kit_dir
set_wire_estimates
set platform_dir $kit_platform

set_dont_use [concat $banned_cells $layout_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir [stage_path reports]

proc report_timing_state {stage} {
  report_worst_slack -max
  report_worst_slack -min
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] max]}] \
      [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] min]}]]
  }
  lappend lines [format "%s: %d slew, %d capacitance, %d fanout violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts [join $lines \n]
  return $lines
}

proc read_extracted {name} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef [stage_path $name]
  foreach corner {slow fast} {
    read_spef -corner $corner [stage_path $name]
  }
}

set summary {}
set start_states [inst_states]
set start_pins [net_pins]

# banned cells
remove_fillers
set replaced [replace_banned]
lappend summary "eco: banned [dict get $replaced found] found, [dict get $replaced swapped] swapped,\
 [dict get $replaced split] split into two cells"
if {[llength [banned_insts]]} {
  error "banned cells left after replacement"
}

# timing on the updated kit before repair
read_extracted eco_start.spef
lappend summary {*}[report_timing_state start]
report_cell_mix eco_start
set ir_stage eco_start
source [file join [file dirname [info script]] .. flow ir_estimate.tcl]
lappend summary {*}[lmap line $ir_summary {regsub {^ir:} $line "start: drop"}]

# repair on extracted wires, with the updated kit's estimates for new nets
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 0
repair_design -slew_margin 0 -cap_margin 0

legalize_changed $start_states

# touched cells and nets
set touched [touched_cells $start_states]
set rerouted [destroy_touched_wires $start_pins]
lappend summary "eco: cells [dict get $touched added] added, [dict get $touched removed] removed,\
 [dict get $touched resized] resized, [dict get $touched moved] moved; $rerouted nets rerouted"
unset start_pins

# routing of the touched nets
global_route -end_incremental -congestion_report_file [stage_path reports/eco_congestion.rpt]
detailed_route -output_drc [stage_path reports/eco_route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
check_antennas -report_file [stage_path reports/eco_antenna.rpt]

# fill and supplies
filler_placement $fill_cells
global_connect
check_placement

# The layout is written before extraction, which drops the router's patches.
write_db [stage_path 6_final.odb]
write_def [stage_path fde.def]
write_verilog -remove_cells $netlist_physical_cells [stage_path fde.v]

read_extracted 6_final.spef
lappend summary {*}[report_timing_state eco]
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_mix eco

set ir_stage eco
source [file join [file dirname [info script]] .. flow ir_estimate.tcl]
lappend summary {*}[lmap line $ir_summary {regsub {^ir:} $line "eco: drop"}]

set stream [open [stage_path reports/eco_summary.txt] w]
puts $stream [join $summary \n]
close $stream
puts [join $summary \n]
