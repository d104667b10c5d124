# removed cells

proc is_banned {name} {
  foreach pattern $::banned_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_allowed {name} {
  if {[is_banned $name]} {
    return 0
  }
  foreach pattern $::layout_dont_use {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc banned_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The updated Liberty lacks the removed cells, so their pins and functions come from the table
# that the kit update writes beside it.
proc read_removed_functions {path} {
  set ::removed_functions [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] name inputs output function
    dict set ::removed_functions $name [list $inputs [list $output] [list $function]]
  }
  close $stream
}

# pins of a library cell as {inputs outputs functions}, inputs sorted by name
proc cell_pins {name} {
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {$cell eq ""} {
    if {[info exists ::removed_functions] && [dict exists $::removed_functions $name]} {
      return [dict get $::removed_functions $name]
    }
    return {}
  }
  set inputs {}
  set outputs {}
  set functions {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set function [$port function]
    if {$function eq ""} {
      lappend inputs [$port bus_name]
    } else {
      lappend outputs [$port bus_name]
      lappend functions $function
    }
  }
  $iterator finish
  return [list [lsort $inputs] $outputs $functions]
}

proc cell_area {name} {
  if {![dict exists $::cell_areas $name]} {
    dict set ::cell_areas $name [get_property [lindex [get_lib_cells */$name] 0] area]
  }
  return [dict get $::cell_areas $name]
}
set cell_areas [dict create]

# a Liberty function on 0 and 1 values, given as a dict of pin values
proc evaluate {function values} {
  set expression [string map {* && + ||} $function]
  set expression [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]}]
  return [expr [subst -nobackslashes -novariables $expression]]
}

# every input combination of the pins, as dicts
proc combinations {pins} {
  set rows {}
  for {set index 0} {$index < (1 << [llength $pins])} {incr index} {
    set row {}
    set bit 0
    foreach pin $pins {
      dict set row $pin [expr {($index >> $bit) & 1}]
      incr bit
    }
    lappend rows $row
  }
  return $rows
}

proc same_function {name other} {
  lassign [cell_pins $name] inputs outputs functions
  lassign [cell_pins $other] other_inputs other_outputs other_functions
  if {$inputs ne $other_inputs || $outputs ne $other_outputs || [llength $outputs] != 1} {
    return 0
  }
  foreach row [combinations $inputs] {
    if {[evaluate [lindex $functions 0] $row] != [evaluate [lindex $other_functions 0] $row]} {
      return 0
    }
  }
  return 1
}

# allowed cells of one stem and flavor, smallest first
proc allowed_cells {pattern} {
  set names {}
  foreach cell [get_lib_cells -quiet */$pattern] {
    set name [get_name $cell]
    if {[is_allowed $name] && $name ni $names} {
      lappend names $name
    }
  }
  return [lsort -command {apply {{a b} {expr {[cell_area $a] < [cell_area $b] ? -1 : [cell_area $a] > [cell_area $b]}}}} $names]
}

# Registers, latches and clock gates keep their name and change flavor, LVT first as in the
# flow. A gate takes the smallest allowed cell of its own function and pins, same flavor first.
proc swap_target {name} {
  regexp {^(.*)_ASAP7_75t_(\w+)$} $name -> stem flavor
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} $stem]} {
    foreach other {L R SL} {
      set candidate ${stem}_ASAP7_75t_$other
      if {[is_allowed $candidate] && [llength [get_lib_cells -quiet */$candidate]]} {
        return $candidate
      }
    }
    return {}
  }
  lassign [cell_pins $name] inputs
  foreach pattern [list *_ASAP7_75t_$flavor *] {
    foreach candidate [allowed_cells $pattern] {
      if {[lindex [cell_pins $candidate] 0] eq $inputs && [same_function $name $candidate]} {
        return $candidate
      }
    }
  }
  return {}
}

# An AOI or OAI cell with a three-input leg becomes the AO or OA cell of the same legs and an
# inverter. Where the kit has no such cell, the three-input leg goes into an AND3 (OR3 for OAI) and
# its output joins the other legs as one more single input of an allowed AOI, OAI, NOR or NAND.
# Returns {first first_pins second second_pins}: for the inputs of each cell in name order, the
# pin of the replaced cell that feeds it, {} for the net between the two.
proc split_target {name} {
  if {![regexp {^(AOI|OAI)(\d+)x\w+_ASAP7_75t_(\w+)$} $name -> kind legs flavor]} {
    return {}
  }
  set inputs [lindex [cell_pins $name] 0]
  set plain [expr {$kind eq "AOI" ? "AO" : "OA"}]
  set first [lindex [allowed_cells ${plain}${legs}x*_ASAP7_75t_$flavor] 0]
  if {$first ne ""} {
    return [list $first $inputs INVx1_ASAP7_75t_$flavor {{}}]
  }
  if {[string index $legs 0] ne "3" || [string first 3 [string range $legs 1 end]] >= 0} {
    return {}
  }
  set rest [string range $legs 1 end]1
  if {[regexp {^1+$} $rest]} {
    set stem [expr {$kind eq "AOI" ? "NOR" : "NAND"}][string length $rest]
  } else {
    set stem $kind$rest
  }
  set first [lindex [allowed_cells [expr {$kind eq "AOI" ? "AND3" : "OR3"}]x*_ASAP7_75t_$flavor] 0]
  set second [lindex [allowed_cells ${stem}x*_ASAP7_75t_$flavor] 0]
  if {$first eq "" || $second eq ""} {
    return {}
  }
  return [list $first [lrange $inputs 0 2] $second [concat [lrange $inputs 3 end] {{}}]]
}

