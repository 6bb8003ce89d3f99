# Slew on the clock paths of ccd_top against the constraints' clock-path transition limit, in one mode at one corner
# Every pin of each clock's network counts: from the clock's port through each buffer and inverter down to the
# register clock pins and the block's clock pins. The slew is the worst late edge, rising or falling, that the timer
# gives each pin on the layout's extracted wires.

proc fail_input {message} {
  puts "FAIL  input: $message"
  exit 1
}

# Expect one mode at one corner, the top's layout and the block's model
foreach name {CORNER MODE TOP_NETLIST TOP_SPEF TOP_SDC BLOCK_LEF MODEL REPORT_DIR} {
  if {![info exists ::env($name)]} {
    fail_input "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift}} {
  fail_input "CORNER $corner, MODE $mode: expected SS, TT or FF, func or shift"
}
foreach name {TOP_NETLIST TOP_SPEF TOP_SDC BLOCK_LEF MODEL} {
  if {![file isfile $::env($name)]} {
    fail_input "$::env($name) is missing"
  }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The limit, as the constraints set it; a test may tighten it (LIMIT_PS) to see the check fail
set channel [open $::env(TOP_SDC)]
set found [regexp -line {^\s*set_max_transition\s+([\d.]+)\s+-clock_path\s+\[all_clocks\]} [read $channel] -> limit]
close $channel
if {!$found} {
  fail_input "$::env(TOP_SDC) sets no clock-path transition limit on all clocks"
}
if {[info exists ::env(LIMIT_PS)]} {
  if {![string is double -strict $::env(LIMIT_PS)] || $::env(LIMIT_PS) > $limit} {
    fail_input "LIMIT_PS $::env(LIMIT_PS) is not a number at most the constraints' $limit ps"
  }
  set limit $::env(LIMIT_PS)
}
puts "clock slew, $mode mode at $corner: $::env(TOP_NETLIST) with $::env(MODEL), at most $limit ps on clock paths"

# Read the kit's cells, the block's abstract and model, and the top with its wires
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(MODEL)
read_verilog $::env(TOP_NETLIST)
link_design ccd_top
set macro [get_cells -quiet u_ccd]
if {[llength $macro] != 1 || [get_name [get_property $macro liberty_cell]] ne "ccd"} {
  fail_input "u_ccd is not linked to the model's cell ccd"
}
read_spef $::env(TOP_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}

# Refuse wires that do not fit the netlist: every driver of the top needs its parasitics
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] \
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_input "no parasitic annotation report"
}
if {$unannotated > 0 || $partial > 0} {
  fail_input "$::env(TOP_SPEF) leaves $unannotated drivers without parasitics and $partial in part; is it of this netlist?"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TOP_SDC)} message]} {
  fail_input "$::env(TOP_SDC): $message"
}

# Walk each clock's network from its ports: through buffers and inverters, to every other cell's pin
# Each pin is noted once, with the clock that reaches it first; the walk refuses any other cell with an output on a
# clock net, since a clock gate or multiplexer would hide the rest of its tree.
set clock_pins {}
set sinks 0
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set front {}
  foreach source [get_property $clock sources] {
    if {[get_property $source direction] ne "input"} {
      fail_input "clock $clock_name has a source [get_full_name $source] that is no input port"
    }
    lappend front [get_nets -of_objects $source]
  }
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set name [get_full_name $pin]
        if {[dict exists $clock_pins $name]} {
          continue
        }
        dict set clock_pins $name $clock_name
        set cell [get_cells -of_objects $pin]
        set lib_cell [get_property $cell liberty_cell]
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
          set output [get_pins -of_objects $cell -filter "direction == output"]
          if {[llength $output] != 1} {
            fail_input "[get_full_name $cell] has [llength $output] outputs"
          }
          dict set clock_pins [get_full_name $output] $clock_name
          lappend next [get_nets -of_objects $output]
        } else {
          incr sinks
        }
      }
    }
    set front $next
  }
}
if {![dict size $clock_pins]} {
  fail_input "no pin on any clock path"
}
puts "clock path pins: [dict size $clock_pins], $sinks of them at cells other than buffers and inverters"

# Read the worst late slew of every clock path pin, in the order of the pins
# The timer prints names with its own escapes, so lines are matched to pins by their order.
set pins [dict keys $clock_pins]
sta::redirect_string_begin
foreach pin $pins {
  report_slews -digits 2 [get_pins $pin]
}
set text [sta::redirect_string_end]
set values {}
foreach line [split $text \n] {
  if {[regexp {^\S+ \^ -?[\d.]+:(-?[\d.]+) v -?[\d.]+:(-?[\d.]+)$} $line -> rise fall]} {
    lappend values [expr {max($rise, $fall)}]
  } elseif {[string trim $line] ne ""} {
    fail_input "unparsed slew line: $line"
  }
}
if {[llength $values] != [llength $pins]} {
  fail_input "slews of [llength $values] of [llength $pins] clock path pins"
}

# Each pin against the limit, the worst pin of each clock, and the count over
set report [open $report_dir/clock_slew_${mode}_$corner.txt w]
puts $report "Clock path slew of $::env(TOP_NETLIST), $mode mode at $corner: every pin, worst late edge, at most $limit ps\n"
set over 0
set worst {}
foreach pin $pins value $values {
  set clock [dict get $clock_pins $pin]
  if {![dict exists $worst $clock] || $value > [lindex [dict get $worst $clock] 1]} {
    dict set worst $clock [list $pin $value]
  }
  if {$value > $limit} {
    incr over
    puts $report [format "over  %-8s %7.2f ps  %s" $clock $value $pin]
  }
}
dict for {clock pair} $worst {
  lassign $pair pin value
  set line [format "%s  %s %s %-8s worst slew %6.2f ps at %s" [expr {$value > $limit ? "FAIL" : "PASS"}] $mode \
    $corner $clock $value $pin]
  puts $line
  puts $report $line
}
close $report
puts "report: $report_dir/clock_slew_${mode}_$corner.txt"
set all_worst [lindex [lsort -real -decreasing -index 1 [dict values $worst]] 0]
puts [format "%s  clock slew, %s mode at %s: %d of %d clock path pins over %g ps; worst %.2f ps at %s" \
  [expr {$over ? "FAIL" : "PASS"}] $mode $corner $over [llength $pins] $limit [lindex $all_worst 1] \
  [lindex $all_worst 0]]
exit [expr {$over ? 1 : 0}]
