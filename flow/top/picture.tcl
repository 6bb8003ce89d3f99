# Picture of a top layout stage

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BLOCK_VIEWS)/ccd.lef

# Draw the stage's DEF with its cells, pins and fences, and its signal wires where asked
read_def $::env(DEF)
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) ? "true" : "false"}]
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list Nets/Signal $wires] $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