# the pair's function against the cell's own, over every input combination
proc split_matches {name first first_pins second second_pins} {
  lassign [cell_pins $name] inputs outputs functions
  lassign [cell_pins $first] first_inputs first_outputs first_functions
  lassign [cell_pins $second] second_inputs second_outputs second_functions
  if {[llength $first_pins] != [llength $first_inputs] || [llength $second_pins] != [llength $second_inputs]
      || [lsort [concat $first_pins $second_pins]] ne [lsort [concat $inputs {{}}]]} {
    return 0
  }
  foreach row [combinations $inputs] {
    set inner {}
    foreach pin $first_pins first_pin $first_inputs {
      dict set inner $first_pin [dict get $row $pin]
    }
    set middle [evaluate [lindex $first_functions 0] $inner]
    set outer {}
    foreach pin $second_pins second_pin $second_inputs {
      dict set outer $second_pin [expr {$pin eq "" ? $middle : [dict get $row $pin]}]
    }
    if {[evaluate [lindex $second_functions 0] $outer] != [evaluate [lindex $functions 0] $row]} {
      return 0
    }
  }
  return 1
}

proc place_beside {inst reference offset} {
  set box [$reference getBBox]
  $inst setOrient [$reference getOrient]
  $inst setLocation [expr {[$box xMin] + $offset}] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Replace every banned instance. Returns a dict of counts: found, swapped, split, added, removed.
proc replace_banned {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set counts [dict create found 0 swapped 0 split 0 added 0 removed 0]
  set plans [dict create]
  set serial 0
  foreach inst [banned_insts] {
    dict incr counts found
    set name [[$inst getMaster] getName]
    if {![dict exists $plans $name]} {
      set target [swap_target $name]
      if {$target ne ""} {
        dict set plans $name [list swap $target]
      } else {
        set pair [split_target $name]
        if {$pair eq "" || ![split_matches $name {*}$pair]} {
          error "no allowed replacement for $name ([$inst getName])"
        }
        dict set plans $name [list split {*}$pair]
      }
      puts "eco: $name -> [lrange [dict get $plans $name] 1 end]"
    }
    set plan [dict get $plans $name]

    if {[lindex $plan 0] eq "swap"} {
      if {![$inst swapMaster [$db findMaster [lindex $plan 1]]]} {
        error "swapMaster failed on [$inst getName]"
      }
      dict incr counts swapped
      continue
    }

    lassign $plan - first first_pins second second_pins
    incr serial
    set first_inst [odb::dbInst_create $block [$db findMaster $first] eco_split_${serial}_a]
    set second_inst [odb::dbInst_create $block [$db findMaster $second] eco_split_${serial}_b]
    set middle [odb::dbNet_create $block eco_split_${serial}_net]
    foreach {cell pins} [list $first_inst $first_pins $second_inst $second_pins] {
      foreach pin $pins cell_pin [lindex [cell_pins [[$cell getMaster] getName]] 0] {
        set net [expr {$pin eq "" ? $middle : [[$inst findITerm $pin] getNet]}]
        if {$net ne "NULL"} {
          [$cell findITerm $cell_pin] connect $net
        }
      }
    }
    [$first_inst findITerm [lindex [cell_pins $first] 1 0]] connect $middle
    set output [[$inst findITerm [lindex [cell_pins $name] 1 0]] getNet]
    place_beside $first_inst $inst 0
    place_beside $second_inst $inst [[$first_inst getMaster] getWidth]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      [$second_inst findITerm [lindex [cell_pins $second] 1 0]] connect $output
    }
    dict incr counts split
    dict incr counts added 2
    dict incr counts removed
  }
  return $counts
}

proc inst_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# every signal net as its pins, their cells and places, to find the nets that an ECO touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Legalize with every standard cell that kept its master locked, so that only new and resized
# cells move, and unlock them again after.
proc legalize_changed {start_states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_states $name]} {
      continue
    }
    if {[lindex [dict get $start_states $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# cells added, removed, resized and moved since the start, fill aside
proc touched_cells {start_states} {
  set end_states [inst_states]
  set touched [dict create added 0 removed 0 resized 0 moved 0]
  dict for {name state} $end_states {
    if {![dict exists $start_states $name]} {
      dict incr touched added
      continue
    }
    set before [dict get $start_states $name]
    if {[lindex $before 0] ne [lindex $state 0]} {
      dict incr touched resized
    } elseif {[lrange $before 1 2] ne [lrange $state 1 2]} {
      dict incr touched moved
    }
  }
  dict for {name state} $start_states {
    if {![dict exists $end_states $name] && ![string match FILLER* [lindex $state 0]]} {
      dict incr touched removed
    }
  }
  return $touched
}

# drop the wires of every net whose pins changed, so that the router connects it again
proc destroy_touched_wires {start_pins} {
  set block [ord::get_db_block]
  set count 0
  dict for {name pins} [net_pins] {
    if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}
