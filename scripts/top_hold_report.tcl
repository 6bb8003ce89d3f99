# Hold buffers of ccd_top by interface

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
if {$corner ni {SS FF} || $mode ni {func shift}} {
  fail_input "CORNER $corner, MODE $mode: expected SS or FF, func or shift"
}
foreach name {TOP_NETLIST TOP_SPEF TOP_SDC BLOCK_LEF MODEL} {
  if {![file isfile $::env($name)]} {
    fail_input "$::env($name) is missing"
  }
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]
puts "hold report, $mode mode at $corner: $::env(TOP_NETLIST) with $::env(MODEL), buffers named $pattern"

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
# A SPEF from another layout leaves the changed nets unannotated, and the timer would time them without wires.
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

# Find the hold buffers by the repair's names
set buffers {}
foreach cell [get_cells *] {
  if {[regexp $pattern [get_name $cell]]} {
    dict set buffers [get_full_name $cell] [get_property $cell ref_name]
  }
}
if {![dict size $buffers]} {
  fail_input "no cell is named as the hold repair names its buffers ($pattern)"
}
puts "hold buffers: [dict size $buffers] of [llength [get_cells *]] cells"

# Return a cell's pin of one direction
proc cell_pin {name direction} {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] eq $direction} {
      return $pin
    }
  }
  error "$name has no $direction pin"
}

# Gather the buffers into chains under the first buffer after logic
set head_of {}
set chains {}
dict for {name reference} $buffers {
  set head $name
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [cell_pin $head input]]] {
      if {[get_property $pin direction] eq "output"} {
        set driver [get_full_name [get_cells -of_objects $pin]]
      }
    }
    if {![dict exists $buffers $driver]} {
      break
    }
    set head $driver
  }
  dict set head_of $name $head
  dict lappend chains $head $name
}
puts "buffer chains: [dict size $chains]"

# List the interfaces at the block's pins: name, direction, pins
set interfaces {
  link_a in {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}
  link_b in {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}
  axi_out out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  axi_tready in {m_axis_tready}
  register_request in {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  register_response out {cfg_ack cfg_rdata[*]}
}
foreach {clock first last} {dec_clk 0 11 pkt_clk 12 12 rxa_clk 13 13 rxb_clk 14 14 cfg_clk 15 15} {
  set scan_in {}
  set scan_out {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  lappend interfaces scan_in_$clock in $scan_in scan_out_$clock out $scan_out
}
lappend interfaces resets in {dec_rst_n pkt_rst_n rxa_rst_n rxb_rst_n cfg_rst_n}
set interface_of {}
foreach {interface direction patterns} $interfaces {
  foreach pin [get_pins [lmap pattern $patterns { string cat u_ccd/ $pattern }]] {
    dict set interface_of [get_full_name $pin] $interface
  }
}

# List the top's port groups: name, direction, ports
set port_groups {
  port_link_a in {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}
  port_link_b in {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}
  port_axi_out out {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  port_axi_tready in {m_axis_tready}
  port_register_request in {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}
  port_register_response out {cfg_ack cfg_rdata[*]}
  port_scan_in in {scan_in[*]}
  port_scan_out out {scan_out[*]}
  port_resets in {dec_rst_n pkt_rst_n rxa_rst_n rxb_rst_n cfg_rst_n}
}
set group_of {}
foreach {group direction patterns} $port_groups {
  foreach port [get_ports $patterns] {
    dict set group_of [get_full_name $port] $group
  }
}

# Return the interface of a path: the block pin it meets, else the group of the top's port, else the neighbours
proc path_interface {path_end} {
  global interface_of group_of
  foreach point [get_property $path_end points] {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $interface_of $pin]} {
      return [dict get $interface_of $pin]
    }
  }
  foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    set name [get_full_name $end]
    if {[dict exists $group_of $name]} {
      return [dict get $group_of $name]
    }
  }
  return neighbours
}

# Return the delay that hold buffers add to a path, each run of them from its first pin to its last, and the buffers
proc buffer_delay {path_end} {
  global buffers
  set delay 0.0
  set first ""
  set last ""
  set cells {}
  foreach point [concat [get_property $path_end points] {{}}] {
    set inside 0
    if {$point ne ""} {
      set pin [get_full_name [get_property $point pin]]
      set inside [expr {[regexp {^(.*)/[^/]+$} $pin -> cell] && [dict exists $buffers $cell]}]
    }
    if {$inside} {
      if {$first eq ""} {
        set first [get_property $point arrival]
      }
      set last [get_property $point arrival]
      dict set cells $cell 1
    } elseif {$first ne ""} {
      set delay [expr {$delay + $last - $first}]
      set first ""
    }
  }
  return [list $delay [dict keys $cells]]
}

