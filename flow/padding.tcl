# Ulva-TKA sorter padding

# Pad every cell inside the sorter region by SORTER_PADDING sites on each
# side. Abutted, two of its cells can put their pins so close that the two
# VIA12 cuts of a net between them can't share an M2 track, and the router
# then reaches the far bar of a pin, which doubles the length of the net.
# The padding lives only in the session that sets it, so every stage that
# legalizes cells sets it again, and the clock tree stage once more for the
# cells that its repair adds.
proc pad_sorter_cells {} {
    set block [ord::get_db_block]
    set region [$block findRegion sorter]
    if {$region eq "NULL"} {
        utl::error FLW 975 "The sorter region is missing."
    }
    set boxes [$region getBoundaries]
    set cells {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [$inst isFixed]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                lappend cells $inst
                break
            }
        }
    }
    set_placement_padding -instances $cells -left $::env(SORTER_PADDING) -right $::env(SORTER_PADDING)
    utl::info FLW 976 "Padded [llength $cells] cells in the sorter region by $::env(SORTER_PADDING) sites on each side."
}

pad_sorter_cells

# Move the load of a short two-pin sorter net into its driver's row. Stacked
# in neighbouring rows, the two pins are reached through an M3 jog between
# access points that lie further apart than the pins themselves, which adds
# half again to a net of a fraction of a micron. Side by side in one row,
# with the padding between them, the net is one straight M2 segment. The
# next legalization settles the moved cells.
proc align_sorter_pairs {} {
    set block [ord::get_db_block]
    set region [$block findRegion sorter]
    set boxes [$region getBoundaries]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::env(SORTER_PAIR_REACH) * $dbu)}]
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] != 2 || [$net getBTermCount] != 0} {
            continue
        }
        set driver NULL
        set load NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                set load [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || $load eq "NULL" || [$load isFixed] || [[$load getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$load getLocation] load_x load_y
        set row_height [[$driver getMaster] getHeight]
        if {abs($driver_y - $load_y) != $row_height || abs($driver_x - $load_x) > $reach} {
            continue
        }
        set inside 0
        foreach box $boxes {
            if {$driver_x >= [$box xMin] && $driver_x < [$box xMax] && $driver_y >= [$box yMin] && $driver_y < [$box yMax]} {
                set inside 1
            }
        }
        if {!$inside} {
            continue
        }
        set site [[lindex [$block getRows] 0] getSite]
        set gap [expr {$::env(SORTER_PADDING) * 2 * [$site getWidth]}]
        if {$load_x >= $driver_x} {
            set x [expr {$driver_x + [[$driver getMaster] getWidth] + $gap}]
        } else {
            set x [expr {$driver_x - [[$load getMaster] getWidth] - $gap}]
        }
        $load setOrient [$driver getOrient]
        $load setLocation $x $driver_y
        incr moved
    }
    utl::info FLW 977 "Moved $moved loads of short sorter nets into their drivers' rows."
}
