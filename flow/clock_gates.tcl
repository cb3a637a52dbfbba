# Ulva-TKA unit clock gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the clock pin at the south edge
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Place the five unit gates side by side in the third row above the pin,
# west to east in the order of the units that they feed: QK at the west, the
# gather unit at the spine, the sorter at the centre, the estimator at the
# north-east and PV at the south-east. Each branch then starts at the root, and its trunk leaves the
# root toward its unit.
set gates {u_cg_qk.u_icg u_cg_gather.u_icg u_cg_sort.u_icg u_cg_est.u_icg u_cg_pv.u_icg}
foreach candidate [$block getRows] {
    set height [[$candidate getSite] getHeight]
    set box [$candidate getBBox]
    if {[$box yMin] == [$core yMin] + 2 * $height && [$box xMin] < $pin_x && $pin_x < [$box xMax]} {
        set row $candidate
    }
}
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set y [lindex [$row getOrigin] 1]
set pitch [expr {3 * $dbu}]
set x [expr {$pin_x - 2 * $pitch}]

# Return whether a box overlaps any placed instance
proc overlaps {block left bottom right top} {
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        if {$left < [$box xMax] && [$box xMin] < $right && $bottom < [$box yMax] && [$box yMin] < $top} {
            return 1
        }
    }
    return 0
}

foreach name $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match ICG* [[$inst getMaster] getName]]} {
        utl::error FLW 950 "Unit clock gate $name is missing."
    }
    set width [[$inst getMaster] getWidth]

    # Snap to the site grid and step east past taps
    set left [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    while {[overlaps $block $left $y [expr {$left + $width}] [expr {$y + $row_height}]]} {
        incr left $site_width
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    utl::info FLW 951 [format "Unit clock gate %s at (%.3f %.3f)." $name [expr {$left / double($dbu)}] [expr {$y / double($dbu)}]]
    incr x $pitch
}
