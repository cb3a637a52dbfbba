# Ulva-TKA clock skew ECO

source $::env(SCRIPTS_DIR)/util.tcl

# Load the routed layout at the slow corner only, at which the skew is
# judged. Hold at the fast corner is repaired by the next stage.
foreach library $::env(WC_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(ULVA_HOME)/constraints/ulva_tka_eco.sdc
set_propagated_clock [all_clocks]
source $::env(ULVA_FLOW_DIR)/wire_shapes.tcl
source $::env(ULVA_FLOW_DIR)/clock_balance.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Time the routed tree on its extraction
extract_wires $results/5_4_clock_before.spef
set setup_before [worst_slack -max]
set sinks [clock_balance_sinks]
lassign [clock_balance_sweep $sinks] arrivals slew_before
set low_before [tcl::mathfunc::min {*}$arrivals]
set high_before [tcl::mathfunc::max {*}$arrivals]
puts [format "CLOCK before: sinks %.1f to %.1f ps, slew %.1f ps, setup at SS %.1f ps" \
          $low_before $high_before $slew_before $setup_before]

# Note every cell's place and every net's wires
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set shapes_before [net_shapes [$block getNets]]

# Resize the clock buffers behind sinks outside the window, route their
# nets again and time the result on a new extraction, in rounds. Each round
# starts from the routed wires of the last, so that a net routed anew is
# read as it is. Setup may give way down to the floor, which leaves the
# margin of the goal.
set width $::env(CLOCK_ECO_WINDOW)
set setup_floor [expr {min($setup_before, $::env(CLOCK_ECO_SETUP_FLOOR))}]
set resized [dict create]
set added {}
set touched {}
set low {}
remove_fillers
for {set round 1} {$round <= $::env(CLOCK_ECO_ROUNDS)} {incr round} {
    set changes [balance_clock_leaves [clock_balance_sinks] $width $::env(CLOCK_ECO_SLEW) $setup_floor \
                     $::env(CLOCK_ECO_STEPS) $::env(CLOCK_ECO_NET_LIMIT) "Clock ECO round $round" $low]
    set low $::clock_balance_low
    set high [expr {$low + $width}]

    # Hold back leaves whose sinks all arrive before the window, which no
    # size of their own buffer delays enough: a delay buffer goes between
    # the leaf buffer and its sinks, beside the leaf buffer. Only short leaf
    # nets qualify, and only where the latest sink stays well inside the
    # window.
    set sinks [clock_balance_sinks]
    lassign [clock_balance_sweep $sinks] arrivals slew
    set leaves [dict create]
    foreach sink $sinks arrival $arrivals {
        set leaf [lindex $sink 2 0]
        if {$leaf ne {}} {
            dict lappend leaves $leaf $arrival
        }
    }
    set delayed {}
    dict for {leaf times} $leaves {
        if {[tcl::mathfunc::max {*}$times] >= $low ||
            [tcl::mathfunc::max {*}$times] + $::env(CLOCK_ECO_DELAY_ROOM) > $high ||
            [clock_balance_length $leaf Y] > $::env(CLOCK_ECO_NET_LIMIT)} {
            continue
        }
        set name "clock_leaf_delay_[expr {[llength $added] + [llength $delayed]}]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ECO_DELAY_BUFFER)] $name]
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        set leaf_net [[$leaf findITerm Y] getNet]
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm getInst] ne $leaf} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation {*}[$leaf getLocation]
        $buffer setPlacementStatus PLACED
        dict set changes $buffer [list $::env(CLOCK_ECO_DELAY_BUFFER) $::env(CLOCK_ECO_DELAY_BUFFER)]
        lappend delayed $buffer
        puts [format "CLOCK round %d: %s added after %s, whose %d sinks arrive at %.1f to %.1f ps" $round $name \
                  [$leaf getName] [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    if {[dict size $changes] == 0} {
        break
    }
    dict for {inst masters} $changes {
        if {$inst in $delayed} {
            lappend added $inst
            continue
        }
        if {[dict exists $resized $inst]} {
            dict set resized $inst [list [lindex [dict get $resized $inst] 0] [lindex $masters 1]]
        } else {
            dict set resized $inst $masters
        }
    }

    # Legalize the resized cells with every other cell locked in place
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $changes $inst] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Collect the nets of the resized cells, which must all be clock nets.
    # A cell that stayed in place among sizes that share the input pin keeps
    # its input wire.
    set nets {}
    dict for {inst masters} $changes {
        set keep_input [expr {[dict exists $places [$inst getName]] &&
                              [lindex $masters 0] in $::clock_buffer_same_input &&
                              [lindex $masters 1] in $::clock_buffer_same_input &&
                              [dict get $places [$inst getName]] eq [list {*}[$inst getLocation] [$inst getOrient]]}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $net in $nets} {
                continue
            }
            if {[$net getSigType] ne "CLOCK"} {
                utl::error FLW 995 "Clock ECO: a resized cell drives or reads the signal net [$net getName]."
            }
            if {$keep_input && [[$iterm getMTerm] getName] eq "A" && $net ni $touched} {
                continue
            }
            lappend nets $net
        }
    }
    foreach net $nets {
        if {$net ni $touched} {
            lappend touched $net
        }
    }

    # Route those nets again with every other net held as special, which
    # neither router changes
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && $net ni $nets} {
            $net setSpecial
            lappend held $net
        }
    }
    global_route
    set route_report $reports/5_4_clock_route_$round.rpt
    file delete $route_report
    detailed_route -output_drc $route_report -verbose 1
    foreach net $held {
        $net clearSpecial
    }

    # Time the round on its own extraction
    extract_wires $results/5_4_clock_round_$round.spef
    lassign [clock_balance_sweep [clock_balance_sinks]] arrivals slew
    puts [format "CLOCK round %d: %d cells resized or added, %d nets routed again, sinks %.1f to %.1f ps, slew %.1f ps, setup at SS %.1f ps" \
              $round [dict size $changes] [llength $nets] [tcl::mathfunc::min {*}$arrivals] \
              [tcl::mathfunc::max {*}$arrivals] $slew [worst_slack -max]]
}
if {[dict size $resized] + [llength $added] == 0} {
    utl::warn FLW 1026 "Clock ECO: no buffer was resized or added."
}

