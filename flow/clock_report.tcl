# Clock tree figures

# Return a pin's latency from the rising edge of a clock at one scene, midway between early and late
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Return {pin latency ...} of a clock's register clock pins, or of its SRAM clock pins, at one scene
proc clock_sinks {clock scene kind} {
  set found {}
  if {$kind eq "macros"} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        foreach term {rclk wclk} {
          lappend pins [get_pins "[get_full_name [sta::find_instance [$inst getName]]]/$term"]
        }
      }
    }
  } else {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  }
  foreach pin $pins {
    if {$kind ne "macros" && [get_property [$pin instance] is_macro]} {
      continue
    }
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend found [get_full_name $pin] $time
    }
  }
  return $found
}

# Print insertion delay and skew of each clock at each scene, and where the SRAM clock pins stand against the mean
proc report_clock_trees {{file ""} {scenes {slow fast}}} {
  set lines {}
  lappend lines [format "%-8s %-5s %6s %8s %8s %8s %8s %10s %10s" clock scene sinks min mean max skew "sram min" "sram max"]
  foreach clock {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk} {
    foreach scene $scenes {
      set times [dict values [clock_sinks $clock $scene registers]]
      if {![llength $times]} {
        lappend lines [format "%-8s %-5s no sinks" $clock $scene]
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set macros [dict values [clock_sinks $clock $scene macros]]
      set macro_low "-"
      set macro_high "-"
      if {[llength $macros]} {
        set macro_low [format %+.1f [expr {[tcl::mathfunc::min {*}$macros] - $mean}]]
        set macro_high [format %+.1f [expr {[tcl::mathfunc::max {*}$macros] - $mean}]]
        set low [tcl::mathfunc::min $low {*}$macros]
        set high [tcl::mathfunc::max $high {*}$macros]
      }
      lappend lines [format "%-8s %-5s %6d %8.1f %8.1f %8.1f %8.1f %10s %10s" $clock $scene [llength $times] \
        $low $mean $high [expr {$high - $low}] $macro_low $macro_high]
    }
  }
  foreach line $lines {
    puts "Tree $line"
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# Print the worst setup and hold slack at each scene, of every mode loaded
proc report_corner_slacks {} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts [format "Scene %-10s setup WNS %8.1f ps  hold WNS %8.1f ps" $scene $setup $hold]
  }
}
