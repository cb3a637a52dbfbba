# Ulva-TKA macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Return the instances of one macro, ordered by their hierarchical names
proc macros_of {block master} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Round a height down to the M4 track pitch, which puts the macro pins on
# tracks and keeps the top edge inside the core
proc on_tracks {value} {
    expr {floor($value / 0.048 + 1e-6) * 0.048}
}

# Return the width and height of a macro in microns
proc size_of {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Find the macros by master, in bank and slot order
set kv_banks [macros_of $block fakeram7_256x256]
set sketch_rams [macros_of $block fakeram7_64x256]
set query_rams [macros_of $block fakeregfile_64x64]
if {[llength $kv_banks] != 4 || [llength $sketch_rams] != 1 || [llength $query_rams] != 2} {
    utl::error FLW 910 "Expected 4 KV banks, 1 sketch RAM and 2 query RAMs, found $kv_banks, $sketch_rams, $query_rams."
}

# Place the KV spine flush with the north edge, its west column a strip's
# width from the west edge. Banks 0 and 1 form the west column with their
# pins facing east, banks 2 and 3 the east column with their pins facing
# west, across the channel that holds the write data bus and the read
# multiplexers. The strip holds the query RAMs and part of the QK unit, and
# the region east of the spine holds the ranking units.
lassign [size_of $block [lindex $kv_banks 0]] kv_width kv_height
set channel $::env(KV_CHANNEL_WIDTH)
set west_x [expr {$core_left + $::env(KV_WEST_STRIP)}]
set east_x [expr {$west_x + $kv_width + $channel}]

# Leave two tracks between the banks of a column. Abutted, rd_out[0] of the
# upper bank lies 48 nm from the wide M4 obstruction of the lower one, where
# spacing needs 72 nm.
set stack_gap $::env(KV_STACK_GAP)
set plan {}
foreach bank {0 1 2 3} x [list $west_x $west_x $east_x $east_x] orient {MY MY R0 R0} {
    set y [expr {[on_tracks [expr {$core_top - $kv_height}]] - ($bank % 2) * ($kv_height + $stack_gap)}]
    lappend plan [lindex $kv_banks $bank] $x $y $orient
}

# Place the query RAMs at the west edge, pins east toward the QK unit,
# stacked about the middle of the edge. Their height is off the track grid,
# so the upper one would land 32 nm above the lower one, closer than the
# 72 nm that M4 needs next to their wide obstructions. Two tracks apart
# keeps the obstructions and the pins beside them clear.
lassign [size_of $block [lindex $query_rams 0]] query_width query_height
set query_y [on_tracks [expr {($core_bottom + $core_top) / 2.0 - $query_height}]]
set query_pitch [expr {ceil(($query_height + 0.096) / 0.048 - 1e-6) * 0.048}]
foreach name $query_rams slot {1 0} {
    lappend plan $name $core_left [expr {$query_y + $slot * $query_pitch}] MY
}

# Place the sketch RAM in the north-east corner, pins west toward the
# estimator and the sorter
lassign [size_of $block [lindex $sketch_rams 0]] sketch_width sketch_height
lappend plan [lindex $sketch_rams 0] [expr {$core_right - $sketch_width}] [on_tracks [expr {$core_top - $sketch_height}]] R0

# Place and fix the macros, so that the macro placer of the flow leaves them
foreach {name x y orient} $plan {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    [$block findInst $name] setPlacementStatus FIRM
}

# Check each macro: inside the core and clear of the others
set boxes {}
foreach {name x y orient} $plan {
    set box [[$block findInst $name] getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
        utl::error FLW 911 "Macro $name at ($left $bottom $right $top) lies outside the core."
    }
    foreach {other other_box} $boxes {
        lassign $other_box other_left other_bottom other_right other_top
        if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
            utl::error FLW 912 "Macros $name and $other overlap."
        }
    }
    lappend boxes $name [list $left $bottom $right $top]
    utl::info FLW 913 [format "Macro %s %s at (%.3f %.3f)" $name [[$block findInst $name] getOrient] [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}]]
}

source $::env(ULVA_FLOW_DIR)/regions.tcl
