source [file join [file dirname [info script]] settings.tcl]

set stage [setting_from_env FDE_STAGE 3_place]
set width [setting_from_env FDE_PICTURE_WIDTH 2400]
set picture [setting_from_env FDE_PICTURE [stage_path $stage.png]]
read_kit_lefs
read_def [stage_path $stage.def]

if {![info exists block_masters]} {
  # supply straps hidden, so that cells, macros, pins and the keep-out show
  save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
} else {
  # Without the GUI the names would be dropped with only a note, so the top's picture needs openroad -gui.
  if {![gui::enabled]} {
    error "names are drawn only in the GUI, so openroad must run with -gui"
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls Misc/Instances/Names visible false

  # die and pin markers, with a band above and below for the pin names
  set margin 6.0
  set pixel [expr {([$die dx] / $dbu + 2 * $margin) / $width}]
  set line [expr {12 * $pixel}]
  set area [list [expr {[$die xMin] / $dbu - $margin}] [expr {[$die yMin] / $dbu - $margin - 2 * $line}] \
             [expr {[$die xMax] / $dbu + $margin}] [expr {[$die yMax] / $dbu + $margin + 2 * $line}]]

  # lanes and SRAM columns by unit
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set path [string map {\\ ""} [$inst getName]]
    switch -regexp -matchvar match -- $path {
      {^g_lane\[(\d+)\]\.u_lane$} {set text [list "lane [lindex $match 1]"]}
      {^g_branch\[\d+\]\.u_inbuf\.} {set text {input buffers}}
      {^u_spec\.} {set text {spectra store}}
      {^u_weight\.u_sram_wt_} {set text {weight banks}}
      {^u_weight\.u_sram_(est\d+|ref)\.} {set text {estimates}}
      {^u_combine\.} {set text {combined spectrum}}
      {^u_np\.} {set text {noise predictor}}
      default {error "no unit for block $path"}
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $boxes $text]} {
      lassign [dict get $boxes $text] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                     [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set boxes $text $corners
  }

  # pin groups, named where the floorplan picture names them
  set names {}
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
      west {lappend names [expr {[$die xMin] / $dbu + $margin}] $y "left center" $text}
      east {lappend names [expr {[$die xMax] / $dbu - $margin}] $y "right center" $text}
      south {lappend names $x [expr {[$die yMin] / $dbu - $margin - 0.75 * $line}] "top center" $text}
      north {lappend names $x [expr {[$die yMax] / $dbu + $margin + 0.75 * $line}] "bottom center" $text}
    }
  }

  # two-line names stand either side of the middle of the unit
  dict for {text corners} $boxes {
    lassign $corners x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    if {[llength $text] == 1} {
      lappend names $x $y center [lindex $text 0]
    } else {
      lappend names $x $y "bottom center" [lindex $text 0] $x $y "top center" [lindex $text 1]
    }
  }

  # Each name is drawn over four black copies, one pixel off diagonally, to stay legible over the wires.
  foreach {x y anchor text} $names {
    foreach {dx dy} {1 1 1 -1 -1 1 -1 -1} {
      add_label -position [list [expr {$x + $dx * $pixel}] [expr {$y + $dy * $pixel}]] -anchor $anchor -color black \
        -size 9 $text
    }
    add_label -position [list $x $y] -anchor $anchor -color white -size 9 $text
  }

  file delete $picture
  save_image -width $width -area $area $picture
  if {![file exists $picture]} {
    error "no picture written to $picture"
  }
}
