# Abstract of a saved stage

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_db $::env(DATABASE)

# Write pins and supply straps as the hand-off views do
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
puts "abstract: $::env(ABSTRACT) of $::env(DATABASE)"
