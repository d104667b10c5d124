source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_libraries
read_db [stage_path 3_2_scan.odb]
read_sdc $sdc_file

# scan_en changes only in shift, at 10 ns, where the shift mode times it. Held to the functional
# period, its tree to every scan flop would be built for speed.
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use [concat $banned_cells $layout_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers

# placement with the chains in, then repair and legalization
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# scan_en gets its buffer tree here, also where the SDC holds it by case analysis
repair_design -case_ports
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# timing at the slow corner, clocks still ideal
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# utilization and cell mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set banned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
  foreach pattern $banned_cells {
    if {[string match $pattern $name]} {
      lappend banned [$inst getName]
      break
    }
  }
}
set usable [expr {$core_width * $core_height - $keepout_side * $keepout_side}]
puts [format "placed: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cells $cell_area $macro_area]
puts [format "placed: utilization %.1f%% of the core less the keep-out" [expr {100 * ($cell_area + $macro_area) / $usable}]]
puts [format "placed: SLVT %.1f%% of cells" [expr {100.0 * $slvt / max(1, $cells)}]]
puts "placed: [llength $banned] banned cells [lrange $banned 0 9]"

# scan_en tree
proc buffer_tree {net depth} {
  set buffers 0
  set sinks 0
  set deepest $depth
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [buffer_tree [$output getNet] [expr {$depth + 1}]] below_buffers below_sinks below_depth
        incr buffers [expr {$below_buffers + 1}]
        incr sinks $below_sinks
        set deepest [expr {max($deepest, $below_depth)}]
      }
    }
  }
  return [list $buffers $sinks $deepest]
}
lassign [buffer_tree [[$block findBTerm scan_en] getNet] 0] buffers sinks depth
puts "placed: scan_en reaches $sinks pins through $buffers buffers in $depth levels"

write_stage 3_place

# rough drop: bumps on every other M9 strap of each rail, 50 um apart, at the macros' planned power
foreach {layer resistance} $upper_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach {net volts shift} [list VDD $supply_volts 0.0 VSS 0.0 [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  set sources [stage_path bumps_$net.src]
  set fd [open $sources w]
  set step [expr {max(1, int(round($bump_pitch / ([lindex $straps 1] - [lindex $straps 0]))))}]
  for {set index 0} {$index < [llength $straps]} {incr index $step} {
    for {set y [expr {$core_margin + $bump_pitch / 4 + $shift}]} {$y < $core_margin + $core_height} {set y [expr {$y + $bump_pitch}]} {
      puts $fd [format "%.3f, %.3f, %.1f, %.3f" [lindex $straps $index] $y $bump_size $volts]
    }
  }
  close $fd
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources
}
