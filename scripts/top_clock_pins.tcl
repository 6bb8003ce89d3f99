# Clock arrivals at the block's pins in ccd_top

proc fail_input {message} {
  puts "FAIL  input: $message"
  exit 1
}

# Expect one mode at one corner, the top's layout and the block's model and clock report
foreach name {CORNER MODE TOP_NETLIST TOP_SPEF TOP_SDC BLOCK_LEF MODEL BLOCK_CLOCK_REPORT REPORT_DIR} {
  if {![info exists ::env($name)]} {
    fail_input "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF} || $mode ni {func shift}} {
  fail_input "CORNER $corner, MODE $mode: expected SS or FF, func or shift"
}
foreach name {TOP_NETLIST TOP_SPEF TOP_SDC BLOCK_LEF MODEL BLOCK_CLOCK_REPORT} {
  if {![file isfile $::env($name)]} {
    fail_input "$::env($name) is missing"
  }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "clock pins, $mode mode at $corner: $::env(TOP_NETLIST) with $::env(MODEL)"

# Take the block's own dec/pkt skew at this mode and corner from its clock report
# The block keeps dec_clk and pkt_clk registers within 60 ps of each other (specification, clock trees); the top
# may add only what the block's own skew leaves of that.
set skew_limit 60.0
set block_skew ""
set stream [open $::env(BLOCK_CLOCK_REPORT)]
foreach line [split [read $stream] "\n"] {
  if {[regexp "^\\S+\\s+${mode}_[string tolower $corner]\\s+dec_clk\\+pkt_clk\\s.*\\sskew\\s+(\[-0-9.\]+)\\s" $line -> skew]} {
    set block_skew $skew
  }
}
close $stream
if {$block_skew eq ""} {
  fail_input "$::env(BLOCK_CLOCK_REPORT) gives no dec_clk+pkt_clk skew at ${mode}_[string tolower $corner]"
}
set budget [expr {$skew_limit - $block_skew}]
puts [format "block dec/pkt skew %.1f ps at %s %s, so the top's pins may differ by %.1f ps" $block_skew $mode $corner $budget]

# Read the kit's cells, the block's abstract and model, and the top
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
# A SPEF from another layout leaves the changed nets unannotated, and the timer would time them without wires.
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] \
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail_input "no parasitic annotation report"
}
if {$unannotated > 0 || $partial > 0} {
  fail_input "$::env(TOP_SPEF) leaves $unannotated drivers without parasitics and $partial in part; is it of this netlist?"
}

# Let a test case change the layout before it is timed
if {[info exists ::env(TEST_HOOK)]} {
  puts "test hook: $::env(TEST_HOOK)"
  source $::env(TEST_HOOK)
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(TOP_SDC)} message]} {
  fail_input "$::env(TOP_SDC): $message"
}

# Read the model's clock tree paths, rising edge, by input slew
set stream [open $::env(MODEL)]
set liberty [regsub -all {/\*.*?\*/} [read $stream] ""]
close $stream

# Return the text inside the braces that open at an index
proc group_body {text start} {
  set depth 1
  set index $start
  while {$depth > 0} {
    if {$index >= [string length $text]} {
      error "unbalanced braces"
    }
    set char [string index $text $index]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
    }
    incr index
  }
  return [string range $text $start [expr {$index - 2}]]
}

# Return a clock pin's tree path table of one kind as slews and delays
proc tree_table {pin kind} {
  global liberty
  if {![regexp -indices "pin\\(\"?$pin\"?\\)\\s*\\x7b" $liberty match]} {
    error "no pin $pin in the model"
  }
  set body [group_body $liberty [expr {[lindex $match 1] + 1}]]
  foreach whole [regexp -all -indices -inline {timing\(\)\s*\{} $body] {
    set timing [group_body $body [expr {[lindex $whole 1] + 1}]]
    if {![regexp "timing_type\\s*:\\s*\"?$kind\"?\\s*;" $timing]} {
      continue
    }
    if {![regexp {cell_rise\((\w+)\)\s*\{([^\}]*)\}} $timing -> template table]} {
      error "$pin $kind has no cell_rise table"
    }
    if {![regexp {values\s*\(\s*"([^"]*)"} $table -> values]} {
      error "$pin $kind has no values"
    }
    if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> index]} {
      if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\s*\\(\\s*\"(\[^\"\]*)\"" $liberty -> index]} {
        error "$pin $kind: template $template has no index"
      }
    }
    return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
  }
  error "$pin has no $kind"
}

