# Ulva-TKA: the shapes of nets' wires, to show that a route left them alone

# Dictionary from net name to the list of its wire's shapes: layer and box
# of each segment, via name and origin of each via
proc net_shapes {nets} {
    set shapes [dict create]
    set shape [odb::new_dbShape]
    set iterator [odb::new_dbWireShapeItr]
    foreach net $nets {
        set wire [$net getWire]
        set list {}
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lappend list [list [$via getName] {*}[$shape getViaXY]]
                } else {
                    lappend list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                                      [$shape xMax] [$shape yMax]]
                }
            }
        }
        dict set shapes [$net getName] [lsort $list]
    }
    return $shapes
}

# Names of the nets of a net_shapes dictionary whose shapes now differ,
# including nets that are gone
proc changed_nets {before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name list} $before {
        set net [$block findNet $name]
        if {$net eq "NULL" || [dict get [net_shapes [list $net]] $name] ne $list} {
            lappend changed $name
        }
    }
    return $changed
}
