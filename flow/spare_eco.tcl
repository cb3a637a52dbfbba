# Ulva-TKA metal-only ECO on spare cells

source $::env(SCRIPTS_DIR)/util.tcl

# Load release 1.5's final layout at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ULVA_ECO2_START)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(ULVA_HOME)/constraints/ulva_tka_eco.sdc
set_propagated_clock [all_clocks]
source $::env(ULVA_FLOW_DIR)/wire_shapes.tcl
source $::env(ULVA_ECO2_PATCH)

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

proc report_slacks {label} {
    set hold [worst_slack -min -corner BC]
    set setup [worst_slack -max -corner WC]
    puts [format "SPARE ECO %s: hold at FF %.1f ps, setup at SS %.1f ps" $label $hold $setup]
    return [list $hold $setup]
}

# Time the start layout
extract_wires $results/6_0_start.spef
lassign [report_slacks "start"] hold_before setup_before

# Note every cell's master and place, and every net's wires
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                                         [$inst getPlacementStatus]]
}
set shapes_before [net_shapes [$block getNets]]
foreach name $eco_route_nets {
    if {![dict exists $shapes_before $name] && $name ni $eco_new_nets} {
        utl::error FLW 1040 "Spare ECO: net $name of the patch is not in the start layout."
    }
}

# Take the used spares and the tie nets that they leave out of dont_touch
# while they are joined, and no other cell or net
foreach name $eco_spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1041 "Spare ECO: spare $name is not in the start layout."
    }
    $inst setDoNotTouch 0
}
foreach name $eco_tie_nets {
    [$block findNet $name] setDoNotTouch 0
}

# Join the spares: new nets, then each pin to its net
foreach name $eco_new_nets {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
}
foreach item $eco_connections {
    lassign $item inst_name pin net_name
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 1042 "Spare ECO: $inst_name or $net_name is missing."
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    puts "SPARE ECO join $inst_name/$pin to $net_name"
}

# Put dont_touch back, since nothing after this stage may change them
foreach name $eco_spares {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $eco_tie_nets {
    [$block findNet $name] setDoNotTouch 1
}
write_db $results/6_0_joined.odb

# Route only the changed nets, with every other net held as special
set route_nets {}
foreach name $eco_route_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend route_nets $net
}
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && $net ni $route_nets} {
        $net setSpecial
        lappend held $net
    }
}
global_route -verbose
set route_report $reports/6_0_spare_route.rpt
file delete $route_report
detailed_route -output_drc $route_report -verbose 1
foreach net $held {
    $net clearSpecial
}
write_db $results/6_0_routed.odb

# No cell may be added, removed, resized or moved, fill and taps included
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $places $name]} {
        utl::error FLW 1043 "Spare ECO: cell $name was added."
    }
    if {[dict get $places $name] ne $now} {
        lappend moved $name
    }
}
if {[llength [$block getInsts]] != [dict size $places]} {
    utl::error FLW 1044 "Spare ECO: [expr {[dict size $places] - [llength [$block getInsts]]}] cells were removed."
}
if {[llength $moved] > 0} {
    utl::error FLW 1045 "Spare ECO: [llength $moved] cells were moved or resized: [lrange $moved 0 9]"
}

# No other net may change its wires
set others [dict create]
dict for {name list} $shapes_before {
    if {$name ni $eco_route_nets} {
        dict set others $name $list
    }
}
set changed [changed_nets $others]
puts "SPARE ECO [llength $changed] other nets changed their wires"
if {[llength $changed] > 0} {
    utl::error FLW 1046 "Spare ECO: [llength $changed] other nets changed their wires: [lrange $changed 0 9]"
}

# Check the wiring with every net ordinary again
set check_report $reports/6_0_spare_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report -verbose 1
if {![file exists $check_report]} {
    utl::error FLW 1047 "Spare ECO: the routing check wrote no report."
}
set file [open $check_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "SPARE ECO routing check: $violations violations"

# Time the result on its own extraction
extract_wires $results/6_0_spare.spef
lassign [report_slacks "after"] hold_after setup_after
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# Paths through the new nets, and each routed net's length
file delete $reports/6_0_spare_paths.rpt
foreach name $eco_new_nets {
    report_checks -path_delay max -through [get_nets $name] -digits 1 -corner WC >> $reports/6_0_spare_paths.rpt
    report_checks -path_delay min -through [get_nets $name] -digits 1 -corner BC >> $reports/6_0_spare_paths.rpt
}
set report [open $reports/6_0_spare.rpt w]
puts $report [format "start: hold at FF %.1f ps, setup at SS %.1f ps" $hold_before $setup_before]
puts $report [format "after: hold at FF %.1f ps, setup at SS %.1f ps" $hold_after $setup_after]
puts $report "spares used [llength $eco_spares], pins joined [llength $eco_connections]"
puts $report "nets routed again [llength $route_nets]"
foreach net $route_nets {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double([$block getDefUnits])}]
    puts $report [format "  %s %.2f um" [$net getName] $length]
}
puts $report "cells moved, resized, added or removed 0"
puts $report "other nets changed [llength $changed]"
puts $report "routing violations $violations"
puts $report "pins over their slew or capacitance limit $electrical"
close $report

# Stop on any violation
if {$violations > 0} {
    utl::error FLW 1048 "Spare ECO: $violations routing violations."
}
if {$electrical > 0} {
    utl::error FLW 1049 "Spare ECO: $electrical pins over their slew or capacitance limit."
}
if {$setup_after < 0 || $hold_after < 0} {
    utl::error FLW 1050 [format "Spare ECO: setup at SS %.1f ps, hold at FF %.1f ps." $setup_after $hold_after]
}

write_db $results/6_1_fill.odb
