source [file join [file dirname [info script]] .. flow settings.tcl]

# the last layout the flow wrote, timed in the functional mode with scan_en held low
set layout ""
foreach stage {fde 4_cts 3_place} {
  if {$layout eq "" && [file exists [stage_path $stage.def]]} {
    set layout [stage_path $stage.def]
    set last_stage $stage
  }
}
set layout [setting_from_env FDE_GATE_DEF $layout]
if {$layout eq "" || ![file exists $layout]} {
  puts "GATE FAIL: no layout in [stage_path {}]"
  exit 1
}
set routed [expr {[file tail $layout] eq "fde.def"}]
set clock_built [expr {$routed || [file tail $layout] eq "4_cts.def"}]
set pending_file [setting_from_env FDE_PENDING signoff/pending]
puts "gate on $layout"

read_kit_lefs
read_libraries
read_def $layout
if {$clock_built} {
  set ::clock_tree_built 1
}
# the functional mode as sign-off times it, with scan_en held low
read_sdc $sdc_file
source $platform_dir/setRC.tcl
if {$clock_built} {
  set_propagated_clock [all_clocks]
}
# a routed layout is timed on the flow's extracted wires, an earlier one on placement estimates
set spef [stage_path 6_final.spef]
if {$routed && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set failures {}
proc judge {key ok figure} {
  global failures
  if {$ok} {
    puts "PASS $key: $figure"
  } else {
    puts "FAIL $key: $figure"
    lappend failures $key
  }
}

# timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
judge flow_setup [expr {$setup >= 0}] [format "worst setup slack %.1f ps, total %.1f ps" $setup $tns]
judge flow_hold [expr {$hold >= 0}] [format "worst hold slack %.1f ps" $hold]

with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
# A synchronizer's first stage samples a reset pin on purpose. The constraints bound that wire with
# set_max_delay alone, which the timer here lists as unconstrained and sign-off times, so it is not counted.
set unconstrained 0
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne "" && ![regexp -nocase {^\s*(warning|unconstrained endpoints|unclocked)} $line]
      && ![regexp {\.stage1(\[[0-9]+\])?(\$\S*|_reg\S*)?/D$} [string trim $line]]} {
    incr unconstrained
  }
}
judge flow_unconstrained [expr {$unconstrained == 0}] "$unconstrained lines from check_setup (unconstrained, unclocked, loops)"

# placement and supplies
set unplaced 0
set unpowered 0
set macro_faults 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    set orient [$inst getOrient]
    if {!$inside || ($orient ne "R0" && $orient ne "MY")} {
      incr macro_faults
    }
  }
}
judge flow_unplaced [expr {$unplaced == 0}] "$unplaced unplaced instances"
judge flow_supply [expr {$unpowered == 0}] "$unpowered unconnected supply pins"
judge flow_macros [expr {$macro_faults == 0}] "$macro_faults macros outside the die or not N or FN"

# wiring, once routed
if {$routed} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  judge flow_unrouted [expr {$unrouted == 0}] "$unrouted unrouted nets"
  # the router writes one entry per violation, and an empty report when there is none
  set drc_file [setting_from_env FDE_GATE_DRC [stage_path reports/route_drc.rpt]]
  if {![file exists $drc_file]} {
    judge flow_drc 0 "no router violation report at $drc_file"
  } else {
    set report [read [open $drc_file]]
    set count [regexp -all -line {^\s*violation type:} $report]
    if {$count == 0 && [string trim $report] ne ""} {
      judge flow_drc 0 "unread lines in $drc_file"
    } else {
      judge flow_drc [expr {$count == 0}] "$count router violations in $drc_file"
    }
  }
}

# misses listed in the pending file stand open; any other fails the gate
set listed {}
if {[file exists $pending_file]} {
  foreach line [split [read [open $pending_file]] "\n"] {
    if {[regexp {^\s*([A-Za-z0-9_]+)\s} $line -> key]} {
      lappend listed $key
    }
  }
}
set unlisted {}
foreach key $failures {
  if {$key ni $listed} {
    lappend unlisted $key
  }
}
if {[llength $unlisted]} {
  puts "GATE FAIL: not in $pending_file: $unlisted"
  exit 1
}
puts "GATE PASS ([llength $failures] open items listed)"
