# Flat timing of ccd_top across the block

proc fail_input {message} {
  puts "FAIL  input: $message"
  exit 1
}

# Expect one mode at one corner, and the side: the block as its netlist (flat) or as its timing model
foreach name {CORNER MODE SIDE TOP_NETLIST TOP_SPEF TOP_SDC REPORT_DIR} {
  if {![info exists ::env($name)]} {
    fail_input "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set side $::env(SIDE)
if {$corner ni {SS FF} || $mode ni {func shift} || $side ni {flat model}} {
  fail_input "CORNER $corner, MODE $mode, SIDE $side: expected SS or FF, func or shift, flat or model"
}
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC)]
set side_names [expr {$side eq "flat" ? {BLOCK_NETLIST BLOCK_SPEF BLOCK_SDC} : {BLOCK_LEF MODEL}}]
foreach name $side_names {
  if {![info exists ::env($name)]} {
    fail_input "$name is not set"
  }
  lappend inputs $::env($name)
}
foreach file $inputs {
  if {![file isfile $file]} {
    fail_input "$file is missing"
  }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
puts "flat timing, $mode mode at $corner, $side side: [join $inputs {, }]"

# Read the kit's cells and the SRAMs at this corner
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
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

# Link the top with u_ccd as the block's netlist, kept as a level so that its SPEF reads under the instance
if {$side eq "flat"} {
  read_verilog $::env(TOP_NETLIST)
  read_verilog $::env(BLOCK_NETLIST)
  link_design -hier ccd_top
  set inner [get_cells -quiet u_ccd/*]
  if {[llength $inner] < 1000} {
    fail_input "u_ccd holds [llength $inner] cells, not the block's netlist"
  }
  puts "u_ccd linked as the block's netlist: [llength $inner] cells"
} else {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(MODEL)
  read_verilog $::env(TOP_NETLIST)
  link_design ccd_top
  set macro [get_cells -quiet u_ccd]
  if {[llength $macro] != 1 || [get_name [get_property $macro liberty_cell]] ne "ccd"} {
    fail_input "u_ccd is not linked to the model's cell ccd"
  }
  puts "u_ccd linked as the model $::env(MODEL)"
}

# Read the wires, the block's under its instance
read_spef $::env(TOP_SPEF)
if {$side eq "flat"} {
  read_spef -path u_ccd $::env(BLOCK_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}

# Refuse wires that do not fit the netlist: every driver of the top needs its parasitics
# A SPEF from another layout leaves the changed nets unannotated, and the timer would time them without wires. The
# block's own unannotated drivers, outputs that drive no wire, are its sign-off's and are only counted.
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> \
    count drivers partial_count partial_drivers]} {
  fail_input "no parasitic annotation report"
}
set unannotated [lsearch -all -inline -not -glob [string trim $drivers] u_ccd/*]
set partial [lsearch -all -inline -not -glob [string trim $partial_drivers] u_ccd/*]
puts "unannotated drivers: [llength $unannotated] in the top, [expr {$count - [llength $unannotated]}] in the block;\
  partly annotated: [llength $partial] in the top, [expr {$partial_count - [llength $partial]}] in the block"
if {[llength $unannotated] || [llength $partial]} {
  fail_input "$::env(TOP_SPEF) leaves top drivers without parasitics, such as\
    [lindex [concat $unannotated $partial] 0]; is it of this netlist?"
}

# Read the mode's constraints behind the built tree, as sign-off does
set ::clock_tree_built 1
if {[catch {read_sdc $::env(TOP_SDC)} message]} {
  fail_input "$::env(TOP_SDC): $message"
}

# Give the block's paths its own exceptions and SRAM derates
# The model holds them inside its arcs, and the top's constraints hold no exception. Only clock-to-clock exceptions
# are taken: at the top, paths between two clocks pass through the block alone.
if {$side eq "flat"} {
  set stream [open $::env(BLOCK_SDC)]
  set block_text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  set taken 0
  foreach line [split $block_text "\n"] {
    if {[regexp {^set_(max_delay|false_path) .*-from \[get_clocks [^]]+\] -to \[get_clocks [^]]+\]\s*$} $line] \
        || [regexp {^set_timing_derate .*\[get_lib_cells [^]]+\]\s*$} $line]} {
      eval $line
      incr taken
    }
  }
  puts "block constraints: $taken exception and derate lines of $::env(BLOCK_SDC)"
}

# Find the reference register of each clock's port budgets
# The flat side sees the block's registers too, so its mean arrival, and the register nearest to it, may differ.
set references {}
foreach clock [all_clocks] {
  set outside [at_mean_arrival [get_name $clock]]
  set index [lsearch $outside -reference_pin]
  set reference [expr {$index < 0 ? "none" : [get_full_name [lindex $outside [expr {$index + 1}]]]}]
  dict set references [get_name $clock] $reference
  puts "port budgets of [get_name $clock] count from $reference"
}

# List the interfaces at the block's pins: name, direction, pins
set chain_clocks {dec_clk 0 11 pkt_clk 12 12 rxa_clk 13 13 rxb_clk 14 14 cfg_clk 15 15}
set interfaces {
  link_a in {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}
  link_b in {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}
  axi_out out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  axi_tready in {m_axis_tready}
  register_request in {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  register_response out {cfg_ack cfg_rdata[*]}
}
foreach {clock first last} $chain_clocks {
  set scan_in {}
  set scan_out {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  lappend interfaces scan_in_$clock in $scan_in scan_out_$clock out $scan_out
}
foreach reset {dec_rst_n pkt_rst_n rxa_rst_n rxb_rst_n cfg_rst_n} {
  lappend interfaces reset_$reset in $reset
}

# Return the worst path end of a search as slack, start and end, or nothing; by capture clock, a dict of them
proc worst_end {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

proc worst_by_clock {args} {
  set worst {}
  foreach end [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 10] {
    set clock [get_property $end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [get_property $end slack]
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      dict set worst $clock [list $slack [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

# Time each interface through its pins
# A model's input pin ends its path, so that side searches to it; a path runs through every other pin.
# A reset row is kept for each capture clock, so that a reset that reaches another domain shows as a row of its own.
set values {}
foreach {interface direction patterns} $interfaces {
  set pins [get_pins [lmap pattern $patterns { string cat u_ccd/ $pattern }]]
  set search [expr {$side eq "model" && $direction eq "in" ? "-to" : "-through"}]
  foreach {check delay} {setup max hold min} {
    if {[string match reset_* $interface]} {
      dict for {clock worst} [worst_by_clock $search $pins -path_delay $delay] {
        dict set values [list $interface@$clock $check] $worst
      }
    } else {
      dict set values [list $interface $check] [worst_end $search $pins -path_delay $delay]
    }
  }
}

# Time the block's own paths, register to register and through its SRAMs
if {$side eq "flat"} {
  set block_cells [concat [lsearch -all -inline -glob [lmap cell [all_registers -cells] { get_full_name $cell }] u_ccd/*] \
    [lmap cell [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] { get_full_name $cell }]]
  puts "block registers and SRAMs: [llength $block_cells]"
  set block_cells [get_cells $block_cells]
  foreach {check delay} {setup max hold min} {
    dict set values [list block_internal $check] [worst_end -from $block_cells -to $block_cells -path_delay $delay]
  }
}

# Find the worst path of all
foreach {check delay} {setup max hold min} {
  dict set values [list all $check] [worst_end -path_delay $delay]
}

# Hand this side's figures to the other
set table $report_dir/${mode}_${corner}_$side.txt
set stream [open $table w]
dict for {clock reference} $references {
  puts $stream [list reference $clock $reference]
}
dict for {key worst} $values {
  if {[llength $worst]} {
    puts $stream [list {*}$key [format %.3f [lindex $worst 0]] {*}[lrange $worst 1 2]]
  } else {
    puts $stream [list {*}$key none]
  }
}
close $stream
puts "written $table"

# Report the worst paths of this side in full
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 2
}
set stream [open $report_dir/${mode}_${corner}_${side}_paths.txt w]
puts $stream $paths
close $stream

# Read the model side's figures beside the flat ones
set results {}
set model {}
if {$side eq "flat"} {
  set model_table $report_dir/${mode}_${corner}_model.txt
  if {![file isfile $model_table]} {
    fail_input "$model_table is missing: time the model side first"
  }
  set stream [open $model_table]
  set model_references {}
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[lindex $line 0] eq "reference" && [llength $line] == 3} {
      dict set model_references [lindex $line 1] [lindex $line 2]
      continue
    }
    if {[llength $line] < 3 || ([lindex $line 2] ne "none" && ![string is double -strict [lindex $line 2]])} {
      close $stream
      fail_input "$model_table: unparsed line '$line'"
    }
    dict set model [lrange $line 0 1] [lindex $line 2]
  }
  close $stream

  # Measure how far the flat side's reference registers sit from the model side's
  # A reset's budget counts from its own clock's reference, so its rows are compared with that offset taken out.
  set offsets {}
  dict for {clock reference} $references {
    if {![dict exists $model_references $clock] || "none" in [list $reference [dict get $model_references $clock]]} {
      fail_input "no reference register of $clock on both sides"
    }
    set other [dict get $model_references $clock]
    set late [expr {[get_property [get_pins $reference] arrival_max_rise] - [get_property [get_pins $other] arrival_max_rise]}]
    set early [expr {[get_property [get_pins $reference] arrival_min_rise] - [get_property [get_pins $other] arrival_min_rise]}]
    dict set offsets $clock [list $late $early]
    puts [format "reference of %s: flat %s, model %s, %+.2f ps late, %+.2f ps early" $clock $reference $other $late $early]
  }
}

# Check every path and compare each interface with the model
# Over 4 ps is flagged: that is the model check's own tolerance between the model and the layout it came from.
set tolerance 4.0
set flags 0
set row "%-6s %-26s %-6s %10s %10s %8s  %s"
puts [format $row result interface check flat model diff "worst path"]
dict for {key worst} $values {
  lassign $key interface check
  set note ""
  set own [expr {[llength $worst] ? [lindex $worst 0] : "none"}]
  set other [expr {$side eq "flat" && [dict exists $model $key] ? [dict get $model $key] : "-"}]
  set result PASS
  set difference -
  if {$own eq "none"} {
    set result FAIL
  } elseif {$own < 0} {
    set result FAIL
  } elseif {$mode eq "func" && [regexp {^reset_(.*)_rst_n@(.*)$} $interface -> domain capture] \
      && $capture ne "${domain}_clk"} {
    # Fail a reset pin that reaches another domain: the top could time that crossing only with an exception.
    set result FAIL
    set note "  (a reset crossing at the block's pin, into $capture)"
  } elseif {$side eq "flat" && $interface ni {block_internal all}} {
    if {$other in {- none}} {
      set result FAIL
    } else {
      set offset 0.0
      if {[regexp {^reset_(.*)_rst_n@(.*)$} $interface -> domain capture]} {
        set launch [expr {$mode eq "shift" ? [lindex [dict keys $offsets] 0] : "${domain}_clk"}]
        lassign [dict get $offsets $launch] late early
        set offset [expr {$check eq "setup" ? $late : -$early}]
      }
      set difference [format %+.2f [expr {$own + $offset - $other}]]
      if {abs($own + $offset - $other) > $tolerance} {
        set result FLAG
        incr flags
      }
    }
  }
  lappend results [expr {$result ne "FAIL"}]
  set path [expr {[llength $worst] ? "[lindex $worst 1] -> [lindex $worst 2]" : "no path"}]
  set own_text [expr {$own eq "none" ? "none" : [format %.2f $own]}]
  set other_text [expr {[string is double -strict $other] ? [format %.2f $other] : $other}]
  if {$side eq "model"} {
    set row_values [list $result $interface $check - $own_text - $path]
  } else {
    set row_values [list $result $interface $check $own_text $other_text $difference $path]
  }
  puts [format $row {*}$row_values]$note
}

# Give the packet processor's capture hold and the block's output pads on it
# The grade's ECO padded its outputs for a top tree at the block's latest arrival; the slack less the pads' delay is
# what the capture would keep without them.
if {$side eq "flat"} {
  with_output_to_variable text {report_checks -path_delay min -through [get_pins u_ccd/m_axis_*] \
    -to [all_registers -data_pins] -group_path_count 100 -endpoint_path_count 1 -digits 3}
  set least ""
  foreach chunk [lrange [split [string map {"Startpoint:" "\x01"} $text] "\x01"] 1 end] {
    if {![regexp {(-?[0-9.]+)\s+slack} $chunk -> slack]} {
      continue
    }
    set pads 0.0
    foreach line [split $chunk "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+u_ccd/hold_pad} $line -> delay]} {
        set pads [expr {$pads + $delay}]
      }
    }
    if {$least eq "" || $slack - $pads < [lindex $least 1]} {
      set least [list $slack [expr {$slack - $pads}] $pads]
    }
  }
  if {$least eq ""} {
    puts "FAIL  axi capture hold: no path from u_ccd/m_axis_* to a register"
    lappend results 0
  } else {
    puts [format "axi capture hold: least %.2f ps without the block's output pads (%.2f ps with them, pads %.2f ps)" \
      [lindex $least 1] [lindex $least 0] [lindex $least 2]]
  }
}

# Move each block clock pin 20 ps late in turn in the shift mode, and time the block's own paths
# One clock a top port stands in for the tester's single clock, so that one port's tree, and the block pin behind
# it, can arrive late alone. Port budgets go with the old clock; the block's own paths need none.
if {$side eq "flat" && $mode eq "shift"} {
  set moved_ports {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}
  foreach clock [all_clocks] {
    delete_clock $clock
  }
  foreach port $moved_ports {
    create_clock -name pin_$port -period 10000 [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 300 [all_clocks]
  set_clock_uncertainty -hold 8 [all_clocks]
  set in_phase [worst_end -from $block_cells -to $block_cells -path_delay min]
  puts [format "pins moved: in phase, block hold %.2f ps at %s" [lindex $in_phase 0] [lindex $in_phase 2]]
  foreach port $moved_ports {
    set_clock_latency -source 20 [get_clocks pin_$port]
    set worst [worst_end -from $block_cells -to $block_cells -path_delay min]
    set setup [worst_end -from $block_cells -to $block_cells -path_delay max]
    set met [expr {[llength $worst] && [lindex $worst 0] >= 0 && [lindex $setup 0] >= 0}]
    lappend results $met
    puts [format "%s  pin %s 20 ps late: block hold %.2f ps from %s to %s, setup %.2f ps" \
      [expr {$met ? "PASS" : "FAIL"}] $port [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] [lindex $setup 0]]
    set_clock_latency -source 0 [get_clocks pin_$port]
  }
}

foreach {check delay} {setup max hold min} {
  puts [format "worst %s slack %.2f ps ($side)" $check [lindex [dict get $values [list all $check]] 0]]
}
set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed, $flags flagged over $tolerance ps against the model"
exit [expr {$failed ? 1 : 0}]
