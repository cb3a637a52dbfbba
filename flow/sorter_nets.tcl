# Ulva-TKA sorter net moves

source $::env(SCRIPTS_DIR)/util.tcl

# Load the repaired layout at both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(ULVA_HOME)/constraints/ulva_tka_eco.sdc
set_propagated_clock [all_clocks]
source $::env(ULVA_HOME)/flow/wire_shapes.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set limit 1.3
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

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
    puts [format "SORTER %s: hold at FF %.2f ps, setup at SS %.2f ps" $label $hold $setup]
    return [list $hold $setup]
}

proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    utl::error FLW 1010 "Sorter nets: no [string tolower $kind] named $name."
}

# Measure the sorter's nets with the project's own check, and read its table
proc measure_sorter_nets {stem} {
    set results $::env(RESULTS_DIR)
    write_def $results/$stem.def
    set lefs [list --lef $::env(SC_LEF)]
    foreach lef $::env(ADDITIONAL_LEFS) {
        lappend lefs --lef $lef
    }
    set table_path $results/$stem.nets
    file delete $table_path
    catch {exec python3 -B $::env(ULVA_HOME)/scripts/own/wirelength.py --def $results/$stem.def {*}$lefs \
               --table $table_path} output
    puts $output
    if {![file exists $table_path]} {
        utl::error FLW 1011 "Sorter nets: the wirelength check wrote no table for $stem."
    }
    set table [dict create]
    set file [open $table_path]
    while {[gets $file line] >= 0} {
        set pins [lassign $line name ratio routed steiner over]
        dict set table $name [list $ratio $routed $steiner $over $pins]
    }
    close $file
    set summary "no verdict"
    regexp -line {^(PASS|FAIL)  sorter wirelength: .*$} $output summary
    return [list $table $summary]
}

# Routed length of a net as the check counts it: the length between the
# points of each path, vias counting nothing
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set total 0
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                incr total [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $total
}

# Centre of a pin's largest shape, placed as the check places it
proc pin_point {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set largest {}
    set area -1
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set box_area [expr {[$box getDX] * [$box getDY]}]
            if {$box_area > $area} {
                set area $box_area
                set largest $box
            }
        }
    }
    set x [expr {([$largest xMin] + [$largest xMax]) / 2.0}]
    set y [expr {([$largest yMin] + [$largest yMax]) / 2.0}]
    set width [$master getWidth]
    set height [$master getHeight]
    switch [$inst getOrient] {
        R0 {}
        R180 {
            set x [expr {$width - $x}]
            set y [expr {$height - $y}]
        }
        MY {
            set x [expr {$width - $x}]
        }
        MX {
            set y [expr {$height - $y}]
        }
        default {
            return {}
        }
    }
    lassign [$inst getLocation] origin_x origin_y
    list [expr {$origin_x + $x}] [expr {$origin_y + $y}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mst_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0.0
    }
    set first [lindex $points 0]
    set best [lmap point $points {distance $first $point}]
    set done [lrepeat $count 0]
    lset done 0 1
    set total 0.0
    for {set step 1} {$step < $count} {incr step} {
        set index -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i] && ($index < 0 || [lindex $best $i] < [lindex $best $index])} {
                set index $i
            }
        }
        lset done $index 1
        set total [expr {$total + [lindex $best $index]}]
        set chosen [lindex $points $index]
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $done $i]} {
                set length [distance $chosen [lindex $points $i]]
                if {$length < [lindex $best $i]} {
                    lset best $i $length
                }
            }
        }
    }
    return $total
}

