# Ulva-TKA spare-cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Read the group content
set spare_kinds {}
foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] kind cell count
    set master [$db findMaster $cell]
    if {$master eq "NULL" || $count eq ""} {
        utl::error FLW 960 "Spare entry $entry must be kind:cell:count with a cell of the libraries."
    }
    lappend spare_kinds [list $kind $master $count]
}
set tie_high [$db findMaster $::env(SPARE_TIE_HIGH)]
set tie_low [$db findMaster $::env(SPARE_TIE_LOW)]
if {$tie_high eq "NULL" || $tie_low eq "NULL"} {
    utl::error FLW 961 "The spare tie cells are not in the libraries."
}

# Return the centre of an instance in database units
proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return whether an instance is a logic cell, which a group must be near
proc spare_logic_cell {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        return 0
    }
    return [expr {![string match spare_g* [$inst getName]]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Return whether an instance is a register
proc spare_register {inst} {
    regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]
}

# Return the mean centre of a list of instances
proc spare_mean {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [spare_centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    set count [llength $insts]
    list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]
}

# Keep lattice points clear of the macros and their halos
set keepouts {}
set margin [expr {round($::env(SPARE_MACRO_CLEARANCE) * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}

# Return a point moved out of the keepout that holds it, to the nearest
# edge that lies in the core
proc spare_clear {x y} {
    upvar #0 spare_keepouts keepouts spare_core core
    foreach box $keepouts {
        lassign $box left bottom right top
        if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
            continue
        }
        set best {}
        foreach {nx ny} [list $left $y $right $y $x $bottom $x $top] {
            if {$nx > [$core xMin] && $nx < [$core xMax] && $ny > [$core yMin] && $ny < [$core yMax]} {
                set shift [expr {abs($nx - $x) + abs($ny - $y)}]
                if {$best eq "" || $shift < [lindex $best 0]} {
                    set best [list $shift $nx $ny]
                }
            }
        }
        return [lrange $best 1 2]
    }
    list $x $y
}

set fixed {}
# Add a group at each stream's port registers, which stand on a port's net
# or up to two buffers or inverters away from it
foreach prefix $::env(SPARE_PORTS) {
    set registers [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
            continue
        }
        set nets [list [$bterm getNet]]
        for {set level 0} {$level < 3} {incr level} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {[spare_register $inst]} {
                        dict set registers [$inst getName] $inst
                    } elseif {$level < 2 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                        foreach other [$inst getITerms] {
                            if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    if {[dict size $registers] == 0} {
        utl::error FLW 963 "No port register found on the ports $prefix*."
    }
    lappend fixed [list {*}[spare_mean [dict values $registers]] "ports $prefix*"]
    utl::info FLW 964 "Spare group at the [dict size $registers] port registers of $prefix*."
}

# Add a group at the register block
set registers {}
foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_REGISTER_BLOCK).* [$inst getName]] && [spare_register $inst]} {
        lappend registers $inst
    }
}
if {[llength $registers] == 0} {
    utl::error FLW 965 "No register of $::env(SPARE_REGISTER_BLOCK) found."
}
lappend fixed [list {*}[spare_mean $registers] "register block"]

# Note the logic cells' places
set cells {}
foreach inst [$block getInsts] {
    if {[spare_logic_cell $inst]} {
        lappend cells [spare_centre $inst]
    }
}

