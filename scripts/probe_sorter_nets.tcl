# Ulva-TKA: show that the sorter net stage stops on a changed held net

# Damage one held net as the fill goes back, after the moved cells' nets
# are routed and before the stage compares the other nets' shapes. The
# stage must then stop with FLW-1016 and find that net alone changed.
rename filler_placement probe_filler_placement
proc filler_placement {args} {
    probe_filler_placement {*}$args
    set block [ord::get_db_block]
    set moved [lmap net $::moved_nets {$net getName}]
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getName] ni $moved} {
            break
        }
    }
    set ::probe_net [$net getName]
    set wire [$net getWire]
    set box [$wire getBBox]
    odb::dbWire_destroy $wire
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 1000}] [$box yMin]
    $encoder end
    puts "probe: gave held net $::probe_net a different wire"
}

set failed [catch {source $::env(ULVA_HOME)/flow/sorter_nets.tcl} message]
puts "probe: the stage ended with: $message"
if {!$failed} {
    error "probe: the stage passed a changed held net"
}
if {$message ne "FLW-1016" || $::changed ne [list $::probe_net]} {
    error "probe: the stage stopped, but not on the changed net $::probe_net"
}
puts "probe: the stage stopped on the changed net $::probe_net as it should"
