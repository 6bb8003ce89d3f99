# Resolved constraints read back from the views alone

set corner $::env(CORNER)
set name [string tolower $corner]
set mode $::env(MODE)
set view_dir $::env(VIEW_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$view_dir/ccd_${mode}_$name.sdc"}]

# Tolerance in ps
# The file keeps four decimals of every number, so the read-back times the same paths to well within this.
set tolerance 0.1

proc fail_input {message} {
  puts "FAIL  input: $message"
  exit 1
}

foreach file [list $view_dir/ccd.v $view_dir/ccd.spef $sdc] {
  if {![file isfile $file]} {
    fail_input "$file is missing"
  }
}
puts "constraint check, $mode mode at $corner: $sdc"

# Take the figures of the session that resolved the file
set stream [open $sdc]
set text [read $stream]
close $stream
if {![regexp -line {^# worst slack at \S+ on the extracted wires: setup ([-0-9.]+) ps, hold ([-0-9.]+) ps$} $text \
      -> resolved_setup resolved_hold]} {
  fail_input "$sdc has no line with the worst slacks of the session that resolved it"
}

set results {}
set commands [regexp -all -line {^\s*source\M|\m(at_mean_arrival|mean_clock_arrival)\M} $text]
lappend results [expr {$commands == 0}]
puts "[expr {$commands ? "FAIL" : "PASS"}]  self-contained: $commands lines that source a file or call the arrival helpers"

# Read the netlist and wires of the views with the kit's cells at this corner
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_verilog $view_dir/ccd.v
if {![link_design ccd]} {
  fail_input "$view_dir/ccd.v does not link as ccd"
}
read_spef $view_dir/ccd.spef

# Read the constraints, and count every message that they raise
if {[catch {with_output_to_variable messages {read_sdc $sdc}} error]} {
  lappend results 0
  puts "FAIL  read: $error"
  set messages ""
} else {
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  lappend results [expr {$warnings == 0}]
  puts "[expr {$warnings ? "FAIL" : "PASS"}]  read: $warnings warnings or errors"
  if {$warnings} {
    puts [string trimright $messages]
  }
}
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
puts "port delays against [llength $references] reference registers"

# Time the layout under the file, as the session that wrote it did
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {check value resolved} [list setup $setup $resolved_setup hold $hold $resolved_hold] {
  set difference [expr {$value - $resolved}]
  set passed [expr {abs($difference) <= $tolerance}]
  lappend results $passed
  puts [format "%s  worst %s slack: %+.4f ps, %+.4f ps when resolved (%+.4f ps, tolerance %.1f ps)" \
    [expr {$passed ? "PASS" : "FAIL"}] $check $value $resolved $difference $tolerance]
}

set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
