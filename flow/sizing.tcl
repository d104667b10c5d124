source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_kit_lefs
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# areas from the netlist, in um2
set dbu [$block getDbUnitsPerMicron]
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^(DFFHQNx[0-9]+)_} [$master getName] -> flop] && [dict exists $scan_twins $flop]} {
    set twin [$db findMaster [dict get $scan_twins $flop]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr flops
  }
}

# core of the given aspect, with the square keep-out taken off the usable area
set load [expr {($cell_area + $scan_growth + $macro_area) / $target_utilization}]
set height [expr {sqrt($load / ($aspect_ratio - $keepout_share * $keepout_share))}]
set height [expr {round($height / $row_height) * $row_height}]
set width [expr {round($height * $aspect_ratio / $site_width) * $site_width}]
set usable [expr {$width * $height - pow($height * $keepout_share, 2)}]
set utilization [expr {($cell_area + $scan_growth + $macro_area) / $usable}]

set fd [open $outline_file w]
puts $fd [format "set core_width %.3f" $width]
puts $fd [format "set core_height %.3f" $height]
puts $fd [format "set sized_cell_area %.1f" $cell_area]
puts $fd [format "set sized_scan_growth %.1f" $scan_growth]
puts $fd [format "set sized_macro_area %.1f" $macro_area]
puts $fd [format "set sized_utilization %.4f" $utilization]
close $fd

puts [format "cells %.1f um2, scan growth %.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $scan_growth $flops $macro_area]
puts [format "core %.3f x %.3f um, keep-out %.3f um, utilization %.4f" \
  $width $height [expr {$height * $keepout_share}] $utilization]
