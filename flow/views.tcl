# Hand-off views of ccd

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out $::env(VIEW_DIR)
set corner $::env(CORNER)
set name [string tolower $corner]
file mkdir $out/work

# Read the cells and SRAMs at one corner
# One corner a session: with several loaded, a timing model can take another corner's clock-to-output delays.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(DATABASE)

# Extract the routed wires and hand them to the timer
# One set of extraction rules serves every corner, so the SS session writes the SPEF of the hand-off.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [expr {$corner eq "SS" ? "$out/ccd.spef" : "$out/work/ccd_$name.spef"}]
write_spef $spef
read_spef $spef

# Read the functional constraints without the input drivers
# A driving cell on the clock ports would count into every arc of the timing model.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/ccd_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Write the timing model, and at SS the abstract
write_timing_model -library_name ccd_$name $out/ccd_$name.lib
puts "view: $out/ccd_$name.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/ccd.lef
  puts "view: $out/ccd.lef"
  puts "view: $spef"
}
