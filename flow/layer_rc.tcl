# Ulva-TKA layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the supply mesh layers the resistance of the extraction rules, which
# the platform leaves out and the grid's drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