# Interpolate a table at a slew, straight on past its ends
proc table_value {table slew} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set point 0} {$point < $last && $slew > [lindex $index [expr {$point + 1}]]} {incr point} {}
  set x0 [lindex $index $point]
  set x1 [lindex $index [expr {$point + 1}]]
  set y0 [lindex $values $point]
  set y1 [lindex $values [expr {$point + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Measure each clock pin's arrival and the model's tree behind it
# Arrivals are late rising ones with the constraints' derates, as the block's clock report gives its own; the
# model's nominal tree paths take the same 5% late derate that the constraints set on cells and wires.
set late_derate 1.05
set clock_pins {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}
set arrivals {}
set results {}
set row "%-6s %-8s %9s %9s %7s %10s %10s"
puts [format $row result pin late early slew "tree min" "tree max"]
foreach pin $clock_pins {
  set object [get_pins u_ccd/$pin]
  set late [get_property $object arrival_max_rise]
  set early [get_property $object arrival_min_rise]
  set slew [get_property $object slew_max_rise]
  if {![string is double -strict $late] || [llength [get_property $object clocks]] == 0} {
    lappend results 0
    puts [format $row FAIL $pin none - - - -]
    continue
  }
  if {[catch {
    set tree_min [expr {$late_derate * [table_value [tree_table $pin min_clock_tree_path] $slew]}]
    set tree_max [expr {$late_derate * [table_value [tree_table $pin max_clock_tree_path] $slew]}]
  } message]} {
    fail_input "$::env(MODEL): $message"
  }
  dict set arrivals $pin [list $late $early $tree_min $tree_max]
  lappend results 1
  puts [format $row PASS $pin [format %.1f $late] [format %.1f $early] [format %.1f $slew] [format %.1f $tree_min] \
    [format %.1f $tree_max]]
}
if {[dict size $arrivals] != [llength $clock_pins]} {
  puts "FAIL  a block clock pin has no clock"
  exit 1
}

# Check dec_clk against pkt_clk
set difference [expr {[lindex [dict get $arrivals dec_clk] 0] - [lindex [dict get $arrivals pkt_clk] 0]}]
set met [expr {abs($difference) <= $budget}]
lappend results $met
puts [format "%s  dec/pkt: dec_clk pin %+.1f ps from pkt_clk pin, within %.1f ps allowed (60 - %.1f)" \
  [expr {$met ? "PASS" : "FAIL"}] $difference $budget $block_skew]

# Give the spread of the five pins, which the shift mode times as one clock
set lates [lmap pin $clock_pins { lindex [dict get $arrivals $pin] 0 }]
set spread [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$lates]}]
puts [format "spread of the five pins: %.1f ps, %.1f to %.1f ps" $spread [tcl::mathfunc::min {*}$lates] \
  [tcl::mathfunc::max {*}$lates]]

# List the interfaces: name, block clock pin, direction, pins
set interfaces {
  link_a rxa_clk in {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}
  link_b rxb_clk in {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}
  axi_out pkt_clk out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  axi_tready pkt_clk in {m_axis_tready}
  register_request cfg_clk in {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  register_response cfg_clk out {cfg_ack cfg_rdata[*]}
}
foreach {pin first last} {dec_clk 0 11 pkt_clk 12 12 rxa_clk 13 13 rxb_clk 14 14 cfg_clk 15 15} {
  set scan_in {}
  set scan_out {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  lappend interfaces scan_in_$pin $pin in $scan_in scan_out_$pin $pin out $scan_out
}

# Check the neighbours' registers of each interface against the block's registers behind its pin
# A neighbour register may sit up to 30 ps outside the model's earliest and latest tree paths: sign-off holds the
# registers on an ASAP7 block's port paths within 30 ps of their mean arrival (timing notes, clocks), and the top's
# tree builder aims its registers at the model's tree, so a register further off is a tree that missed its target.
set tolerance 30.0
set row "%-6s %-18s %-8s %4s %9s %9s %9s %9s  %s"
puts [format $row result interface pin regs earliest latest "from" "to" "worst register"]
foreach {interface pin direction patterns} $interfaces {
  set pins [get_pins [lmap pattern $patterns { string cat u_ccd/ $pattern }]]
  if {$direction eq "in"} {
    set ends [find_timing_paths -to $pins -path_delay max -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -through $pins -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
  }
  set registers {}
  foreach end $ends {
    if {$direction eq "in"} {
      set register_pin ""
      foreach cell_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $end startpoint]]] {
        if {[get_property $cell_pin direction] eq "input" && [llength [get_property $cell_pin clocks]]} {
          set register_pin $cell_pin
        }
      }
    } else {
      set register_pin [get_property $end endpoint_clock_pin]
    }
    if {$register_pin ne "" && [llength [get_property $register_pin clocks]]} {
      dict set registers [get_full_name $register_pin] [get_property $register_pin arrival_max_rise]
    }
  }
  lassign [dict get $arrivals $pin] late early tree_min tree_max
  set from [expr {$late + $tree_min - $tolerance}]
  set to [expr {$late + $tree_max + $tolerance}]
  if {![dict size $registers]} {
    lappend results 0
    puts [format $row FAIL $interface $pin 0 - - [format %.1f $from] [format %.1f $to] "no register found"]
    continue
  }
  set values [dict values $registers]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set met [expr {$earliest >= $from && $latest <= $to}]
  lappend results $met
  set worst_register ""
  set worst_distance ""
  dict for {name value} $registers {
    set distance [expr {max($from - $value, $value - $to)}]
    if {$worst_distance eq "" || $distance > $worst_distance} {
      set worst_distance $distance
      set worst_register $name
    }
  }
  puts [format $row [expr {$met ? "PASS" : "FAIL"}] $interface $pin [dict size $registers] [format %.1f $earliest] \
    [format %.1f $latest] [format %.1f $from] [format %.1f $to] $worst_register]
}

# Hand the arrivals to the summary
set table $report_dir/clock_pins_${mode}_$corner.txt
set stream [open $table w]
dict for {pin values} $arrivals {
  puts $stream [list $pin {*}[lmap value $values { format %.2f $value }]]
}
puts $stream [list dec_pkt [format %.2f $difference] [format %.2f $budget]]
puts $stream [list spread [format %.2f $spread]]
close $stream

set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
