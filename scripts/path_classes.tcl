# Setup paths by endpoint at one corner, for the report by unit and path class (scripts/path_classes.py)
# DATABASE: placed or routed database; CORNER and MODE as in scripts/timing_setup.tcl; REPORT_DIR: output folder.
# Writes endpoints.tsv (the worst path of every timed endpoint: slack, start, end and their clocks) and paths.json
# (each path of endpoints under DETAIL_PS of slack, pin by pin). A placed database has no clock tree, so its clocks
# are ideal there, as in the placement stage's own report.

source scripts/timing_setup.tcl
set out $::env(REPORT_DIR)
file mkdir $out
if {!$routed} {
  unset_propagated_clock [all_clocks]
  puts "clocks: ideal, the database has no routed clock tree"
} else {
  puts "clocks: propagated through the routed trees"
}
set detail_ps [expr {[info exists ::env(DETAIL_PS)] ? $::env(DETAIL_PS) : 150}]

# Every endpoint's worst setup path
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {![llength $ends]} {
  puts "FAIL  input: no setup path found"
  exit 1
}
set stream [open $out/endpoints.tsv w]
puts $stream "slack_ps\tstart\tend\tstart_clock\tend_clock"
proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL" || [catch {get_name $clock} name]} {
    return ""
  }
  return $name
}
foreach end $ends {
  puts $stream [format "%.2f\t%s\t%s\t%s\t%s" [sta::time_sta_ui [$end slack]] [get_full_name [$end startpoint]] \
    [get_full_name [$end pin]] [clock_name [$end startpoint_clock]] [clock_name [$end endpoint_clock]]]
}
close $stream
puts "endpoints: [llength $ends] written to $out/endpoints.tsv"

# Pin-by-pin paths of the endpoints under the detail bound
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -slack_max $detail_ps -format json > $out/paths.json
puts "paths: endpoints under $detail_ps ps written to $out/paths.json"
