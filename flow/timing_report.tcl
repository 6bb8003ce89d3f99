# Timing summary by clock

# Print WNS and TNS of each clock, and the worst paths with their depth
proc report_clock_timing {out} {
  report_tns
  report_wns
  report_worst_slack -min
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
      set tns [expr {$tns + [$end slack]}]
    }
    set worst [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
    puts [format "Clock %-8s WNS %8.1f ps  TNS %10.1f ps  failing ends %d" $clock \
      [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $ends]]
    foreach end [find_timing_paths -path_group $clock -path_delay max -group_path_count 5] {
      set pins [lmap pin [[$end path] pins] { expr {[sta::is_clock $pin] ? [continue] : $pin} }]
      set levels [expr {[llength [lmap pin $pins { expr {[$pin is_driver] ? $pin : [continue]} }]] - 1}]
      puts [format "  %8.1f ps  %2d levels  %s -> %s" [sta::time_sta_ui [$end slack]] $levels \
        [get_full_name [$end startpoint]] [get_full_name [lindex $pins 0]]]
    }
    report_checks -path_group $clock -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
      > $out/timing_$clock.rpt
  }
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/timing_hold.rpt
}
