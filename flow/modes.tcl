# ASAP7 views at SS and FF, in both modes

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Read LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Read Liberty of each corner, RVT first, macros last
# The SRAMs have one view, which serves both corners.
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
  lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
  foreach file $files {
    read_liberty $file
  }
  dict set corner_libraries $corner $files
}

# Keep repair off flops without a scan twin, latches and the smallest cells, as in synthesis
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG* DHL* DLL* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# Make both modes, and time each at both corners
# Scenes are named MODE_CORNER, and the functional mode stays the mode of commands.
proc define_modes {} {
  global corner_libraries
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
    }
  }
  set_mode func
}

# Read both modes' constraints
# Each read once the wires are extracted: the port budgets take their reference registers from the clock arrivals at
# hand, as in sign-off's sessions.
proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
}
