source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db [stage_path 2_1_floorplan.odb]
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# the scan twins have different pins, so each flop is rebuilt under its own name
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(DFFHQNx[0-9]+)_} [$master getName] -> flop]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend left "[$master getName] [$inst getName]"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $flop]]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flip-flops now scan flops, [llength $left] other flip-flops and latches"
foreach line [lsort $left] {
  puts "  not scanned: $line"
}

write_stage 2_2_scan_swap
