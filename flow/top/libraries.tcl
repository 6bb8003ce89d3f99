# ASAP7 and block views at SS

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set block_views $::env(BLOCK_VIEWS)

# Read LEF, the block's abstract last
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $block_views/ccd.lef

# Read Liberty, RVT first, the block's timing model last
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $block_views/ccd_ss.lib

# Keep repair off flops without a scan twin, latches and the smallest cells, as in the block
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* ICG* DHL* DLL* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
