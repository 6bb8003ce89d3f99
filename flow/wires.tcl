# Wire values and layers

source $platform/setRC.tcl

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

set_routing_layers -signal M2-M7 -clock M4-M7
