# Ulva-TKA: show that the clock stage stops on a changed held net

# Damage one net that the last round held, as the fill goes back after the
# clock nets are routed and before the stage compares the other nets' wires.
# The stage must then stop with FLW-0997 and find that net alone changed.
rename filler_placement probe_filler_placement
proc filler_placement {args} {
    probe_filler_placement {*}$args
    if {![info exists ::held]} {
        error "probe: the stage routed no clock net, so no net was held"
    }
    set target NULL
    foreach net $::held {
        set name [$net getName]
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && $name ni $::touched_names &&
            [dict exists $::shapes_before $name]} {
            set target $net
            break
        }
    }
    if {$target eq "NULL"} {
        error "probe: no held signal net with a wire"
    }

    # Replace its wire with one short M2 segment
    set ::probe_net [$target getName]
    set wire [$target getWire]
    set box [$wire getBBox]
    odb::dbWire_destroy $wire
    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $target]
    $encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 1000}] [$box yMin]
    $encoder end
    puts "probe: gave held net $::probe_net a different wire"
}

set failed [catch {source $::env(ULVA_HOME)/flow/clock_eco.tcl} message]
puts "probe: the stage ended with: $message"
if {!$failed} {
    error "probe: the stage passed a changed held net"
}
if {![info exists ::probe_net]} {
    error "probe: the stage stopped before a held net was changed"
}
if {$message ne "FLW-0997" || ![info exists ::changed] || $::changed ne [list $::probe_net]} {
    error "probe: the stage stopped, but not on the changed net $::probe_net"
}
puts "probe: the stage stopped on the changed net $::probe_net as it should"
