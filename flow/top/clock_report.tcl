# Clock tree figures of the top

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

# Return {early late} of the block's internal clock latency behind one of its clock pins, from the clock tree paths of
# its Liberty at a given slew, read straight from the file once
proc block_insertion {lib_file pin slew} {
  if {![info exists ::liberty_text($lib_file)]} {
    set channel [open $lib_file]
    set ::liberty_text($lib_file) [read $channel]
    close $channel
  }
  set text $::liberty_text($lib_file)
  set start [regexp -inline -indices [string map [list @PIN@ $pin] {\n\s*pin\s*\(\s*"?@PIN@"?\s*\)}] $text]
  if {![llength $start]} {
    error "no pin $pin in $lib_file"
  }
  set body [string range $text [lindex $start 0 1] end]
  set next [regexp -inline -indices {\n\s*(pin|bus)\s*\(} $body]
  if {[llength $next]} {
    set body [string range $body 0 [lindex $next 0 0]]
  }
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [regexp -inline -indices [string map [list @KIND@ $kind] {timing_type\s*:\s*@KIND@\s*;}] $body]
    if {![llength $at] ||
        ![regexp {cell_rise\s*\((\w+)\)\s*\{\s*values\s*\("([^"]*)"} [string range $body [lindex $at 0 1] end] -> template values]} {
      error "no $kind at $pin in $lib_file"
    }
    set pattern [string map [list @TEMPLATE@ $template] {lu_table_template\s*\(\s*@TEMPLATE@\s*\)\s*\{[^\}]*index_1\s*\("([^"]*)"}]
    if {![regexp $pattern $text -> index]} {
      error "no template $template in $lib_file"
    }
    set xs [split [string map {" " ""} $index] ,]
    set ys [split [string map {" " ""} $values] ,]
    set value [lindex $ys end]
    if {$slew <= [lindex $xs 0]} {
      set value [lindex $ys 0]
    }
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set x0 [lindex $xs [expr {$i - 1}]]
      set x1 [lindex $xs $i]
      if {$slew >= $x0 && $slew <= $x1} {
        set y0 [lindex $ys [expr {$i - 1}]]
        set y1 [lindex $ys $i]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Return the block's internal insertion delay behind one of its clock pins at a corner, midway between early and late
proc block_insertion_mid {clock corner} {
  global block_views
  set_scene func_$corner
  set slew [get_property [get_pins u_ccd/$clock] slew_max_rise]
  set_scene func_slow
  set process [dict get {slow ss fast ff} $corner]
  lassign [block_insertion $block_views/ccd_$process.lib $clock $slew] early late
  expr {($early + $late) / 2}
}

# Return the latencies of a clock's register clock pins at one scene, the block left out
proc register_arrivals {clock scene} {
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set time [clock_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc register_mean {clock scene} {
  set times [register_arrivals $clock $scene]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Print each tree's registers against its target, the block pin's arrival plus the insertion behind it, at both
# corners, then dec_clk's block pin against pkt_clk's, and the shift clock's registers over all trees
proc report_clock_trees {{file ""}} {
  set lines {}
  lappend lines [format "%-8s %-5s %5s %8s %8s %8s %6s %8s %8s %8s %8s" clock scene sinks min mean max skew \
    "pin" insertion target "offset"]
  foreach clock {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk} {
    foreach corner {slow fast} {
      set times [register_arrivals $clock func_$corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set pin [clock_arrival [get_pins u_ccd/$clock] $clock func_$corner]
      set insertion [block_insertion_mid $clock $corner]
      set target [expr {$pin + $insertion}]
      lappend lines [format "%-8s %-5s %5d %8.1f %8.1f %8.1f %6.1f %8.1f %8.1f %8.1f %+8.1f" $clock $corner \
        [llength $times] $low $mean $high [expr {$high - $low}] $pin $insertion $target [expr {$mean - $target}]]
    }
  }
  foreach corner {slow fast} {
    set dec [clock_arrival [get_pins u_ccd/dec_clk] dec_clk func_$corner]
    set pkt [clock_arrival [get_pins u_ccd/pkt_clk] pkt_clk func_$corner]
    lappend lines [format "block pins %-5s dec_clk %.1f ps, pkt_clk %.1f ps, difference %+.1f ps" $corner $dec $pkt \
      [expr {$pkt - $dec}]]
  }
  set_mode shift
  foreach corner {slow fast} {
    set times [register_arrivals shift_clk shift_$corner]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "shift_clk %-5s %d registers, %.1f to %.1f ps, mean %.1f ps" $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
  }
  set_mode func
  foreach line $lines {
    puts "Tree $line"
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
  }
}

# Print the worst setup and hold slack of each mode at each corner
proc report_corner_slacks {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
    puts [format "Scene %-10s setup WNS %8.1f ps  hold WNS %8.1f ps" $scene $setup $hold]
  }
}
