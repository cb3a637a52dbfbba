# Ulva-TKA functional ECO

source $::env(SCRIPTS_DIR)/util.tcl

# Load release 1.1's routed layout at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ULVA_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ULVA_HOME)/constraints/ulva_tka_eco.sdc
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ULVA_ECO_PATCH)

# Find a net or an instance by its netlist name, escaped or not
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    error "ECO: no $kind named $name"
}

proc patch_net {name} {
    if {$name in {tie0 tie1}} {
        error "ECO: the patch needs a constant ($name), which this script does not place"
    }
    find_object Net $name
}

# Print worst hold at FF and setup at SS, in ps
proc report_slacks {label} {
    set hold [worst_slack -min -corner BC]
    set setup [worst_slack -max -corner WC]
    puts [format "ECO %s: hold at FF %.1f ps, setup at SS %.1f ps" $label $hold $setup]
    return [list $hold $setup]
}

proc extract_wires {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
}

# Note every cell's place and size, and time the start
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
read_spef $::env(ULVA_ECO_START_SPEF)
lassign [report_slacks "start"] hold_start setup_start

# Take the fill out of the way of the new cells
remove_fillers

# Create the new nets, then move the loads of each patch point to its new
# net. The old net keeps its driver, which the patch may still read.
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
set touched [dict create]
foreach move $eco_moves {
    lassign $move old_name new_name
    set old [find_object Net $old_name]
    set new [find_object Net $new_name]
    if {[llength [$old getBTerms]] > 0} {
        error "ECO: patch point $old_name drives a port"
    }
    foreach iterm [$old getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            $iterm disconnect
            $iterm connect $new
        }
    }
    dict set touched $old_name $old
    dict set touched $new_name $new
}

# Add the new gates
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO: no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $pins {
        set net [patch_net $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend new_insts $inst
}

# Reconnect the register inputs that the patch rebuilds
foreach item $eco_reconnects {
    lassign $item inst_name pin net_name
    set iterm [[find_object Inst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [patch_net $net_name]
    $iterm connect $net
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
}

# Add each new register as a scan flop of the same size
set new_registers {}
foreach register $eco_registers {
    lassign $register name master_name d_name qn_name
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master_name -> size vt]} {
        error "ECO: register $name is a $master_name, which has no scan twin here"
    }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    [$inst findITerm D] connect [patch_net $d_name]
    [$inst findITerm QN] connect [patch_net $qn_name]
    lappend new_insts $inst
    lappend new_registers $inst
}

# Sweep the start cells that the patch leaves without a load
set removed 0
foreach name $eco_removed {
    set inst [find_object Inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "ECO [llength $new_insts] cells added, $removed removed"

# Size the new gates. The patch lengthens paths that revision 1 timed close,
# so every new gate takes the fastest threshold voltage, and a gate with more
# than two loads the next drive of its kind. The new register keeps the
# threshold voltage of its neighbours, for hold, and takes a stronger drive.
proc drive_of {name} {
    if {![regexp {x([0-9]+(p[0-9]+)?)_ASAP7_75t_} $name -> drive]} {
        return 0
    }
    string map {p .} $drive
}

set masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        lappend masters [$master getName]
    }
}

proc stronger {name masters} {
    regexp {^(.*)x[0-9p]+_ASAP7_75t_(\w+)$} $name -> base flavour
    set drive [drive_of $name]
    set best {}
    foreach candidate $masters {
        if {![string match "${base}x*_ASAP7_75t_$flavour" $candidate] || [string match "${base}xp*" $candidate]} {
            continue
        }
        set other [drive_of $candidate]
        if {$other > $drive && ($best eq {} || $other < [drive_of $best])} {
            set best $candidate
        }
    }
    return $best
}

set sized 0
foreach inst $new_insts {
    set name [[$inst getMaster] getName]
    if {$inst in $new_registers} {
        set target [stronger $name $masters]
    } else {
        regsub {_ASAP7_75t_(L|SL|R)$} $name {_ASAP7_75t_SL} target
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        if {$loads > 2} {
            set bigger [stronger $target $masters]
            if {$bigger ne {}} {
                set target $bigger
            }
        }
    }
    if {$target ne {} && $target ne $name && [$db findMaster $target] ne "NULL"} {
        $inst swapMaster [$db findMaster $target]
        incr sized
    }
}
puts "ECO $sized new cells sized"
write_db $results/5_5_1_netlist.odb

# Start each new cell at the centre of the cells it connects to. Gates that
# only meet other new gates follow them in a second pass.
proc pin_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$peer getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# A new register starts among the loads of its output, which the mode
# reaches across the gather scheduler, rather than beside its input
proc load_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [[[$inst findITerm QN] getNet] getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} {
            continue
        }
        lassign [$peer getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
    }
    if {$count == 0} {
        return {}
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
        if {$inst in $new_registers} {
            set centre [load_centre $inst]
        } else {
            set centre [pin_centre $inst]
        }
        if {$centre ne {}} {
            $inst setLocation {*}$centre
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "ECO: [$inst getName] connects to no placed cell"
    }
}

# Join the new cells to the supply nets
global_connect

# Legalize the new cells alone. The fill is out everywhere and goes back
# after routing, and every start cell is locked in its place.
proc legalize_new_cells {new_insts} {
    set block [ord::get_db_block]
    set statuses [dict create]
    foreach inst [$block getInsts] {
        if {$inst in $new_insts} {
            continue
        }
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $statuses $name]} {
            $inst setPlacementStatus [dict get $statuses $name]
        }
    }
    check_placement -verbose
}
legalize_new_cells $new_insts