# Sort each chain into the interface of the worst hold path through it
set chain_interface {}
set chain_rows {}
dict for {head members} $chains {
  set tail $head
  foreach member $members {
    if {[llength $members] == 1} {
      break
    }
    set driven_by_chain 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [cell_pin $member output]]] {
      if {[get_property $pin direction] eq "input" && [regexp {^(.*)/[^/]+$} [get_full_name $pin] -> load] \
          && [dict exists $buffers $load]} {
        set driven_by_chain 1
      }
    }
    if {!$driven_by_chain} {
      set tail $member
    }
  }
  set ends [find_timing_paths -through [cell_pin $tail output] -path_delay min]
  if {![llength $ends]} {
    dict set chain_interface $head untimed
    lappend chain_rows [list $head [llength $members] untimed - - -]
    continue
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0 1]
  set interface [path_interface $worst]
  dict set chain_interface $head $interface
  lappend chain_rows [list $head [llength $members] $interface [format %.2f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# Time every interface for hold with and without its buffers, and the AXI ones for setup
# Without buffers is the slack less the buffers' delay on each path; the lighter load on the driver is left out.
set searches {}
foreach {interface direction patterns} $interfaces {
  set pins [get_pins [lmap pattern $patterns { string cat u_ccd/ $pattern }]]
  dict set searches $interface [list [expr {$direction eq "in" ? "-to" : "-through"}] $pins]
}
foreach {group direction patterns} $port_groups {
  dict set searches $group [list [expr {$direction eq "in" ? "-from" : "-to"}] [get_ports $patterns]]
}
dict set searches neighbours {}
set rows {}
set results {}
set interface_buffers {}
foreach {interface search} $searches {
  set with ""
  set without ""
  set served {}
  foreach end [find_timing_paths {*}$search -path_delay min -group_path_count 10000 -endpoint_path_count 1] {
    if {[path_interface $end] ne $interface} {
      continue
    }
    set slack [get_property $end slack]
    lassign [buffer_delay $end] delay cells
    set bare [expr {$slack - $delay}]
    foreach cell $cells {
      dict set served $cell 1
    }
    if {$with eq "" || $slack < $with} {
      set with $slack
    }
    if {$without eq "" || $bare < $without} {
      set without $bare
    }
  }
  dict set interface_buffers $interface [dict keys $served]
  set count [dict size $served]
  if {$with eq ""} {
    if {[string match port_* $interface] || $interface eq "neighbours"} {
      continue
    }
    lappend results 0
    lappend rows [list FAIL $interface $count none none -]
    continue
  }
  set met [expr {$with >= 0}]
  lappend results $met
  lappend rows [list [expr {$met ? "PASS" : "FAIL"}] $interface $count [format %.2f $with] [format %.2f $without] \
    [expr {$without < 0 ? "needed" : "spare"}]]
}

# Print the interfaces, then the chains
set row "%-6s %-20s %7s %10s %10s  %s"
puts [format $row result interface buffers "hold" "without" "need"]
foreach values $rows {
  puts [format $row {*}$values]
}
set row "%-28s %6s %-20s %10s  %s"
puts [format $row chain length interface slack "worst hold path"]
foreach values $chain_rows {
  lassign $values head length interface slack start end
  puts [format $row $head $length $interface $slack "$start -> $end"]
}

# Flag buffers that the functional mode keeps on the block's AXI outputs into the slice
# The slice captures straight from the block's output registers, so hold padding there points at a skewed pkt_clk.
if {$mode eq "func" && [dict exists $interface_buffers axi_out] && [llength [dict get $interface_buffers axi_out]]} {
  set axi_buffers [lsort -dictionary [dict get $interface_buffers axi_out]]
  puts "FINDING  func $corner: [llength $axi_buffers] hold buffers on u_ccd m_axis_* into u_pp: [join $axi_buffers {, }]"
}

# Check that the AXI paths keep their setup in the shift mode at SS
if {$mode eq "shift" && $corner eq "SS"} {
  foreach interface {axi_out axi_tready} {
    set worst ""
    foreach end [find_timing_paths {*}[dict get $searches $interface] -path_delay max -group_path_count 10000 \
        -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < $worst} {
        set worst [get_property $end slack]
      }
    }
    set met [expr {$worst ne "" && $worst >= 0}]
    lappend results $met
    puts [format "%s  %s setup in the shift mode at SS: %s ps" [expr {$met ? "PASS" : "FAIL"}] $interface \
      [expr {$worst eq "" ? "no path" : [format %.2f $worst]}]]
  }
}

# Hand the rows to the summary
set table $report_dir/hold_${mode}_$corner.tsv
set stream [open $table w]
foreach values $rows {
  puts $stream [join [lrange $values 1 end] \t]
}
close $stream

set failed [llength [lsearch -all $results 0]]
puts "[expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