# Steiner length by iterated 1-Steiner over the Hanan grid, as the check
# estimates it (every Hanan point up to nine pins, the six nearest
# neighbours' above)
proc steiner_length {points} {
    set points [lsort -unique $points]
    set count [llength $points]
    if {$count <= 1} {
        return 0.0
    }
    if {$count <= 3} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                          [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set candidates [dict create]
    if {$count <= 9} {
        foreach a $points {
            foreach b $points {
                dict set candidates [list [lindex $a 0] [lindex $b 1]] 1
            }
        }
    } else {
        foreach a $points {
            set nearest [lrange [lsort -real -index 0 [lmap b $points {list [distance $a $b] $b}]] 1 6]
            foreach item $nearest {
                set b [lindex $item 1]
                dict set candidates [list [lindex $a 0] [lindex $b 1]] 1
                dict set candidates [list [lindex $b 0] [lindex $a 1]] 1
            }
        }
    }
    foreach point $points {
        dict unset candidates $point
    }
    set tree $points
    set length [mst_length $tree]
    while {[dict size $candidates] > 0} {
        set best_gain 0.0
        set best_point {}
        foreach point [dict keys $candidates] {
            set gain [expr {$length - [mst_length [concat $tree [list $point]]]}]
            if {$gain > $best_gain + 1e-9} {
                set best_gain $gain
                set best_point $point
            }
        }
        if {$best_point eq {}} {
            break
        }
        lappend tree $best_point
        dict unset candidates $best_point
        set length [expr {$length - $best_gain}]
    }
    return $length
}

# Ratio of a net's routed length to its Steiner length, or {} where the
# check would not judge it
proc net_ratio {net} {
    if {[$net getBTermCount] > 0} {
        return {}
    }
    set points {}
    foreach iterm [$net getITerms] {
        set point [pin_point $iterm]
        if {$point eq {}} {
            return {}
        }
        lappend points $point
    }
    set steiner [steiner_length $points]
    if {$steiner <= 0} {
        return {}
    }
    expr {[routed_length $net] / $steiner}
}

# Read a net's wire into a list of steps, to write it back as it was if a
# move is given up. A detached wire does not serve: the detailed router
# writes the net's new route into it.
proc wire_steps {net} {
    set steps {}
    set decoder [odb::new_dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH {lappend steps [list path [$decoder getLayer] [$decoder getWireType]]} \
            $odb::dbWireDecoder_JUNCTION {lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]} \
            $odb::dbWireDecoder_SHORT {lappend steps [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]} \
            $odb::dbWireDecoder_VWIRE {lappend steps [list virtual [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]]} \
            $odb::dbWireDecoder_POINT {lappend steps [list point {*}[lrange [$decoder getPoint] 0 1]]} \
            $odb::dbWireDecoder_POINT_EXT {lappend steps [list point {*}[lrange [$decoder getPoint_ext] 0 2]]} \
            $odb::dbWireDecoder_VIA {lappend steps [list via [$decoder getVia]]} \
            $odb::dbWireDecoder_TECH_VIA {lappend steps [list tech_via [$decoder getTechVia]]} \
            $odb::dbWireDecoder_RECT {lappend steps [list rect {*}[$decoder getRect]]} \
            $odb::dbWireDecoder_ITERM {lappend steps [list iterm [$decoder getITerm]]} \
            $odb::dbWireDecoder_BTERM {lappend steps [list bterm [$decoder getBTerm]]} \
            $odb::dbWireDecoder_RULE {lappend steps [list rule [$decoder getRule]]} \
            default {utl::error FLW 1022 "Sorter nets: [$net getName] has a wire step ($opcode) that this stage does not copy."}
    }
    odb::delete_dbWireDecoder $decoder
    return $steps
}
proc write_wire {net steps} {
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach step $steps {
        set values [lassign $step kind]
        switch $kind {
            path - junction {$encoder newPath {*}$values}
            short {$encoder newPathShort {*}$values}
            virtual {$encoder newPathVirtualWire {*}$values}
            point {$encoder addPoint {*}$values}
            via {$encoder addVia {*}$values}
            tech_via {$encoder addTechVia {*}$values}
            rect {$encoder addRect {*}$values}
            iterm {$encoder addITerm {*}$values}
            bterm {$encoder addBTerm {*}$values}
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
            lappend nets $net
        }
    }
    return $nets
}