# Clock each new register from the leaf net of the nearest core-clock
# register of the control unit whose scan output feeds the next scan input
# directly, and stitch the new register into that chain after it
proc control_registers_by_distance {inst} {
    lassign [$inst getLocation] x y
    set found {}
    foreach other [[ord::get_db_block] getInsts] {
        set name [$other getName]
        if {$other eq $inst || ![string match {u_control.*} $name] || [string match {u_control.u_apb.*} $name]} {
            continue
        }
        if {![string match SDFH* [[$other getMaster] getName]]} {
            continue
        }
        lassign [$other getLocation] other_x other_y
        lappend found [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $other]
    }
    lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}

proc scan_successor {inst} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $inst} {
            return $iterm
        }
    }
    return {}
}

foreach inst $new_registers {
    set neighbour {}
    foreach candidate [control_registers_by_distance $inst] {
        set next [scan_successor $candidate]
        if {$next ne {}} {
            set neighbour $candidate
            break
        }
    }
    if {$neighbour eq {}} {
        error "ECO: no control register with a direct scan successor near [$inst getName]"
    }
    set clock [[$neighbour findITerm CLK] getNet]
    [$inst findITerm CLK] connect $clock
    dict set touched [$clock getName] $clock

    set scan_enable [[$neighbour findITerm SE] getNet]
    [$inst findITerm SE] connect $scan_enable
    dict set touched [$scan_enable getName] $scan_enable

    set chain [[$neighbour findITerm QN] getNet]
    set own [[$inst findITerm QN] getNet]
    $next disconnect
    $next connect $own
    [$inst findITerm SI] connect $chain
    dict set touched [$chain getName] $chain
    dict set touched [$own getName] $own
    puts "ECO [$inst getName] clocked by [$clock getName], chained after [$neighbour getName] and before [[$next getInst] getName]"
}
write_db $results/5_5_2_placed.odb

# Route the touched nets again, globally and then in detail. Every other
# signal net is marked special while the routers run, so that they take its
# wires as fixed and route the touched nets around them. Left as ordinary
# nets, the detailed router moved the wires of six neighbouring nets to make
# way (run signoff-11). Each held net's shapes are noted before the route and
# compared after it, and the stage stops if any differ.
source $::env(ULVA_HOME)/flow/wire_shapes.tcl
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        error "ECO: net [$net getName] has pins to join and no wire, but the patch did not touch it"
    }
    lappend held $net
}
set held_shapes [net_shapes $held]
foreach net $held {
    $net setSpecial
}
puts "ECO [llength $held] nets held as special, [dict size $touched] to route"

# A new cell may stand where held wires leave one of its pins no way in,
# which the detailed router finds before it routes anything (DRT-0073). Put
# a placement blockage over each such cell, legalize the new cells again and
# route anew, until every pin has a way in. A start cell without one stops
# the stage.
set drc_report $reports/5_5_function_eco_drc.rpt
set blockages {}
for {set round 1} {1} {incr round} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    set shut {}
    foreach {- name pin} [regexp -all -inline {No access point for (\S+)/(\S+) \(} $log] {
        set inst [find_object Inst $name]
        if {$inst ni $new_insts} {
            error "ECO: start cell $name has no access to pin $pin"
        }
        if {$inst ni $shut} {
            lappend shut $inst
        }
    }
    if {$shut eq {}} {
        error "ECO: the detailed route failed: $message"
    }
    if {$round > 10} {
        error "ECO: new cells still without pin access after 10 rounds: [lmap inst $shut {$inst getName}]"
    }
    foreach inst $shut {
        set box [$inst getBBox]
        lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        puts "ECO round $round: [$inst getName] has a pin without access, and moves"
    }
    legalize_new_cells $new_insts
}
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach net $held {
    $net clearSpecial
}
set changed [changed_nets $held_shapes]
puts "ECO [llength $changed] held nets changed their wires"

