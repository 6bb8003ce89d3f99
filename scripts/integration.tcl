# Integration of ccd from its hand-off views

set corner $::env(CORNER)
set name [string tolower $corner]
set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set view_dir $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set library [expr {$mode eq "func" ? "ccd_$name" : "ccd_${mode}_$name"}]
set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$view_dir/$library.lib"}]
set prefix [expr {[info exists ::env(INTEGRATION_PREFIX)] ? $::env(INTEGRATION_PREFIX) : "tests/cases/integration_"}]
set top_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "${prefix}$mode.sdc"}]
set abstract $view_dir/ccd.lef

# Pins without arcs
# The block reads only cfg_wdata[15:0], since every register is 16 bits or less, and the mode holds scan_en.
set no_arcs {u_ccd/scan_en}
for {set bit 16} {$bit < 32} {incr bit} {
  lappend no_arcs "u_ccd/cfg_wdata\[$bit\]"
}

proc fail_input {message} {
  puts "FAIL  input: $message"
  exit 1
}

foreach file [list $abstract $model $top_sdc tests/cases/integration_top.v] {
  if {![file isfile $file]} {
    fail_input "$file is missing"
  }
}
puts "integration, $mode mode at $corner: $abstract, $model, $top_sdc"

# Read the abstract, the model and the top
# Nothing of the block's netlist or parasitics is read; the kit's buffers only drive the top's inputs.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $abstract
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $model
read_verilog tests/cases/integration_top.v
link_design ccd_view_top
set block [get_cells -quiet u_ccd]
if {[llength $block] != 1 || [get_name [get_property $block liberty_cell]] ne "ccd"} {
  fail_input "u_ccd is not linked to the model's cell ccd"
}

# Return the block's latest clock arrival at its registers, the model's max clock tree path behind the pin
# The latency report gives the model's clock tree paths without derates, so the top SDC derates this arrival itself.
proc block_clock_arrival {clock} {
  with_output_to_variable text {report_clock_latency -include_internal_latency -clock [get_clocks $clock] -digits 3}
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late]} {
    error "no clock latency of $clock in the model"
  }
  return $late
}

# Refuse every timing exception, and any reset arc to another domain's clock
set sdc_check_failed [catch {exec python3 scripts/check_top_sdc.py --lib $model $top_sdc 2>@1} sdc_check_text]
set results {}
lappend results [expr {!$sdc_check_failed}]
foreach line [split $sdc_check_text "\n"] {
  if {[regexp {^(FAIL|clocks:|reset crossings:)} $line]} {
    puts $line
  }
}
set sdc_check_summary "no summary from scripts/check_top_sdc.py"
regexp -line {^\S+: \d+ passed, \d+ failed$} $sdc_check_text sdc_check_summary
puts "[expr {$sdc_check_failed ? "FAIL" : "PASS"}]  exceptions: $sdc_check_summary"

# Read the top's constraints
if {[catch {read_sdc $top_sdc} message]} {
  fail_input "$top_sdc: $message"
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  puts "block clock arrival $clock_name: [block_clock_arrival $clock_name] ps"
}

# Check the constraints for gaps
with_output_to_variable setup_text {check_setup -verbose}
set warnings [regexp -all -line {^Warning} $setup_text]
lappend results [expr {$warnings == 0}]
if {$warnings} {
  puts "FAIL  check_setup: $warnings warnings"
  puts [string trimright $setup_text]
} else {
  puts "PASS  check_setup: no unconstrained endpoint, missing port delay, unclocked register or loop"
}

# Return the worst slack of paths to a pin or port, with its capture clock, or nothing
proc worst_end {to delay} {
  set worst {}
  foreach end [find_timing_paths -to $to -path_delay $delay] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set clock [get_property $end endpoint_clock]
      set worst [list $slack [expr {$clock eq "" ? "none" : [get_name $clock]}]]
    }
  }
  return $worst
}

# Check every pin of the block
# A data input needs a setup and a hold check against a clock, an output reaches a constrained top port, and a clock
# pin carries one of the top's clocks.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set row "%-6s %-22s %-6s %-10s %10s"
set worst {setup {} hold {}}
foreach pin [get_pins u_ccd/*] {
  set pin_name [get_full_name $pin]
  set port [string range $pin_name [string length u_ccd/] end]
  if {$port in $clock_ports} {
    set clocks [get_property $pin clocks]
    set found [expr {[llength $clocks] > 0}]
    lappend results $found
    puts [format $row [expr {$found ? "PASS" : "FAIL"}] $pin_name clock [expr {$found ? [get_name [lindex $clocks 0]] : "none"}] -]
    continue
  }
  set target $pin
  if {[get_property $pin direction] ne "input"} {
    set target [get_ports -of_objects [get_nets -of_objects $pin]]
  }
  foreach {check delay} {setup max hold min} {
    set end [worst_end $target $delay]
    if {$pin_name in $no_arcs} {
      set found [expr {![llength $end]}]
      lappend results $found
      puts [format $row [expr {$found ? "PASS" : "FAIL"}] $pin_name $check none [expr {$found ? "no arc" : "arc"}]]
      continue
    }
    if {![llength $end] || [lindex $end 1] eq "none"} {
      lappend results 0
      puts [format $row FAIL $pin_name $check none unconstrained]
      continue
    }
    lassign $end slack clock
    set met [expr {$slack >= 0}]
    lappend results $met
    puts [format $row [expr {$met ? "PASS" : "FAIL"}] $pin_name $check $clock [format %.2f $slack]]
    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $pin_name $clock]
    }
  }
}

# Check the block's clock pins for pulse width and period
with_output_to_variable pulse_text {report_check_types -min_pulse_width -min_period -violators}
set pulse_met [expr {[string trim $pulse_text] eq ""}]
lappend results $pulse_met
puts "[expr {$pulse_met ? "PASS" : "FAIL"}]  pulse width and period of the block's clock pins"
if {!$pulse_met} {
  puts [string trimright $pulse_text]
}

foreach check {setup hold} {
  if {[dict get $worst $check] ne ""} {
    lassign [dict get $worst $check] slack pin_name clock
    puts "worst $check slack [format %.2f $slack] ps at $pin_name ($clock)"
  }
}
set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