proc is_filler {inst} {
    expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

# A cell may move if it is a placed standard cell with no pin on a clock net
proc is_movable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || [is_filler $inst]} {
        return 0
    }
    if {[string match TAPCELL* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# Index the cells of each row by their y, to find what a new place covers
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set cells_at [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend cells_at $y [list [$box xMin] [$box xMax] $inst]
    }
}

proc cells_over {y x_min x_max} {
    set found {}
    if {[dict exists $::cells_at $y]} {
        foreach item [dict get $::cells_at $y] {
            lassign $item low high inst
            if {$low < $x_max && $high > $x_min} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc move_cell {inst x y orient} {
    set box [$inst getBBox]
    set old_y [$box yMin]
    set index [lsearch -index 2 [dict get $::cells_at $old_y] $inst]
    dict set ::cells_at $old_y [lreplace [dict get $::cells_at $old_y] $index $index]
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    dict lappend ::cells_at $y [list [$box xMin] [$box xMax] $inst]
}

# Regions that hold a box whole, to keep a cell inside its own
proc regions_holding {x_min y_min x_max y_max} {
    set held {}
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x_min >= [$box xMin] && $x_max <= [$box xMax] && $y_min >= [$box yMin] && $y_max <= [$box yMax]} {
                lappend held [$region getName]
                break
            }
        }
    }
    lsort $held
}

# Orientation of a cell in a row, keeping its mirror about the y axis
proc orient_in_row {old_orient row_orient} {
    set mirrored [expr {$old_orient in {MY R180}}]
    if {$row_orient eq "R0"} {
        return [expr {$mirrored ? "MY" : "R0"}]
    }
    return [expr {$mirrored ? "R180" : "MX"}]
}

# A new place for a cell is legal when it lies on one row, on sites, over
# fill alone, and inside the same regions as before
proc place_is_free {inst x y} {
    set width [[$inst getMaster] getWidth]
    set row_orient {}
    if {[dict exists $::rows_at $y]} {
        foreach row [dict get $::rows_at $y] {
            lassign $row low high orient
            if {$x >= $low && $x + $width <= $high && ($x - $low) % $::site_width == 0} {
                set row_orient $orient
            }
        }
    }
    if {$row_orient eq {}} {
        return {}
    }
    foreach other [cells_over $y $x [expr {$x + $width}]] {
        if {$other ne $inst && ![is_filler $other]} {
            return {}
        }
    }
    set box [$inst getBBox]
    if {[regions_holding [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne \
            [regions_holding $x $y [expr {$x + $width}] [expr {$y + [[$inst getMaster] getHeight]}]]} {
        return {}
    }
    return $row_orient
}

# Candidate places for the cells of one net, nearest first: a few sites
# either way in the cell's own row, in each row up to that of another cell
# of the net, and beside each other cell in that cell's row
set max_shift 6
proc candidate_moves {net} {
    set insts {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ni $insts} {
            lappend insts [$iterm getInst]
        }
    }
    set moves {}
    foreach inst $insts {
        if {![is_movable $inst]} {
            continue
        }
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set rows [list $y]
        foreach other $insts {
            set other_y [lindex [$other getLocation] 1]
            set step [expr {$other_y > $y ? $::row_height : -$::row_height}]
            for {set row_y $y} {$row_y != $other_y} {} {
                incr row_y $step
                if {$row_y ni $rows} {
                    lappend rows $row_y
                }
            }
        }
        set places {}
        foreach row_y $rows {
            for {set shift -$::max_shift} {$shift <= $::max_shift} {incr shift} {
                lappend places [list [expr {$x + $shift * $::site_width}] $row_y]
            }
            foreach other $insts {
                lassign [$other getLocation] other_x other_y
                if {$other eq $inst || $other_y != $row_y} {
                    continue
                }
                set other_width [[$other getMaster] getWidth]
                for {set gap 0} {$gap <= 2} {incr gap} {
                    lappend places [list [expr {$other_x + $other_width + $gap * $::site_width}] $row_y] \
                        [list [expr {$other_x - $width - $gap * $::site_width}] $row_y]
                }
            }
        }
        foreach place [lsort -unique $places] {
            lassign $place new_x new_y
            if {$new_x == $x && $new_y == $y} {
                continue
            }
            set row_orient [place_is_free $inst $new_x $new_y]
            if {$row_orient eq {}} {
                continue
            }
            set orient [orient_in_row [$inst getOrient] $row_orient]
            lappend moves [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $inst $new_x $new_y $orient]
        }
    }
    lsort -integer -index 0 $moves
}

# Route the given nets with every other net held as special. The held
# nets' wires stay as they are, because neither router changes a special
# net. Pin access does not see those wires, though the detailed router
# does, so a moved cell can be left without a way into a pin (DRT-0073).
# A place that leaves violations is given up, so the route stops after
# ten iterations rather than search for long.
# Returns the names of the cells that lack access, and the router's
# violations as lists of the nets they name.
proc route_nets {nets drc_report} {
    set block [ord::get_db_block]
    set held {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && $net ni $nets} {
            $net setSpecial
            lappend held $net
        }
    }
    global_route
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1} message]
    set log [utl::teeStringEnd]
    foreach net $held {
        $net clearSpecial
    }
    set shut {}
    foreach {- name -} [regexp -all -inline {No access point for (\S+)/(\S+) \(} $log] {
        lappend shut $name
    }
    if {$failed && $shut eq {}} {
        utl::error FLW 1012 "Sorter nets: the detailed route failed: $message"
    }
    set violations {}
    if {!$failed} {
        if {![file exists $drc_report]} {
            utl::error FLW 1013 "Sorter nets: the router wrote no violation report."
        }
        set file [open $drc_report]
        foreach line [split [read $file] \n] {
            if {[regexp {^\s*violation type} $line]} {
                lappend violations {}
            } elseif {[llength $violations] > 0 && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
                lset violations end [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
            }
        }
        close $file
    }
    list $shut $violations
}

# Time the layout before the moves
extract_wires $results/5_5_sorter_before.spef
lassign [report_slacks "before"] hold_before setup_before

# Find the sorter nets over the limit
lassign [measure_sorter_nets 5_5_sorter_before] table_before summary_before
set over {}
dict for {name row} $table_before {
    if {[lindex $row 3]} {
        lappend over $name
    }
}
set over [lmap item [lsort -real -decreasing -index 1 [lmap name $over {
    list $name [lindex [dict get $table_before $name] 0]
}]] {lindex $item 0}]
puts "SORTER [llength $over] nets over $limit: $over"

# Check that this stage's measure reads those nets as the check does
foreach name $over {
    set ratio [net_ratio [find_object Net $name]]
    set expected [lindex [dict get $table_before $name] 0]
    if {$ratio eq {} || abs($ratio - $expected) > 0.005} {
        utl::error FLW 1020 "Sorter nets: $name measures $ratio here against $expected in the check."
    }
}

# Note every net's shapes, to show at the end that only moved pins' nets
# were routed again
set all_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        lappend all_nets $net
    }
}
set shapes_before [net_shapes $all_nets]
puts "SORTER shapes of [llength $all_nets] nets noted"

