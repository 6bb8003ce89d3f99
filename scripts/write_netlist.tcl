# Netlist of a ccd database

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(DATABASE)
if {![file isfile $database]} {
  puts "FAIL  input: $database is missing"
  exit 1
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_db $database

# Write it without supplies
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "netlist: $::env(NETLIST) from $database"
