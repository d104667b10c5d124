source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db [stage_path 3_1_global.odb]
set block [ord::get_db_block]
set lockup [[ord::get_db] findMaster $lockup_master]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
          break
        }
      }
    }
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create $::block "[plain_name $inst]_scan_qn"]
    $pin connect $net
  }
  return [$pin getNet]
}

# scan flops with place and clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y [clock_port [$inst findITerm CLK]]]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
set unclocked [llength [lsearch -all -exact -index 3 $flops ""]]
if {$unclocked > 0} {
  puts "scan chains: $unclocked scan flops have no clock port behind them"
}

# chain segments of hardened lanes, each standing in a chain of its own that takes fewer of the top's flops
set segments {}
if {[info exists lane_segments]} {
  foreach {path segment_chains} $lane_segments {
    set lane NULL
    foreach inst [$block getInsts] {
      if {[plain_name $inst] eq $path} {
        set lane $inst
      }
    }
    if {$lane eq "NULL"} {
      error "no lane $path in the design"
    }
    foreach chain $segment_chains segment {0 1 2 3} {
      dict set segments $chain [list $lane $segment]
    }
  }
}
set total [expr {$count + [dict size $segments] * [expr {[info exists lane_segment_flops] ? $lane_segment_flops : 0}]}]
set bounds {0}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  if {[dict exists $segments $chain]} {
    set share [expr {$share - $lane_segment_flops}]
  }
  lappend bounds [expr {[lindex $bounds end] + $share}]
}
lset bounds end $count

# one vertical slice per chain, west to east, run up its west half and down its east half
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [lindex $bounds $chain]
  set last [expr {[lindex $bounds [expr {$chain + 1}]] - 1}]
  set slice [lrange $flops $first $last]
  set middle [expr {[llength $slice] / 2}]
  set up [lsort -integer -index 2 [lrange $slice 0 [expr {$middle - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $slice $middle end]]
  set order [concat $up $down]

  # flops of other clocks go in one run where the path first meets them, so the chain crosses twice at most
  set home [lindex $order 0 3]
  set meet [lsearch -not -exact -index 3 $order $home]
  if {$meet >= 0} {
    set own [lsearch -all -inline -exact -index 3 $order $home]
    set others [lsearch -all -inline -not -exact -index 3 $order $home]
    set order [concat [lrange $own 0 [expr {$meet - 1}]] $others [lrange $own $meet end]]
  }

  # A chain that starts in a lane segment goes on from the segment's scan_out pin, so it starts at the flop
  # nearest that pin and runs round its slice from there. That flop runs on the lane's clock, because a path
  # from the lane to the other clock's tree counts in the skew between the levels.
  if {[dict exists $segments $chain]} {
    lassign [dict get $segments $chain] lane segment
    lassign [[$lane findITerm "scan_out\[$segment\]"] getAvgXY] found pin_x pin_y
    set lane_clock [clock_port [$lane findITerm clk]]
    set nearest {}
    set start 0
    set position 0
    foreach flop $order {
      set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
      if {[lindex $flop 3] eq $lane_clock && ($nearest eq {} || $distance < $nearest)} {
        set nearest $distance
        set start $position
      }
      incr position
    }
    set order [concat [lrange $order $start end] [lrange $order 0 [expr {$start - 1}]]]
  }
  lappend chains $order
}

# a chain must not end on the first stage of a synchronizer, which would feed scan_out straight
set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set end [expr {[llength $order] - 1}]
  if {![regexp $sync_first_stage [plain_name [lindex $order $end 0]]]} {
    continue
  }
  for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
    if {![regexp $sync_first_stage [plain_name [lindex $order $other 0]]]} {
      break
    }
  }
  set swap [lindex $order $other]
  lset order $other [lindex $order $end]
  lset order $end $swap
  lset chains $chain $order
  incr moved
}

# The first stage of a synchronizer may feed its second stage alone, so the second stage follows it in the
# chain. The flop that stood there takes the second stage's old place, which keeps every chain's length.
proc chain_find {chains name} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position 0
    foreach flop [lindex $chains $chain] {
      if {[plain_name [lindex $flop 0]] eq $name} {
        return [list $chain $position]
      }
      incr position
    }
  }
  return {}
}

set paired 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  for {set position 0} {$position < [llength [lindex $chains $chain]]} {incr position} {
    set name [plain_name [lindex $chains $chain $position 0]]
    if {![regexp $sync_first_stage $name]} {
      continue
    }
    if {$position == [llength [lindex $chains $chain]] - 1} {
      error "synchronizer stage $name ends chain $chain"
    }
    regsub {\.stage1(\[[0-9]+\])?} $name {.q\1} partner
    set found [chain_find $chains $partner]
    if {$found eq {}} {
      error "no second stage $partner for $name"
    }
    lassign $found partner_chain partner_position
    set next [expr {$position + 1}]
    if {$partner_chain == $chain && $partner_position == $next} {
      continue
    }
    set moved_flop [lindex $chains $chain $next]
    lset chains $chain $next [lindex $chains $partner_chain $partner_position]
    lset chains $partner_chain $partner_position $moved_flop
    incr paired
  }
}

# stitch, with a lockup latch wherever the chain changes clock
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  set previous {}
  set order [lindex $chains $chain]
  set first_feed [$scan_in getNet]

  # the RTL joins the port to the lane segment's scan_in pin; the chain goes on from its scan_out pin, which
  # ends on the lane's own lockup latch
  if {[dict exists $segments $chain]} {
    lassign [dict get $segments $chain] lane segment
    if {[[$lane findITerm "scan_in\[$segment\]"] getNet] ne [$scan_in getNet]} {
      error "scan_in\[$chain\] does not reach segment $segment of [plain_name $lane] in the netlist"
    }
    set lane_out [$lane findITerm "scan_out\[$segment\]"]
    if {[$lane_out getNet] eq "NULL"} {
      $lane_out connect [odb::dbNet_create $block "scan_lane_${chain}_q"]
    }
    set first_feed [$lane_out getNet]
  }
  foreach flop $order {
    lassign $flop inst x y clock

    if {$previous eq {}} {
      set feed $first_feed
    } else {
      lassign $previous last_inst last_x last_y last_clock
      set feed [output_net $last_inst]
      if {$last_clock ne $clock} {
        set latch [odb::dbInst_create $block $lockup "scan_lockup_${chain}_$lockups"]
        [$latch findITerm D] connect $feed
        [$latch findITerm CLK] connect [[$last_inst findITerm CLK] getNet]
        set feed [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $feed
        $latch setLocation [expr {($x + $last_x) / 2}] [expr {($y + $last_y) / 2}]
        $latch setPlacementStatus PLACED
        incr lockups
      }
    }
    [$inst findITerm SI] connect $feed
    set previous $flop
  }

  # scan_out leaves its tie cell for the last flop of the chain
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect [output_net [lindex $previous 0]]
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach pin [$old getITerms] {
      set driver [$pin getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

global_connect

set lengths {}
foreach order $chains {
  lappend lengths [llength $order]
}
puts "scan chains: $scan_chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $count in all"
puts "scan chains: $lockups lockup latches, $moved chain ends moved off a synchronizer, $paired synchronizer stages paired"

write_stage 3_2_scan
