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
