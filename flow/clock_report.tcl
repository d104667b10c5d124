# insertion delay and skew of each clock at each corner, registers and macros apart, written to
# reports/STAGE_clocks.txt. A sink's latency is the middle of its early and late arrival, as sign-off
# counts it for port budgets.
proc sink_latency {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc report_clock_trees {stage} {
  set lines [list [format "%-8s %-5s %-9s %6s %8s %8s %8s %8s" clock corner sinks count mean min max skew]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [lindex [$clock waveform] 0]
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set latencies {registers {} macros {}}
      foreach pin [all_registers -clock_pins -rise_clock $name] {
        set latency [sink_latency $pin $name $corner]
        if {$latency eq ""} {
          continue
        }
        set kind [expr {[get_property [$pin instance] ref_name] in $::macro_masters ? "macros" : "registers"}]
        dict lappend latencies $kind [expr {$latency - $rise}]
      }
      dict for {kind values} $latencies {
        if {![llength $values]} {
          continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend lines [format "%-8s %-5s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $name $corner $kind \
          [llength $values] $mean $low $high [expr {$high - $low}]]
      }
    }
  }
  file mkdir [stage_path reports]
  set stream [open [stage_path reports/${stage}_clocks.txt] w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
}
