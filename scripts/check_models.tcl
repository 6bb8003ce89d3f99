# Timing models against the layout

set corner $::env(CORNER)
set name [string tolower $corner]
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set side $::env(SIDE)
set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set layout_values $work_dir/layout_${mode}_$name.txt
set boundary [expr {[info exists ::env(INTEGRATION_PREFIX)] ? $::env(INTEGRATION_PREFIX) : "tests/cases/integration_"}]model_$mode.sdc

# Tolerance in ps
# Reading the model's tables back leaves up to 1.5 ps, most on the clock-to-output delays, whose load axis steps from
# 0.18 to 5.76 fF around the 5 fF load. A check of an input with a long wire, such as a scan input, also loses 0.1 ps
# for each ps of the port's slew, since the model takes the slew at the pin and the layout the slower one at the
# wire's far end: 3 ps at the 30 ps of the boundary. A check carries only the second error and a clock-to-output delay
# only the first, so 4 ps holds both with 1 ps to spare.
set tolerance 4.0

# Ports without arcs
# The block reads only cfg_wdata[15:0], since every register is 16 bits or less, and the mode holds scan_en.
set no_arcs {scan_en}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend no_arcs "cfg_wdata\[$bit\]"
}

proc fail_input {message} {
  puts "FAIL  input: $message"
  exit 1
}

# Check the inputs of this side
if {$side eq "layout"} {
  set database $::env(DATABASE)
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$view_dir/ccd.spef"}]
  foreach file [list $database $spef $boundary] {
    if {![file isfile $file]} {
      fail_input "$file is missing"
    }
  }
} elseif {$side eq "model"} {
  set library [expr {$mode eq "func" ? "ccd_$name" : "ccd_${mode}_$name"}]
  set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$view_dir/$library.lib"}]
  foreach file [list $model $layout_values $boundary] {
    if {![file isfile $file]} {
      fail_input "$file is missing"
    }
  }
} else {
  fail_input "SIDE is $side, not layout or model"
}
puts "model check, $mode mode at $corner, $side side"

# Read the layout, flat, with its extracted wires
if {$side eq "layout"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeregfile_128x64.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  read_db $database
  read_spef $spef
  puts "reading $database with $spef"
}

# Read the model as one instance of the top
if {$side eq "model"} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
  read_liberty $model
  read_verilog tests/cases/integration_top.v
  if {![link_design ccd_view_top]} {
    fail_input "ccd_view_top does not link with $model"
  }
  puts "reading $model"
}

read_sdc $boundary

# Return the worst path end whose launch and capture clocks are the same
proc own_clock_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Measure every port's arcs against its own clock
# Keys are port, arc and clock; clock ports get none.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set values {}
set directions {}
foreach object [get_ports *] {
  set port [get_full_name $object]
  dict set directions $port [get_property $object direction]
  if {$port in $clock_ports} {
    continue
  }
  if {[dict get $directions $port] eq "input"} {
    set setup [own_clock_end -from $object -path_delay max]
    if {$setup ne ""} {
      set clock [get_property $setup endpoint_clock]
      set arc [expr {[get_property $clock period] - [get_property $setup slack]}]
      dict set values [list $port setup [get_name $clock]] $arc
    }
    set hold [own_clock_end -from $object -path_delay min]
    if {$hold ne ""} {
      dict set values [list $port hold [get_name [get_property $hold endpoint_clock]]] [expr {-[get_property $hold slack]}]
    }
  } else {
    foreach {arc delay} {clock_to_out_max max clock_to_out_min min} {
      set end [own_clock_end -to $object -path_delay $delay]
      if {$end ne ""} {
        dict set values [list $port $arc [get_name [get_property $end endpoint_clock]]] [get_property $end arrival]
      }
    }
  }
}
puts "measured [dict size $values] arcs on [dict size $directions] ports"

# Hand the layout's arcs to the model side
if {$side eq "layout"} {
  file mkdir $work_dir
  set stream [open $layout_values w]
  dict for {key value} $values {
    puts $stream "$key [format %.3f $value]"
  }
  close $stream
  puts "written $layout_values"
  exit 0
}

# Read the layout's arcs
set layout {}
set stream [open $layout_values]
foreach line [split [read $stream] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
    close $stream
    fail_input "$layout_values: unparsed line '$line'"
  }
  dict set layout [lrange $line 0 2] [lindex $line 3]
}
close $stream

# Every port needs its arcs on both sides
# Setup and hold for an input, so the reset pins too, and both clock-to-output delays for an output.
set missing {}
foreach port [lsort -dictionary [dict keys $directions]] {
  if {$port in $clock_ports || $port in $no_arcs} {
    continue
  }
  set arcs [expr {[dict get $directions $port] eq "input" ? {setup hold} : {clock_to_out_max clock_to_out_min}}]
  foreach arc $arcs {
    set found 0
    foreach key [concat [dict keys $layout] [dict keys $values]] {
      if {[lindex $key 0] eq $port && [lindex $key 1] eq $arc} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing [list $port $arc]
    }
  }
}

# Compare, port by port
set passed 0
set failed 0
set worst 0.0
set row "%-6s %-18s %-16s %-8s %10s %10s %8s"
puts [format $row result port arc clock layout model diff]
foreach key [lsort -dictionary -unique [concat [dict keys $layout] [dict keys $values]]] {
  lassign $key port arc clock
  set in_layout [dict exists $layout $key]
  set in_model [dict exists $values $key]
  set layout_text [expr {$in_layout ? [format %.2f [dict get $layout $key]] : "none"}]
  set model_text [expr {$in_model ? [format %.2f [dict get $values $key]] : "none"}]
  if {$in_layout && $in_model} {
    set difference [expr {[dict get $values $key] - [dict get $layout $key]}]
    set result [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
    if {abs($difference) > abs($worst)} {
      set worst $difference
    }
    set difference_text [format %+.2f $difference]
  } else {
    set result FAIL
    set difference_text "-"
  }
  puts [format $row $result $port $arc $clock $layout_text $model_text $difference_text]
  incr [expr {$result eq "PASS" ? "passed" : "failed"}]
}
foreach item $missing {
  puts [format $row FAIL [lindex $item 0] [lindex $item 1] - none none -]
  incr failed
}
foreach port $no_arcs {
  puts "not compared: $port, no arc in the layout or the model"
}
puts "largest difference [format %+.2f $worst] ps against a tolerance of $tolerance ps"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
