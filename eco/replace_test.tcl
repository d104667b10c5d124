source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $threads
source [file join [file dirname [info script]] edits.tcl]

set kit_dir [setting_from_env FDE_KIT build/kit]
set start [setting_from_env FDE_ECO_START build/fde/6_final.odb]
read_removed_functions $kit_dir/removed_functions.tsv
foreach lib $slow_libs {
  set name [file tail $lib]
  if {[string match asap7sc7p5t_* $name]} {
    set lib [file join $kit_dir lib [regsub {\.gz$} $name {}]]
  }
  read_liberty $lib
}
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

# each kind of replacement: a swap of flavor or drive, a split into the AO or OA cell and an
# inverter, and a split with the three-input leg in an AND3 or OR3
set swaps {
  INVx1_ASAP7_75t_R INVxp33_ASAP7_75t_R INVx1_ASAP7_75t_R
  INVx1_ASAP7_75t_SL INVxp67_ASAP7_75t_SL INVx1_ASAP7_75t_SL
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_L
  DFFASRHQNx1_ASAP7_75t_L DFFASRHQNx1_ASAP7_75t_SL DFFASRHQNx1_ASAP7_75t_L
  DLLx1_ASAP7_75t_L DLLx1_ASAP7_75t_SL DLLx1_ASAP7_75t_L
}

# the clock gates' drive strengths follow the layout, so the gate swap takes the first one found
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICGx*_ASAP7_75t_L $master]} {
    lappend swaps $master [regsub {_L$} $master _SL] $master
    break
  }
}
set splits {
  AOI31xp33_ASAP7_75t_R {AO31x2_ASAP7_75t_R INVx1_ASAP7_75t_R}
  OAI33xp33_ASAP7_75t_L {OA33x2_ASAP7_75t_L INVx1_ASAP7_75t_L}
  AOI333xp33_ASAP7_75t_R {AO333x1_ASAP7_75t_R INVx1_ASAP7_75t_R}
  AOI311xp33_ASAP7_75t_R {AND3x1_ASAP7_75t_R NOR3xp33_ASAP7_75t_R}
  OAI321xp33_ASAP7_75t_SL {OR3x1_ASAP7_75t_SL OAI211xp5_ASAP7_75t_SL}
}

# the function check must refuse a pair that is not the cell
result [expr {![split_matches AOI31xp33_ASAP7_75t_R AO31x2_ASAP7_75t_R {A1 A2 A3 B} BUFx2_ASAP7_75t_R {{}}]}] \
  "AOI31 as AO31 and a buffer is refused"
result [expr {![split_matches AOI311xp33_ASAP7_75t_R AND3x1_ASAP7_75t_R {A1 A2 A3} NAND3xp33_ASAP7_75t_R {B C {}}]}] \
  "AOI311 as AND3 and NAND3 is refused"

# plant the swaps on cells of the allowed master, the splits as new cells on existing nets
set planted {}
set sources {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {allowed banned expected} $swaps {
    if {$master eq $allowed && ![dict exists $planted $banned]} {
      $inst swapMaster [$db findMaster $banned]
      dict set planted $banned [list [$inst getName] $expected]
    }
  }
  if {[string match NAND2xp5_* $master] && [llength $sources] < 9} {
    lappend sources [[$inst findITerm Y] getNet]
    set anchor $inst
  }
}
set serial 0
foreach {banned expected} $splits {
  set inst [odb::dbInst_create $block [$db findMaster $banned] planted_[incr serial]]
  set pins [cell_pins $banned]
  foreach pin [lindex $pins 0] net $sources {
    if {$pin ne ""} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm [lindex $pins 1 0]] connect [odb::dbNet_create $block planted_${serial}_y]
  place_beside $inst $anchor 0
  dict set planted $banned [list planted_$serial $expected]
}
result [expr {[dict size $planted] == [llength $swaps] / 3 + [llength $splits] / 2}] \
  "planted [dict size $planted] banned cells: [dict keys $planted]"
write_def [stage_path planted.def]
set found [llength [banned_insts]]
result [expr {$found == [dict size $planted]}] "the search finds $found banned cells"

# replacement and legalization
set start_states [inst_states]
remove_fillers
set counts [replace_banned]
puts "replaced: $counts"
result [expr {[llength [banned_insts]] == 0}] "no banned cell is left"
dict for {banned plan} $planted {
  lassign $plan name expected
  set inst [$block findInst $name]
  if {[llength $expected] == 1} {
    result [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq $expected}] "$banned became $expected"
    continue
  }
  set output [$block findNet ${name}_y]
  set driver {}
  set inner {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match eco_split_* [$net getName]]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set inner [[$other getInst] getMaster]
        }
      }
    }
  }
  set pair [list [expr {$inner eq "" ? "" : [$inner getName]}] [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]]
  result [expr {$inst eq "NULL" && $pair eq $expected}] "$banned became $pair"
}
legalize_changed $start_states
set touched [touched_cells $start_states]
puts "touched: $touched"
result [expr {[dict get $touched moved] == 0}] "legalization moved no cell that kept its master"

write_def [stage_path replaced.def]
if {$failures} {
  puts "REPLACE TEST FAIL: $failures"
  exit 1
}
puts "REPLACE TEST PASS"
