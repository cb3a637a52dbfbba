# Ulva-TKA: show that the ECO stage's checks on its route fail on a bad input.
# Loads a routed DEF, notes every routed signal net's shapes, then destroys
# the wire of one net and gives another a different wire. The check on held
# nets must name exactly those two nets, and the routing check and the
# wiring check that follow the route must each find a fault.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(PROBE_DEF)
source $::env(ULVA_HOME)/flow/wire_shapes.tcl
set block [ord::get_db_block]
set nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend nets $net
    }
}
set start [clock milliseconds]
set before [net_shapes $nets]
puts [format "probe: noted %d nets in %.1f s" [llength $nets] [expr {([clock milliseconds] - $start) / 1000.0}]]
set unchanged [changed_nets $before]
if {$unchanged ne {}} {
    error "probe: the check names [llength $unchanged] nets before any change"
}

set destroyed [lindex $nets 2000]
odb::dbWire_destroy [$destroyed getWire]
set rewired [lindex $nets 1000]
odb::dbWire_destroy [$rewired getWire]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $rewired]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint 1000 1008
$encoder addPoint 2000 1008
$encoder end

set found [lsort [changed_nets $before]]
set expected [lsort [list [$rewired getName] [$destroyed getName]]]
puts "probe: the check names $found"
if {$found ne $expected} {
    error "probe: expected $expected"
}
puts "probe: the held-net check failed as it should on the two damaged nets"

set report [file join $::env(PROBE_DIR) check.rpt]
file delete $report
detailed_route -check_only -output_drc $report -verbose 1
set file [open $report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
set faults [check_wiring]
puts "probe: the routing check finds $violations violations, the wiring check $faults faults"
if {$violations == 0 || $faults == 0} {
    error "probe: a check passed the damaged wiring"
}
puts "probe: both failed as they should"
