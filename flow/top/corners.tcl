# ASAP7 and block views at SS and FF, in both modes

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set block_views $::env(BLOCK_VIEWS)

# Read LEF, the block's abstract last
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $block_views/ccd.lef

# Read Liberty of each corner, RVT first, the block's timing model last
# The block's functional model times both modes, as sign-off reads it.
set corner_libraries {}
foreach {corner process} {slow SS fast FF} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  lappend files $block_views/ccd_[string tolower $process].lib
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}

set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG* DHL* DLL* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Read both modes' constraints and time each at both corners
# Scenes are named MODE_CORNER; the functional mode stays the mode of commands. Sourced again once the tree is built,
# so that the port budgets take their reference registers from the propagated clocks.
proc read_modes {} {
  global corner_libraries
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  if {![info exists ::scenes_defined]} {
    set ::scenes_defined 1
    foreach mode {func shift} {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
      }
    }
  }
  set_mode func
}