# Try the candidate places of every net round by round, one place a net
# in each round, and keep the first place that brings the net within the
# limit without a sorter net of the moved cell going over it or above its
# own start, a cell left without pin access, or a routing violation.
# A rejected place gets its cell and its nets' first wires back.
set pending [dict create]
foreach name $over {
    dict set pending $name [candidate_moves [find_object Net $name]]
    puts "SORTER $name: [llength [dict get $pending $name]] candidate places"
}
set accepted [dict create]
set best [dict create]
set moved_nets {}
set drc_report $reports/5_5_sorter_drc.rpt
for {set round 1} {[dict size $pending] > 0} {incr round} {
    set trials {}
    set busy {}
    dict for {name moves} $pending {
        while {[llength $moves] > 0} {
            lassign [lindex $moves 0] - inst x y orient
            if {[is_movable $inst] && [place_is_free $inst $x $y] ne {}} {
                break
            }
            set moves [lrange $moves 1 end]
        }
        dict set pending $name $moves
        if {[llength $moves] == 0} {
            dict unset pending $name
            continue
        }
        # Hold back a place within 5 um of another trial, so that each
        # trial's route and verdict are its own
        lassign [lindex $moves 0] - inst x y orient
        set clash 0
        foreach area $busy {
            lassign $area area_x area_y
            if {abs($area_x - $x) < 5000 && abs($area_y - $y) < 5000} {
                set clash 1
            }
        }
        if {$clash} {
            continue
        }
        lappend busy [list $x $y]
        dict set pending $name [lrange $moves 1 end]
        lappend trials [list $name $inst $x $y $orient]
    }
    if {$trials eq {}} {
        break
    }

    # Move each trial cell over the fill, and take up its nets' wires
    set route {}
    set undo {}
    foreach trial $trials {
        lassign $trial name inst x y orient
        set width [[$inst getMaster] getWidth]
        foreach filler [cells_over $y $x [expr {$x + $width}]] {
            if {[is_filler $filler]} {
                set index [lsearch -index 2 [dict get $cells_at $y] $filler]
                dict set cells_at $y [lreplace [dict get $cells_at $y] $index $index]
                odb::dbInst_destroy $filler
            }
        }
        set wires {}
        set ratios {}
        foreach net [signal_nets $inst] {
            set net_name [string map {\\ {}} [$net getName]]
            lappend ratios [expr {[dict exists $table_before $net_name] ? [lindex [dict get $table_before $net_name] 0] : {}}]
            set steps {}
            if {[$net getWire] ne "NULL"} {
                set steps [wire_steps $net]
                odb::dbWire_destroy [$net getWire]
            }
            lappend wires $net $steps
            lappend route $net
        }
        lappend undo [list [$inst getLocation] [$inst getOrient] $wires $ratios]
        move_cell $inst $x $y $orient
        puts "SORTER round $round: $name tries [$inst getName] at ($x, $y) $orient"
    }

    lassign [route_nets $route $drc_report] shut violations
    set guilty 0

    # Judge each trial
    foreach trial $trials undone $undo {
        lassign $trial name inst x y orient
        lassign $undone location old_orient wires ratios_before
        set nets [dict keys $wires]
        set reason {}
        if {$shut ne {}} {
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[[$iterm getInst] getName] in $shut} {
                        set reason "a pin without access"
                        set guilty 1
                    }
                }
            }
            if {$reason eq {}} {
                set reason "routed again after another cell's pin lacked access"
            }
        } else {
            foreach sources $violations {
                foreach net $nets {
                    if {[$net getName] in $sources || [string map {\\ {}} [$net getName]] in $sources} {
                        set reason "a routing violation"
                    }
                }
                if {$sources eq {}} {
                    set reason "a routing violation that names no net"
                }
            }
        }
        set ratio [net_ratio [find_object Net $name]]
        if {$reason eq {} && $ratio ne {}} {
            if {$ratio > $limit} {
                set reason [format "ratio %.3f" $ratio]
            }
            foreach net $nets ratio_before $ratios_before {
                set other_name [string map {\\ {}} [$net getName]]
                if {$reason ne {} || $other_name eq $name || ![dict exists $table_before $other_name]} {
                    continue
                }
                set other [net_ratio $net]
                if {$other ne {} && $ratio_before ne {} && $other > $limit && $other > $ratio_before + 1e-6} {
                    set reason [format "sorter net %s at %.3f" $other_name $other]
                }
            }
        } elseif {$reason eq {}} {
            set reason "a net the check does not judge"
        }
        if {$ratio ne {} && $shut eq {} && (![dict exists $best $name] || $ratio < [dict get $best $name])} {
            dict set best $name $ratio
        }
        if {$reason eq "routed again after another cell's pin lacked access"} {
            dict set pending $name [linsert [dict get $pending $name] 0 [list 0 $inst $x $y $orient]]
        }
        if {$reason eq {}} {
            puts [format "SORTER %s: kept %s at (%d, %d) %s, ratio %.3f" $name [$inst getName] $x $y $orient $ratio]
            foreach net $nets {
                lappend moved_nets $net
            }
            lassign $location old_x old_y
            dict set accepted $name [list [$inst getName] $old_x $old_y $old_orient $x $y $orient $ratio]
            dict unset pending $name
            continue
        }
        puts "SORTER $name: [$inst getName] at ($x, $y) rejected, $reason"
        foreach {net steps} $wires {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            if {$steps ne {}} {
                write_wire $net $steps
            }
        }
        move_cell $inst {*}$location $old_orient
    }
    if {$shut ne {} && !$guilty} {
        utl::error FLW 1021 "Sorter nets: cells without pin access that no move touched: $shut"
    }
}
puts "SORTER [dict size $accepted] of [llength $over] nets moved within the limit"

