# Ulva-TKA hold ECO

source $::env(SCRIPTS_DIR)/util.tcl

# Load the routed layout at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_clock.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Read the constraints with ideal input edges, against the built tree
set ::clock_tree_built 1
source $::env(ULVA_HOME)/constraints/ulva_tka_eco.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires, as the final report does
proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Print worst hold at FF and setup at SS, in ps
proc report_slacks {label} {
    set hold [worst_slack -min -corner BC]
    set setup [worst_slack -max -corner WC]
    puts [format "ECO %s: hold at FF %.1f ps, setup at SS %.1f ps" $label $hold $setup]
    return [list $hold $setup]
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# Time the routed layout before the repair
extract_wires $results/5_4_eco_before.spef
lassign [report_slacks "before, ideal inputs"] hold_before setup_before
report_checks -path_delay min -corner BC -group_path_count 5 -digits 1 > $reports/5_4_eco_before.rpt
report_checks -path_delay min -corner BC -from [all_inputs] -group_path_count 5 -digits 1 >> $reports/5_4_eco_before.rpt

# Note every cell's place and size, to find the nets that the repair touches
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Repair hold on the extracted wires. The fillers make way for the new
# buffers and come back after the route.
global_route -start_incremental
remove_fillers

# Aim 3 ps past the constraints. The rerouted nets and the sign-off's own
# extraction each read hold within 1 ps of this stage's figures, so 3 ps
# covers both with room to spare.
set hold_margin 3
repair_timing -hold -hold_margin $hold_margin -verbose

# Buffer the nets that a hold buffer now drives alone. A window write bit
# runs from the channel to the sketch RAM, and a drive-2 hold buffer at its
# register left a 385 ps edge at bank 3 and the RAM, over the 320 ps limit.
repair_design
repair_timing -hold -hold_margin $hold_margin
lassign [report_slacks "repaired, estimated"] hold_repaired setup_repaired

# Legalize the new cells, with the sorter's padding
source $::env(ULVA_FLOW_DIR)/padding.tcl
align_sorter_pairs
detailed_placement
check_placement -verbose

# Collect the signal nets of the new, moved and resized cells
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {[dict exists $places $name] && [dict get $places $name] eq $place} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO [dict size $touched] nets touched"

# Route the touched nets again, globally and then in detail
global_route -end_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set drc_report $reports/5_4_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Count the router's violations; a missing report fails
if {![file exists $drc_report]} {
    error "ECO: the router wrote no violation report"
}
set report_file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file
puts "ECO $violations routing violations"
if {$violations > 0} {
    error "ECO: $violations routing violations remain"
}

# Put the fillers back
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Time the result on its own extraction
extract_wires $results/5_4_eco.spef
lassign [report_slacks "after, ideal inputs"] hold_after setup_after
set cells_added 0
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]] && [[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
        incr cells_added
    }
}
puts "ECO $cells_added cells added"
report_checks -path_delay min -corner BC -group_path_count 5 -digits 1 > $reports/5_4_eco_after.rpt
report_checks -path_delay min -corner BC -from [all_inputs] -group_path_count 5 -digits 1 >> $reports/5_4_eco_after.rpt
report_checks -path_delay max -corner WC -group_path_count 5 -digits 1 >> $reports/5_4_eco_after.rpt

# Count the pins over their slew and capacitance limits
set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
puts "ECO $electrical pins over their slew or capacitance limit"

# Time it again with the assumed port drive
source $::env(ULVA_HOME)/constraints/ulva_tka_drive.sdc
lassign [report_slacks "after, driven inputs"] hold_driven setup_driven

# Write the summary
set summary [open $reports/5_4_eco.rpt w]
puts $summary [format "hold margin %.1f ps" $hold_margin]
puts $summary [format "ideal inputs before: hold at FF %.1f ps, setup at SS %.1f ps" $hold_before $setup_before]
puts $summary [format "ideal inputs after: hold at FF %.1f ps, setup at SS %.1f ps" $hold_after $setup_after]
puts $summary [format "driven inputs after: hold at FF %.1f ps, setup at SS %.1f ps" $hold_driven $setup_driven]
puts $summary "cells added $cells_added"
puts $summary "nets routed again [dict size $touched]"
puts $summary "routing violations $violations"
puts $summary "pins over their slew or capacitance limit $electrical"
close $summary

# Fail on hold that is still short, setup that was lost or a pin over
# its electrical limits
if {$electrical > 0} {
    error "ECO: $electrical pins over their slew or capacitance limit"
}
if {$hold_after < 0} {
    error [format "ECO: hold at FF still misses by %.1f ps" [expr {-$hold_after}]]
}
# Rerouting the touched nets moves setup by hundredths of a picosecond
# either way, so a loss counts from 1 ps or any negative slack.
if {$setup_after < 0 || $setup_after < $setup_before - 1.0} {
    error [format "ECO: setup at SS fell from %.2f to %.2f ps" $setup_before $setup_after]
}

write_db $results/5_4_eco.odb
