# static drop on both rails, fed at the bumps
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir [stage_path reports]

# sign-off takes M8 and M9 at the sheet resistance of M7, since the kit's LEF gives them none
foreach {layer ohms} $upper_layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

# power from the workload map of a sign-off power run: macros by name, standard cells by bin,
# each bin's power shared among the cells placed in it by area
set map_bins {}
set map_macros {}
if {[file exists $power_map]} {
  set stream [open $power_map]
  while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string match "kind,*" $line]} {
      continue
    }
    lassign [split $line ,] kind name x y size power
    if {$kind eq "macro"} {
      dict set map_macros $name $power
    } else {
      dict set map_bins [expr {int(round($x / $size))}],[expr {int(round($y / $size))}] $power
      set bin_size $size
    }
  }
  close $stream
}

set cell_area {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    # the specified macro power comes on top of what the macro's Liberty gives, as in sign-off
    set plain [string map {\\ {}} $name]
    set power [dict get $macro_power [$master getName]]
    if {[dict exists $map_macros $plain]} {
      set power [expr {$power + [dict get $map_macros $plain]}]
    }
    set_pdnsim_inst_power -inst $name -power $power
    continue
  }
  if {[dict size $map_bins] == 0 || [lsearch -exact $netlist_physical_cells [$master getName]] >= 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [expr {int($x / $dbu / $bin_size)}],[expr {int($y / $dbu / $bin_size)}]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  dict lappend cells $key [list $name $area]
  dict set cell_area $key [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] + $area : $area}]
}
# a cell in a bin that held no power in that run gets none, not the timer's default activity
set placed_power 0.0
dict for {key bin_cells} $cells {
  set power [expr {[dict exists $map_bins $key] ? [dict get $map_bins $key] : 0.0}]
  set area [dict get $cell_area $key]
  foreach cell $bin_cells {
    lassign $cell name cell_share
    set_pdnsim_inst_power -inst $name -power [expr {$power * $cell_share / $area}]
  }
  set placed_power [expr {$placed_power + $power}]
}
if {[dict size $map_bins] > 0} {
  set map_power 0.0
  dict for {key power} $map_bins {
    set map_power [expr {$map_power + $power}]
  }
  puts [format "ir: workload map %s, %.1f of %.1f mW of cell power placed on cells" \
    [file tail $power_map] [expr {1e3 * $placed_power}] [expr {1e3 * $map_power}]]
}


# bump feed points, as flow/bumps.py writes them for sign-off too
set bumps [stage_path bumps.csv]
if {![file exists $bumps]} {
  error "no bump feed points in $bumps"
}
set ir_summary {}
foreach net {VDD VSS} volts [list $supply_volts 0.0] {
  set sources [stage_path reports/${ir_stage}_bumps_$net.src]
  set stream [open $bumps]
  set points {}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] point_net x y width
    if {$point_net eq $net} {
      lappend points [format "%s, %s, %s, %.3f" $x $y $width $volts]
    }
  }
  close $stream
  set stream [open $sources w]
  puts $stream [join $points \n]
  close $stream
  set points [llength $points]

  set voltages [stage_path reports/${ir_stage}_ir_$net.csv]
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages

  # worst instance, to tell where the grid is short
  set stream [open $voltages]
  gets $stream
  set worst {0 {} 0 0}
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] name pin layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop [string trim $name] $x $y]
    }
  }
  close $stream
  lassign $worst drop name x y
  set line [format "ir: %s %.2f%% (%.1f mV) at %s (%.1f, %.1f), %d source points" $net \
    [expr {100 * $drop / $supply_volts}] [expr {1e3 * $drop}] $name $x $y $points]
  puts $line
  lappend ir_summary $line
}
set stream [open [stage_path reports/${ir_stage}_ir.txt] w]
puts $stream [join $ir_summary \n]
close $stream
