# Synthesis of ccd_top
# Usage: gatesyn tools/synth_top.tcl OUT_DIR SDC BLOCK_LIB SOURCES..

lassign $argv out sdc block_lib
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out

# Read libraries at SS, RVT first so that it sets the units, the block last
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $block_lib
read_liberty {*}$libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Keep the cells that the block's flow keeps out
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Keep registers as written for the register-level checks
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

# Read the top, with the block as its Liberty cell
read_rtl -top ccd_top -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
write_netlist $out/ccd_top.v
