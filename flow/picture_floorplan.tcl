source [file join [file dirname [info script]] settings.tcl]

set width [setting_from_env FDE_PICTURE_WIDTH 900]
set picture [file normalize [setting_from_env FDE_PICTURE [stage_path fde_floorplan.png]]]
set def_file [setting_from_env FDE_PICTURE_DEF [stage_path fde.def]]
read_kit_lefs
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells as a density shading, wires hidden
gui::set_display_controls Layers/* visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls Instances/Physical/* visible false
gui::set_display_controls Misc/Instances/Names visible false
gui::set_display_controls Misc/Instances/Pins visible false
gui::set_display_controls Misc/Instances/Blockages visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 5
gui::set_heatmap Placement GridY 5
gui::set_heatmap Placement Alpha 60
gui::set_heatmap Placement rebuild

# pins on M4 and M5, and the supply pins, which are the M9 straps
# At the derivative's top the straps are left out: over the hatching of its lanes they took the
# picture from 290 kB to 440 kB, past its limit.
gui::set_display_controls Layers/M4 visible true
gui::set_display_controls Layers/M5 visible true
if {![info exists block_masters]} {
  gui::set_display_controls Layers/M9 visible true
  gui::set_display_controls Layers/M9 color "#ffffff18"
}

# macros coloured and named by unit
set unit_groups {inbuf 0 lane 1 spec 2 weight 3 combine 4 np 7}
set boxes [dict create]
set spans [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  if {[regexp {^g_branch\[(\d+)\]\.u_inbuf\.} $path -> branch]} {
    set unit inbuf
    set text [list inbuf $branch]
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_lane$} $path -> lane]} {
    set unit lane
    set text [list "lane $lane"]
  } elseif {[regexp {^g_lane\[\d+\]\.u_lane\.u_(rf\d+)\.} $path -> file]} {
    set unit lane
    set text [list lane $file]
  } elseif {[regexp {^u_spec\.u_sram_b(\d+)_p(\d+)\.} $path -> bank page]} {
    set unit spec
    set text [list spec "b$bank p$page"]
  } elseif {[regexp {^u_weight\.u_sram_est(\d+)\.} $path -> estimate]} {
    set unit weight
    set text [list weight "est $estimate"]
  } elseif {[regexp {^u_weight\.u_sram_ref\.} $path]} {
    set unit weight
    set text [list weight ref]
  } elseif {[regexp {^u_weight\.u_sram_wt_b(\d+)_p(\d+)\.} $path -> bank page]} {
    set unit weight
    set text [list weight "b$bank p$page"]
  } elseif {[regexp {^u_combine\.} $path]} {
    set unit combine
    set text [list combine]
  } elseif {[regexp {^u_np\.u_sram(\d+)\.} $path -> index]} {
    set unit np
    set text [list "np $index"]
  } else {
    error "no unit for macro $path"
  }
  gui::highlight_inst [$inst getName] [dict get $unit_groups $unit]

  set box [$inst getBBox]
  set span [lindex $text 0]
  if {$span eq "weight"} {
    set span [expr {[string match b* [lindex $text 1]] ? "banks" : "estimates"}]
  }
  if {[dict exists $spans $span]} {
    lassign [dict get $spans $span] x0 x1
    dict set spans $span [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
  } else {
    dict set spans $span [list [$box xMin] [$box xMax]]
  }
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[dict exists $boxes $text]} {
    lassign [dict get $boxes $text] x0 y0 x1 y1
    set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
  dict set boxes $text $corners
}

# two-line names stand either side of the middle of the macro
dict for {text corners} $boxes {
  lassign $corners x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0 / $dbu}]
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {[llength $text] == 1} {
    add_label -position [list $x $y] -anchor center -color white -size 8 [lindex $text 0]
  } else {
    add_label -position [list $x $y] -anchor "bottom center" -color white -size 8 [lindex $text 0]
    add_label -position [list $x $y] -anchor "top center" -color white -size 8 [lindex $text 1]
  }
}

# AXI slave
set axi_count 0
foreach inst [$block getInsts] {
  if {[string match u_axi* [$inst getName]]} {
    incr axi_count
    gui::highlight_inst [$inst getName] 6
  }
}
if {$axi_count == 0} {
  error "no cells of the AXI slave"
}

# its cells spread under the weight macros, so the name goes by its pins on the north edge
set pin_x 0
set pin_count 0
foreach term [$block getBTerms] {
  if {[string match s_axi_* [$term getName]]} {
    set box [$term getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr pin_count
  }
}
add_label -position [list [expr {$pin_x / $pin_count / $dbu}] [expr {[[$block getDieArea] yMax] / $dbu - 8.0}]] \
  -anchor center -color white -size 8 "AXI slave"

# keep-out; the soft blockages only thin the placement and stay unnamed
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -anchor center -color white -size 8 keep-out
}

# The offscreen window has no size, so the area is given: the die and the pin markers around it. A save
# that fails is only a warning, which the check of the file turns into an error.
set die [$block getDieArea]
set margin 6.0
set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin}] \
           [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin}]]

# columns of the derivative's top, west to east, numbered and named in a band above the die, with a
# mark at each edge between them, and its pin groups
if {[info exists block_masters]} {
  set columns {
    {{1 keep-out and} {capture}}
    {{2 input} {buffers}}
    {{3 lane multiplexers} {and lanes}}
    {{4 spectra} {store}}
    {{5 combiner} {and weight} {engine}}
    {{6 weight banks} {and estimates}}
    {{7 combined} {spectrum,} {predictor and} {noise predictor}}
  }
  set core [$block getCoreArea]
  set edges [list [$core xMin]]
  foreach {span side} {inbuf 0 inbuf 1 spec 0 spec 1 banks 0 estimates 1} {
    lappend edges [lindex [dict get $spans $span] $side]
  }
  lappend edges [$core xMax]

  # bands above and below, each with a line for the pin names of its edge
  set line [expr {12.0 * ([lindex $area 2] - [lindex $area 0]) / $width}]
  set band_top [expr {[$die yMax] / $dbu + $margin + 7.5 * $line}]
  lset area 3 [expr {$band_top + $line / 2}]
  lset area 1 [expr {[lindex $area 1] - 2 * $line}]
  foreach lines $columns west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    set y $band_top
    foreach text $lines {
      add_label -position [list [expr {($west + $east) / 2.0 / $dbu}] $y] -anchor "top center" -color white \
        -size 8 $text
      set y [expr {$y - $line}]
    }
  }
  foreach edge [lrange $edges 1 end-1] {
    add_label -position [list [expr {$edge / $dbu}] [expr {$band_top - 4.75 * $line}]] -anchor center \
      -color "#b0b0b0" -size 10 "|"
  }

  # Pin groups are named beside the middle of their pins, outside the die on the north and south edges and
  # inside it on the west and east edges. Bands beside the die would shrink it at this width until the
  # macro names ran together.
  foreach {text patterns} {
    branches {br_*}
    symbols {sym_*}
    {AXI4-Lite, clocks and resets} {s_axi_* axi_clk axi_rst_n clk rst_n}
    scan {scan_*}
  } {
    lassign [list [$die xMax] [$die yMax] [$die xMin] [$die yMin]] x0 y0 x1 y1
    foreach term [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$term getName]]} {
          set box [$term getBBox]
          lassign [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]] x0 y0 x1 y1
        }
      }
    }
    if {$x0 > $x1} {
      error "no pins for $text"
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    set gaps [list [list [expr {$x0 - [$die xMin]}] west] [list [expr {[$die xMax] - $x1}] east] \
                 [list [expr {$y0 - [$die yMin]}] south] [list [expr {[$die yMax] - $y1}] north]]
    switch [lindex [lsort -real -index 0 $gaps] 0 1] {
      west {set place [list [expr {[$die xMin] / $dbu + $margin}] $y "left center"]}
      east {set place [list [expr {[$die xMax] / $dbu - $margin}] $y "right center"]}
      south {set place [list $x [expr {[$die yMin] / $dbu - $margin - 0.75 * $line}] "top center"]}
      north {set place [list $x [expr {[$die yMax] / $dbu + $margin + 0.75 * $line}] "bottom center"]}
    }
    add_label -position [lrange $place 0 1] -anchor [lindex $place 2] -color white -size 8 $text
  }
}

file delete $picture
save_image -width $width -area $area $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
