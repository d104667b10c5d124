# static drop on both rails, fed at the bumps, with the macros at their planned power
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir [stage_path reports]

# sign-off takes M8 and M9 at the sheet resistance of M7, since the kit's LEF gives them none
foreach {layer ohms} $upper_layer_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# vertical M9 straps of a net, as {x width low high} in um
proc m9_straps {net} {
  set straps {}
  set m9 [$::tech findLayer M9]
  foreach swire [[$::block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} {
        continue
      }
      lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $::dbu}] \
        [expr {double([$wire xMax] - [$wire xMin]) / $::dbu}] \
        [expr {double([$wire yMin]) / $::dbu}] [expr {double([$wire yMax]) / $::dbu}]]
    }
  }
  return [lsort -real -index 0 $straps]
}

# Each bump column stands on the strap of its rail nearest the nominal column, and each bump feeds
# every strap of its rail under its footprint at points 4 um apart. VDD starts half a pitch in, VSS a
# whole pitch, so the two rails are half a pitch apart both ways. This is how sign-off reads the bumps.
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set ir_summary {}
foreach net {VDD VSS} volts [list $supply_volts 0.0] offset [list [expr {$bump_pitch / 2}] $bump_pitch] {
  set straps [m9_straps $net]
  set sources [stage_path reports/${ir_stage}_bumps_$net.src]
  set stream [open $sources w]
  set last -1
  set points 0
  for {set column $offset} {$column + $bump_size / 2 <= $die_x} {set column [expr {$column + $bump_pitch}]} {
    set bump_x [lindex [lsort -real -index 1 [lmap strap $straps {list [lindex $strap 0] [expr {abs([lindex $strap 0] - $column)}]}]] 0 0]
    if {$bump_x eq "" || $bump_x == $last} {
      continue
    }
    set last $bump_x
    for {set bump_y $offset} {$bump_y + $bump_size / 2 <= $die_y} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      foreach strap $straps {
        lassign $strap x width low high
        if {abs($x - $bump_x) > $bump_size / 2} {
          continue
        }
        for {set y [expr {$bump_y - $bump_size / 2}]} {$y <= $bump_y + $bump_size / 2} {set y [expr {$y + $bump_point_step}]} {
          if {$y >= $low && $y <= $high} {
            puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $volts]
            incr points
          }
        }
      }
    }
  }
  close $stream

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
