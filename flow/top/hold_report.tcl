# Hold buffers by the paths that they serve

# Return the name of an instance terminal
proc term_name {term} {
  return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# Print and write the hold buffers among the cells that repair added, by the driver ahead of them and the loads behind
# A chain of hold buffers counts once, from the first cell or port ahead of it to every pin behind it. Chains at the
# block's pins are counted apart, and so are those from a block output to a packet processor register, since the
# block's model gives those paths hold of their own.
proc report_hold_buffers {added file} {
  set names {}
  foreach inst $added {
    if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      dict set names [$inst getName] 1
    }
  }
  set chains {}
  dict for {name -} $names {
    set inst [[ord::get_db_block] findInst $name]
    set input [[$inst findITerm A] getNet]
    set source ""
    foreach port [$input getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        set source [$port getName]
      }
    }
    set ahead 0
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} {
        if {[dict exists $names [[$term getInst] getName]]} {
          set ahead 1
        }
        set source [term_name $term]
      }
    }
    if {$ahead} {
      continue
    }

    # Walk the chain forward to the pins that were there before
    set count 0
    set loads {}
    set queue [list $inst]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      incr count
      set net [[$current findITerm Y] getNet]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        if {[dict exists $names [[$term getInst] getName]]} {
          lappend queue [$term getInst]
        } else {
          lappend loads [term_name $term]
        }
      }
      foreach port [$net getBTerms] {
        lappend loads [$port getName]
      }
    }
    lappend chains [list $count $source $loads]
  }

  set lines {}
  set total 0
  set block_pins 0
  set block_output_hold 0
  foreach chain [lsort -integer -decreasing -index 0 $chains] {
    lassign $chain count source loads
    incr total $count
    set note ""
    if {[string match u_ccd/* $source] || [llength [lsearch -all -glob $loads u_ccd/*]]} {
      set note "  (block pin)"
      incr block_pins $count
    }
    if {[string match u_ccd/m_axis_* $source] && [llength [lsearch -all -glob $loads u_pp.*]]} {
      set note "  (block output into the packet processor)"
      incr block_output_hold $count
    }
    lappend lines [format "%3d  %s -> %s%s" $count $source [join $loads ", "] $note]
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  puts "Hold buffers: $total in [llength $chains] chains, $block_pins at block pins, $block_output_hold on block outputs\
    into the packet processor"
  foreach line $lines {
    if {[string match "*(block*" $line]} {
      puts "Hold buffers at a block pin: [string trim $line]"
    }
  }
}

# Keep hold padding off the input ports' nets whose port buffer drives a block pin beside other loads, and return
# their names
# Each reset port's buffer drives the block's pin and a neighbour's synchronizer. Padded on the port's net, the
# synchronizer's hold miss delays the block's pin too: on the 1.6 GHz top, six buffers there took 160 ps of the setup
# of pkt_rst_n's path into dec_clk at SS. With the port's net held, the repair pads the buffer's output for the loads
# that miss hold, and the block's pin keeps its path.
proc hold_shared_port_nets {} {
  set held {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set output [[[lindex $loads 0] getInst] findITerm Y]
    set block_pins 0
    set others 0
    foreach term [[$output getNet] getITerms] {
      if {[$term isOutputSignal]} {
        continue
      }
      if {[[$term getInst] getName] eq "u_ccd"} {
        incr block_pins
      } else {
        incr others
      }
    }
    if {$block_pins && $others} {
      set_dont_touch [get_nets [$net getName]]
      lappend held [$net getName]
    }
  }
  return [lsort $held]
}