# Check that only resized cells moved
set touched_names [lmap net $touched {$net getName}]
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] &&
        [dict get $places [$inst getName]] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        if {![dict exists $resized $inst]} {
            utl::error FLW 996 "Clock ECO: cell [$inst getName] moved, though only resized cells may."
        }
        incr moved
    }
}
puts "CLOCK [dict size $resized] buffers resized, $moved of them moved, [llength $added] added, [llength $touched] clock nets routed again"

# Put the fill back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Compare every other net's wires with their start
set others [dict create]
dict for {name list} $shapes_before {
    if {$name ni $touched_names} {
        dict set others $name $list
    }
}
set changed [changed_nets $others]
puts "CLOCK [llength $changed] other nets changed their wires"
if {[llength $changed] > 0} {
    utl::error FLW 997 "Clock ECO: [llength $changed] other nets changed their wires: [lrange $changed 0 9]"
}

# Check the wiring with every net ordinary again and the fill in place
set check_report $reports/5_4_clock_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report -verbose 1
if {![file exists $check_report]} {
    utl::error FLW 998 "Clock ECO: the routing check wrote no report."
}
set file [open $check_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "CLOCK routing check: $violations violations"

# Time the result on its own extraction
extract_wires $results/5_4_clock.spef
set setup_after [worst_slack -max]
set sinks [clock_balance_sinks]
lassign [clock_balance_sweep $sinks] arrivals slew_after
set low_after [tcl::mathfunc::min {*}$arrivals]
set high_after [tcl::mathfunc::max {*}$arrivals]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "CLOCK after: sinks %.1f to %.1f ps, slew %.1f ps, setup at SS %.1f ps" \
          $low_after $high_after $slew_after $setup_after]
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_4_clock_paths.rpt

# Report the setup of the paths that the changed leaves launch and capture
set launched {}
foreach inst [list {*}[dict keys $resized] {*}$added] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            foreach load [[$iterm getNet] getITerms] {
                set register [$load getInst]
                if {$register ne $inst && [[$register getMaster] isSequential]} {
                    lappend launched [sta::find_instance [$register getName]]
                }
            }
        }
    }
}
if {$launched ne {}} {
    report_checks -path_delay max -from $launched -group_path_count 5 -digits 1 >> $reports/5_4_clock_paths.rpt
    report_checks -path_delay max -to $launched -group_path_count 5 -digits 1 >> $reports/5_4_clock_paths.rpt
}

# Write the summary
set summary [open $reports/5_4_clock.rpt w]
puts $summary [format "window %.1f to %.1f ps, slew limit %.1f ps, setup floor %.1f ps, nets up to %s um" \
                   $low [expr {$low + $width}] $::env(CLOCK_ECO_SLEW) $setup_floor $::env(CLOCK_ECO_NET_LIMIT)]
puts $summary [format "before: sinks %.1f to %.1f ps (%.1f ps), slew %.1f ps, setup at SS %.1f ps" \
                   $low_before $high_before [expr {$high_before - $low_before}] $slew_before $setup_before]
puts $summary [format "after: sinks %.1f to %.1f ps (%.1f ps), slew %.1f ps, setup at SS %.1f ps" \
                   $low_after $high_after [expr {$high_after - $low_after}] $slew_after $setup_after]
puts $summary "buffers resized [dict size $resized], moved $moved, in up to $::env(CLOCK_ECO_ROUNDS) rounds"
dict for {inst masters} $resized {
    puts $summary "  [$inst getName] [lindex $masters 0] -> [lindex $masters 1]"
}
puts $summary "delay buffers added [llength $added]"
foreach inst $added {
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            puts $summary "  [$inst getName] [[$inst getMaster] getName] after [[$iterm getInst] getName]"
        }
    }
}
puts $summary "clock nets routed again [llength $touched]"
puts $summary "other nets changed [llength $changed]"
puts $summary "routing violations $violations"
puts $summary "pins over their slew or capacitance limit $electrical"
close $summary

# Stop on a result that is worse anywhere
if {$violations > 0} {
    utl::error FLW 999 "Clock ECO: $violations routing violations."
}
if {$electrical > 0} {
    utl::error FLW 1023 "Clock ECO: $electrical pins over their slew or capacitance limit."
}
if {$setup_after < $setup_floor - 1.0} {
    utl::error FLW 1024 [format "Clock ECO: setup at SS fell to %.1f ps." $setup_after]
}
if {$high_after - $low_after > $high_before - $low_before} {
    utl::error FLW 1025 "Clock ECO: the sinks spread wider than before."
}

write_db $results/5_4_clock.odb
