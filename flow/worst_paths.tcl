source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# one corner a session, so that the other corner's delays cannot mix into clock latencies
set corner [setting_from_env FDE_CORNER slow]
set layout [setting_from_env FDE_PATHS_DEF [stage_path fde.def]]
set spef [setting_from_env FDE_PATHS_SPEF [stage_path 6_final.spef]]
set output [setting_from_env FDE_PATHS_OUT [stage_path reports/worst_paths_$corner.json]]

foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}
read_kit_lefs
read_def $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef

set side [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format json > $output
# the kit's libraries give time in ps
puts [format "worst %s slack at %s: %.1f ps" $side $corner [sta::worst_slack -$side]]
