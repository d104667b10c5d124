# cells, area and threshold mix of the standing design, also written to reports/STAGE_cells.txt
proc report_cell_mix {stage} {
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
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* $name] || [string match FILLER* $name]} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    foreach pattern $::banned_cells {
      if {[string match $pattern $name]} {
        lappend banned [$inst getName]
        break
      }
    }
  }
  set usable [expr {$::core_width * $::core_height - $::keepout_side * $::keepout_side}]
  set lines [list \
    [format "%s: %d cells, %.1f um2 of cells, %.1f um2 of macros" $stage $cells $cell_area $macro_area] \
    [format "%s: utilization %.1f%% of the core less the keep-out" $stage [expr {100 * ($cell_area + $macro_area) / $usable}]] \
    [format "%s: SLVT %.1f%% of cells" $stage [expr {100.0 * $slvt / max(1, $cells)}]] \
    "$stage: [llength $banned] banned cells [lrange $banned 0 9]"]
  file mkdir [stage_path reports]
  set stream [open [stage_path reports/${stage}_cells.txt] w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
