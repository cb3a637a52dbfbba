# Ulva-TKA layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply mesh layers the resistance of the extraction rules, which
# the platform leaves out and the grid's drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Estimate clock wires as M5, the middle of the layers that the tree is
# routed on, in place of the platform's figure, which is 2.7 times as
# resistive.
set_wire_rc -clock -layer M5
