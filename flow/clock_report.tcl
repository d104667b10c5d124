# insertion delay and skew of each clock at each corner, registers and macros apart, written to
# reports/STAGE_clocks.txt. A sink's latency is the middle of its early and late arrival, as sign-off
# counts it for port budgets.
proc sink_latency {pin clock scene {edge rise}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {$edge eq "rise"} {
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
  } else {
    set pattern "\\($clock v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)"
  }
  if {![regexp $pattern $text -> early late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc report_clock_trees {stage} {
  set lines [list [format "%-8s %-5s %-9s %6s %8s %8s %8s %8s" clock corner sinks count mean min max skew]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise fall
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set latencies {registers {} macros {}}
      foreach pin [all_registers -clock_pins -clock $name] {
        set master [get_property [$pin instance] ref_name]
        # The lockup latches open on the falling edge, where sign-off takes their latency. The tree
        # is slower on the fall, and they read 28 ps after the flops that share their leaf.
        if {$master eq $::lockup_master} {
          set latency [sink_latency $pin $name $corner fall]
          set edge_time $fall
        } else {
          set latency [sink_latency $pin $name $corner]
          set edge_time $rise
        }
        if {$latency eq ""} {
          continue
        }
        set kind [expr {$master in $::macro_masters ? "macros" : "registers"}]
        dict lappend latencies $kind [expr {$latency - $edge_time}]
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
