# Wire parasitics

# Start from the platform's layer values
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the tree is routed. The platform's clock value (51 ohm/um) is about that of M2.
set_wire_rc -clock -layer M5

# Give the power straps on M8 and M9 the extraction rules' resistance, since the platform has none and IR analysis
# stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
