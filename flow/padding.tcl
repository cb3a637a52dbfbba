# Ulva-TKA sorter padding

# Return the box of the sorter's fence, SORTER_REGION, in database units
proc sorter_box {block} {
    set dbu [$block getDbUnitsPerMicron]
    if {[llength $::env(SORTER_REGION)] != 4} {
        utl::error FLW 975 "SORTER_REGION must be one box, left bottom right top in um."
    }
    lmap value $::env(SORTER_REGION) {expr {round($value * $dbu)}}
}

# Return the sorter's movable cells. While the fence stands these are its
# members. Once the fences are taken away, the members carry the property
# ulva_unit of value sorter, and a cell that came later counts as the
# sorter's when it stands in the fence's box on a signal net of a member.
# Clock cells and other units' cells in the box are left out.
proc sorter_cells {block} {
    set cells [dict create]
    set region [$block findRegion sorter]
    if {$region ne "NULL"} {
        foreach inst [$region getRegionInsts] {
            dict set cells [$inst getName] $inst
        }
    } else {
        foreach inst [$block getInsts] {
            set unit [odb::dbStringProperty_find $inst ulva_unit]
            if {$unit ne "NULL" && [$unit getValue] eq "sorter"} {
                dict set cells [$inst getName] $inst
            }
        }
        if {[dict size $cells] == 0} {
            utl::error FLW 978 "Neither the sorter's fence nor its marked cells are in the database."
        }
        lassign [sorter_box $block] left bottom right top
        foreach inst [dict values $cells] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $cells [$neighbour getName]] || [[$neighbour getMaster] getType] ne "CORE"} {
                        continue
                    }
                    lassign [$neighbour getLocation] x y
                    if {[odb::dbStringProperty_find $neighbour ulva_unit] eq "NULL"
                            && $x >= $left && $x < $right && $y >= $bottom && $y < $top} {
                        dict set cells [$neighbour getName] $neighbour
                    }
                }
            }
        }
    }
    set movable {}
    foreach inst [dict values $cells] {
        if {![$inst isFixed] && [[$inst getMaster] getType] eq "CORE"} {
            lappend movable $inst
        }
    }
    return $movable
}

# Pad every sorter cell by SORTER_PADDING sites on each side. Abutted, two
# of its cells can put their pins so close that the two VIA12 cuts of a net
# between them can't share an M2 track, and the router then reaches the far
# bar of a pin, which doubles the length of the net. The padding lives only
# in the session that sets it, so every stage that legalizes cells sets it
# again, and the clock tree stage once more for the cells that its repair
# adds.
proc pad_sorter_cells {} {
    set block [ord::get_db_block]
    set cells [sorter_cells $block]
    set_placement_padding -instances $cells -left $::env(SORTER_PADDING) -right $::env(SORTER_PADDING)
    utl::info FLW 976 "Padded [llength $cells] sorter cells by $::env(SORTER_PADDING) sites on each side."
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
    set sorter [dict create]
    foreach inst [sorter_cells $block] {
        dict set sorter [$inst getName] 1
    }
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
        if {$driver eq "NULL" || $load eq "NULL" || ![dict exists $sorter [$driver getName]]
                || ![dict exists $sorter [$load getName]]} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$load getLocation] load_x load_y
        set row_height [[$driver getMaster] getHeight]
        if {abs($driver_y - $load_y) != $row_height || abs($driver_x - $load_x) > $reach} {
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