# Return the groups' points for a checkerboard lattice whose first point
# lies at the given offsets from the core's corner. A point reaches a
# diamond of the pitch's radius, and the diamonds of the lattice tile the
# plane. Points on a macro move clear of it, the fixed groups join, and
# further groups cover the logic cells that none reaches, each placed among
# a sample of those cells' places where it reaches the most of them. Last,
# lattice points whose cells other groups reach too are dropped, those that
# reach the fewest cells first.
proc spare_plan {x_offset y_offset} {
    upvar #0 spare_core core spare_keepouts keepouts spare_fixed fixed spare_cells cells
    set pitch [expr {round($::env(SPARE_PITCH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set reach [expr {round($::env(SPARE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set targets {}
    set i 0
    for {set x [expr {[$core xMin] + $x_offset}]} {$x < [$core xMax]} {incr x $pitch} {
        set j 0
        for {set y [expr {[$core yMin] + $y_offset}]} {$y < [$core yMax]} {incr y $pitch} {
            if {($i + $j) % 2 == 0} {
                lappend targets [list {*}[spare_clear $x $y] lattice]
            }
            incr j
        }
        incr i
    }
    lappend targets {*}$fixed

    set uncovered {}
    foreach cell $cells {
        lassign $cell x y
        set covered 0
        foreach target $targets {
            if {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1]) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend uncovered $cell
        }
    }
    while {[llength $uncovered]} {
        set step [expr {max(1, [llength $uncovered] / 200)}]
        set best {}
        for {set k 0} {$k < [llength $uncovered]} {incr k $step} {
            lassign [lindex $uncovered $k] cx cy
            set count 0
            foreach cell $uncovered {
                if {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy) <= $reach} {
                    incr count
                }
            }
            if {$best eq "" || $count > [lindex $best 0]} {
                set best [list $count $cx $cy]
            }
        }
        lassign $best count cx cy
        lappend targets [list $cx $cy reach]
        set remaining {}
        foreach cell $uncovered {
            if {abs([lindex $cell 0] - $cx) + abs([lindex $cell 1] - $cy) > $reach} {
                lappend remaining $cell
            }
        }
        set uncovered $remaining
    }

    set reached {}
    foreach target $targets {
        lassign $target tx ty
        set indices {}
        set index 0
        foreach cell $cells {
            if {abs([lindex $cell 0] - $tx) + abs([lindex $cell 1] - $ty) <= $reach} {
                lappend indices $index
            }
            incr index
        }
        lappend reached $indices
    }
    set counts [lrepeat [llength $cells] 0]
    foreach indices $reached {
        foreach index $indices {
            lset counts $index [expr {[lindex $counts $index] + 1}]
        }
    }
    set dropped {}
    foreach position [lsort -integer -indices [lmap indices $reached {llength $indices}]] {
        if {[lindex $targets $position 2] ne "lattice"} {
            continue
        }
        set needed 0
        foreach index [lindex $reached $position] {
            if {[lindex $counts $index] < 2} {
                set needed 1
                break
            }
        }
        if {!$needed} {
            foreach index [lindex $reached $position] {
                lset counts $index [expr {[lindex $counts $index] - 1}]
            }
            lappend dropped $position
        }
    }
    set kept {}
    set position 0
    foreach target $targets {
        if {$position ni $dropped} {
            lappend kept $target
        }
        incr position
    }
    return $kept
}

# The flow sources this script inside a procedure, so the plan's inputs go
# to global variables
set ::spare_core $core
set ::spare_keepouts $keepouts
set ::spare_fixed $fixed
set ::spare_cells $cells

# Try the lattice at four offsets in each direction, a quarter pitch apart,
# and keep the one that needs the fewest groups
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set targets {}
foreach x_step {0 1 2 3} {
    foreach y_step {0 1 2 3} {
        set trial [spare_plan [expr {$pitch * (2 * $x_step + 1) / 8}] [expr {$pitch * (2 * $y_step + 1) / 8}]]
        if {$targets eq "" || [llength $trial] < [llength $targets]} {
            set targets $trial
            set offsets [format "%.1f and %.1f um" [expr {$::env(SPARE_PITCH) * (2 * $x_step + 1) / 8.0}] \
                [expr {$::env(SPARE_PITCH) * (2 * $y_step + 1) / 8.0}]]
        }
    }
}
set counts [dict create]
foreach target $targets {
    dict incr counts [lindex [lindex $target 2] 0]
}
utl::info FLW 962 "Spare plan: [llength $targets] groups at a lattice pitch of $::env(SPARE_PITCH) um,\
    offset by $offsets: [dict get $counts lattice] lattice points,\
    [llength $fixed] at ports and registers, [expr {[llength $targets] - [dict get $counts lattice] - [llength $fixed]}]\
    to reach the rest."

# Build each group at its point, with its ties and its flops on the
# free-running clock
set clock [[$block findBTerm $::env(SPARE_CLOCK)] getNet]
set groups {}
set number 0
foreach target $targets {
    lassign $target x y source
    set group [format spare_g%02d $number]
    incr number
    set high [odb::dbNet_create $block ${group}_high]
    set low [odb::dbNet_create $block ${group}_low]
    set members {}
    foreach {tie net pin suffix} [list $tie_high $high H tiehi $tie_low $low L tielo] {
        set inst [odb::dbInst_create $block $tie ${group}_$suffix]
        [$inst findITerm $pin] connect $net
        lappend members $inst
    }
    foreach kind $spare_kinds {
        lassign $kind name master count
        set net [expr {$name in $::env(SPARE_HIGH_KINDS) ? $high : $low}]
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master ${group}_${name}_$k]
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend members $inst
        }
    }
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend groups [list $group $source $members]
}
global_connect

# Legalize the groups with every other cell locked in place
set locked {}
foreach inst [$block getInsts] {
    if {![string match spare_g* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Keep the spares in place, and the spare logic and ties out of repair. The
# flops stay free of dont_touch, so that the tree builder can join them to
# the free-running branch.
foreach group $groups {
    lassign $group name source members
    foreach inst $members {
        $inst setPlacementStatus FIRM
        if {![spare_register $inst]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [list [$block findNet ${name}_high] [$block findNet ${name}_low]] {
        $net setDoNotTouch 1
    }
}

# Report each group and the furthest logic cell from any group
set report [open $::env(REPORTS_DIR)/4_spares.rpt w]
set positions {}
set spread 0
foreach group $groups {
    lassign $group name source members
    lassign [spare_mean $members] gx gy
    lappend positions [list $gx $gy]
    foreach inst $members {
        lassign [spare_centre $inst] cx cy
        set spread [expr {max($spread, abs($cx - $gx) + abs($cy - $gy))}]
    }
    puts $report [format "%s  %7.1f %7.1f  %2d cells  %s" $name [expr {double($gx) / $dbu}] \
        [expr {double($gy) / $dbu}] [llength $members] $source]
}
set furthest 0
foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} {
        continue
    }
    lassign [spare_centre $inst] x y
    set distance [expr {2 * ([$core dx] + [$core dy])}]
    foreach position $positions {
        lassign $position gx gy
        set distance [expr {min($distance, abs($x - $gx) + abs($y - $gy))}]
    }
    if {$distance > $furthest} {
        set furthest $distance
        set far [$inst getName]
    }
}
set spare_cells [expr {[llength $groups] * [llength [lindex $groups 0 2]]}]
set summary [format "%d spare groups, %d cells; largest distance from a logic cell to a group %.1f um (%s); \
largest distance from a group's cell to its position %.1f um" [llength $groups] $spare_cells \
    [expr {double($furthest) / $dbu}] $far [expr {double($spread) / $dbu}]]
puts $report $summary
close $report
utl::info FLW 966 $summary
if {$furthest > $::env(SPARE_REACH_LIMIT) * $dbu} {
    utl::error FLW 967 "A logic cell lies over $::env(SPARE_REACH_LIMIT) um from every spare group."
}
