# Ulva-TKA timing view

# Read one corner's libraries and the final layout
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Read the functional constraints against the built tree. The port drive is
# left out, because write_timing_model adds the driving cell's delay to
# every arc and the top then counts it a second time.
set ::clock_tree_built 1
proc set_driving_cell {args} {}
read_sdc $::env(FUNCTIONAL_SDC)

# Report the worst slack
puts "Timing the $::env(CORNER) corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the constraints as read and the timing model
write_sdc -digits 6 $::env(SDC_OUT)
write_timing_model -library_name ulva_tka_$::env(CORNER) -cell_name ulva_tka $::env(LIBERTY_OUT)