# Put the fill back into the gaps
filler_placement $::env(FILL_CELLS)
global_connect
if {[catch {check_placement -verbose} message]} {
    utl::error FLW 1014 "Sorter nets: check_placement failed: $message"
}

# Compare every other net's wires with their start
set moved_names [lmap net $moved_nets {$net getName}]
set held_before [dict create]
dict for {name list} $shapes_before {
    if {$name ni $moved_names} {
        dict set held_before $name $list
    }
}
set changed [changed_nets $held_before]
puts "SORTER [llength $changed] other nets changed their wires"
if {[llength $changed] > 0} {
    utl::error FLW 1016 "Sorter nets: [llength $changed] other nets changed their wires: [lrange $changed 0 9]"
}

# Check the wiring with every net ordinary again and the fill in place
set check_report $reports/5_5_sorter_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report -verbose 1
if {![file exists $check_report]} {
    utl::error FLW 1015 "Sorter nets: the routing check wrote no report."
}
set file [open $check_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "SORTER routing check: $violations violations"
if {$violations > 0} {
    utl::error FLW 1017 "Sorter nets: $violations routing violations."
}

# Time the result on its own extraction
extract_wires $results/5_5_sorter.spef
lassign [report_slacks "after"] hold_after setup_after

# Stop on timing lost beyond the bound. A move shifts a few short wires by
# tenths of a micron, which moves slack by hundredths of a picosecond.
set timing_bound 1.0
if {$setup_after < $setup_before - $timing_bound || $hold_after < $hold_before - $timing_bound || \
        $setup_after < 0 || $hold_after < 0} {
    utl::error FLW 1018 [format "Sorter nets: timing fell from hold %.2f, setup %.2f ps to hold %.2f, setup %.2f ps." \
                            $hold_before $setup_before $hold_after $setup_after]
}

# Measure the sorter's nets again
lassign [measure_sorter_nets 5_5_sorter_after] table_after summary_after
set over_after {}
dict for {name row} $table_after {
    if {[lindex $row 3]} {
        lappend over_after $name
    }
}

# Write the summary
set summary [open $reports/5_5_sorter.rpt w]
puts $summary "before: $summary_before"
puts $summary "after: $summary_after"
puts $summary "nets over $limit before [llength $over], after [llength $over_after]"
puts $summary [format "%-12s %-36s %-44s %7s %7s" net "cell moved" "from -> to (dbu)" before after]
foreach name $over {
    set before [lindex [dict get $table_before $name] 0]
    set after [expr {[dict exists $table_after $name] ? [format %.3f [lindex [dict get $table_after $name] 0]] : "-"}]
    if {[dict exists $accepted $name]} {
        lassign [dict get $accepted $name] cell old_x old_y old_orient x y orient
        set move "($old_x,$old_y) $old_orient -> ($x,$y) $orient"
    } else {
        set cell "none"
        set move [expr {[dict exists $best $name] ? [format "best tried %.3f" [dict get $best $name]] : "no place"}]
    }
    puts $summary [format "%-12s %-36s %-44s %7.3f %7s" $name $cell $move $before $after]
}
foreach name $over_after {
    if {$name ni $over} {
        puts $summary [format "%-12s now over the limit at %.3f" $name [lindex [dict get $table_after $name] 0]]
    }
}
puts $summary "nets routed again [llength $moved_nets]"
puts $summary "other nets changed [llength $changed]"
puts $summary "routing violations $violations"
puts $summary [format "before: hold at FF %.2f ps, setup at SS %.2f ps" $hold_before $setup_before]
puts $summary [format "after: hold at FF %.2f ps, setup at SS %.2f ps" $hold_after $setup_after]
close $summary

# Stop on a sorter net over the limit that the stage made worse
foreach name $over_after {
    if {$name ni $over || [lindex [dict get $table_after $name] 0] > [lindex [dict get $table_before $name] 0]} {
        utl::error FLW 1019 "Sorter nets: $name is over the limit and worse than at the start."
    }
}

write_db $results/5_5_sorter.odb