if {![file exists $drc_report]} {
    error "ECO: the router wrote no violation report"
}
set report_file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file
puts "ECO $violations routing violations"
# Check the wiring again with the held nets ordinary once more
set check_report $reports/5_5_function_eco_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report -verbose 1
if {![file exists $check_report]} {
    error "ECO: the routing check wrote no report"
}
set report_file [open $check_report]
set checked [regexp -all -line {^\s*violation type} [read $report_file]]
close $report_file
set faults [check_wiring]
puts "ECO routing check: $checked violations, $faults wiring faults"
incr violations [expr {$checked + $faults}]
write_db $results/5_5_3_routed.odb

# Put the fillers back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the result on its own extraction
extract_wires $results/5_5_function_eco.spef
lassign [report_slacks "routed, ideal inputs"] hold_routed setup_routed

# Repair setup on the paths that the patch lengthened. Each combinational
# cell on a path that misses the margin takes the fastest threshold voltage
# of its kind, which keeps its footprint, pins and wires, so nothing moves
# and nothing is routed again. The margin of 10 ps keeps most of the start's
# 16.6 ps and leaves room for the sign-off's own extraction, which read the
# first revision 2 layout 0.9 ps apart from this stage (run signoff-11).
set setup_margin 10.0
set swapped [dict create]
for {set round 0} {$round < 10} {incr round} {
    if {[worst_slack -max -corner WC] >= $setup_margin} {
        break
    }
    set count 0
    foreach path [find_timing_paths -path_delay max -corner WC -group_path_count 200 -sort_by_slack \
                      -slack_max $setup_margin] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_full_name [$pin instance]} inst_name] || $inst_name eq ""} {
                continue
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name] || ![regexp {_ASAP7_75t_(L|R)$} $name]} {
                continue
            }
            regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} fast
            set master [$db findMaster $fast]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                dict set swapped [$inst getName] $fast
                incr count
            }
        }
    }
    puts [format "ECO setup repair round %d: %d cells to the fastest threshold voltage, worst setup %.1f ps" \
              [expr {$round + 1}] $count [worst_slack -max -corner WC]]
    if {$count == 0} {
        break
    }
}
puts "ECO [dict size $swapped] cells swapped to the fastest threshold voltage"
lassign [report_slacks "after, ideal inputs"] hold_after setup_after
report_checks -path_delay max -corner WC -through [get_pins -of_objects [get_cells {eco1_* *in_order*}]] \
    -group_path_count 10 -digits 1 > $reports/5_5_function_eco_paths.rpt
report_checks -path_delay min -corner BC -through [get_pins -of_objects [get_cells {eco1_* *in_order*}]] \
    -group_path_count 10 -digits 1 >> $reports/5_5_function_eco_paths.rpt
report_checks -path_delay max -corner WC -group_path_count 5 -digits 1 >> $reports/5_5_function_eco_paths.rpt

set electrical [sta::max_slew_violation_count]
incr electrical [sta::max_capacitance_violation_count]
source $::env(ULVA_HOME)/constraints/ulva_tka_drive.sdc
lassign [report_slacks "after, driven inputs"] hold_driven setup_driven

# Count what changed against the start
set added 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $::env(FILL_CELLS)} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $places $name]} {
        incr added
        continue
    }
    lassign [dict get $places $name] x y orient old_master
    if {$old_master ne $master} {
        incr resized
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr moved
    }
}

set summary [open $reports/5_5_function_eco.rpt w]
puts $summary [format "start: hold at FF %.1f ps, setup at SS %.1f ps" $hold_start $setup_start]
puts $summary [format "ideal inputs, routed: hold at FF %.1f ps, setup at SS %.1f ps" $hold_routed $setup_routed]
puts $summary [format "ideal inputs after: hold at FF %.1f ps, setup at SS %.1f ps" $hold_after $setup_after]
puts $summary "cells swapped to the fastest threshold voltage [dict size $swapped]"
puts $summary [format "driven inputs after: hold at FF %.1f ps, setup at SS %.1f ps" $hold_driven $setup_driven]
puts $summary "cells added $added"
puts $summary "cells removed $removed"
puts $summary "cells resized $resized"
puts $summary "cells moved $moved"
puts $summary "nets routed again [dict size $touched]"
puts $summary "held nets whose wires changed [llength $changed]"
puts $summary "routing violations $violations"
puts $summary "pins over their slew or capacitance limit $electrical"
close $summary

# Stop on a routing violation, negative slack, or a pin over its limits
if {$violations > 0} {
    error "ECO: $violations routing violations remain"
}
if {$electrical > 0} {
    error "ECO: $electrical pins over their slew or capacitance limit"
}
if {$hold_after < 0 || $setup_after < 0} {
    error [format "ECO: negative slack, hold at FF %.1f ps, setup at SS %.1f ps" $hold_after $setup_after]
}
if {$moved > 0} {
    error "ECO: $moved start cells moved"
}
if {[llength $changed] > 0} {
    error "ECO: [llength $changed] held nets changed their wires: [lrange $changed 0 9]"
}

write_db $results/5_route.odb
