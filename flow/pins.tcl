# Ulva-TKA pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Return the ports that match the patterns, buses in bit order
proc ports_of {block patterns} {
    set names {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {$found eq {}} {
            utl::error FLW 920 "No port matches $pattern."
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

# Spread the pins evenly from one point to another along an edge, on the
# horizontal pin layer at the west and east edges and the vertical one at the
# north and south edges
proc spread {block edge from to names} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        switch $edge {
            west {set layer $::env(PIN_LAYER_H); set location [list [expr {[$die xMin] / double($dbu)}] $along]}
            east {set layer $::env(PIN_LAYER_H); set location [list [expr {[$die xMax] / double($dbu)}] $along]}
            south {set layer $::env(PIN_LAYER_V); set location [list $along [expr {[$die yMin] / double($dbu)}]]}
            north {set layer $::env(PIN_LAYER_V); set location [list $along [expr {[$die yMax] / double($dbu)}]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Return the span of the macros of one master, in microns
proc span_of {block master} {
    set dbu [$block getDbUnitsPerMicron]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set left [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set right [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set top [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    lmap value [list $left $bottom $right $top] {expr {$value / double($dbu)}}
}

set clearance 2.0
lassign [span_of $block fakeram7_256x256] spine_left spine_bottom spine_right spine_top
lassign [span_of $block fakeregfile_64x64] query_left query_bottom query_right query_top
lassign [span_of $block fakeram7_64x256] sketch_left sketch_bottom sketch_right sketch_top

# West edge: the query stream above the query RAMs and the APB port below
# them, clear of the RAMs' obstruction on the pin layer
spread $block west [expr {$query_top + $clearance}] [expr {$core_top - $clearance}] \
    [ports_of $block {q_valid q_ready q_data*}]
spread $block west [expr {$core_bottom + $clearance}] [expr {$query_bottom - $clearance}] \
    [ports_of $block {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pready apb_pslverr apb_prdata*}]

# North edge: window data over the two KV columns, and the address over the
# channel between them with the handshake at its middle
set middle [expr {($spine_left + $spine_right) / 2.0}]
set half_channel [expr {$::env(KV_CHANNEL_WIDTH) / 2.0}]
set window_data [ports_of $block {win_data*}]
spread $block north [expr {$spine_left + $clearance}] [expr {$middle - $half_channel - $clearance}] \
    [lrange $window_data 0 127]
spread $block north [expr {$middle + $half_channel + $clearance}] [expr {$spine_right - $clearance}] \
    [lrange $window_data 128 end]
spread $block north [expr {$middle - $half_channel + $clearance}] [expr {$middle + $half_channel - $clearance}] \
    [ports_of $block {win_addr*}]
spread $block north [expr {$middle - 1.5}] [expr {$middle + 1.5}] {win_valid win_ready}

# East edge: the result stream beside the PV region, so that no result
# wire runs past the estimator's region on its way to a pin
set pv_top [lindex $::env(PV_REGION) 3]
spread $block east [expr {$core_bottom + $clearance}] [expr {$pv_top - $clearance}] \
    [ports_of $block {res_valid res_ready res_side* res_data*}]

# South edge: clk at the centre with rst_n and the test inputs beside it.
# The scan pins of chain 0 sit at the west end, near the APB registers, and
# those of chains 1 to 15 at the two ends of equal columns, where the chains
# stitched by location start and end.
set centre [expr {$die_right / 2.0}]
spread $block south $centre $centre clk
spread $block south [expr {$centre - 1.5}] [expr {$centre - 1.5}] rst_n
spread $block south [expr {$centre + 1.5}] [expr {$centre + 3.0}] {test_mode scan_en}
spread $block south [expr {$core_left + 1.0}] [expr {$core_left + 2.0}] {scan_in[0] scan_out[0]}
set columns [expr {$::env(SCAN_CHAINS) - 1}]
set column [expr {($core_right - $core_left) / $columns}]
for {set chain 1} {$chain <= $columns} {incr chain} {
    set left [expr {$core_left + ($chain - 1) * $column}]
    spread $block south [expr {$left + $column / 4.0}] [expr {$left + $column / 4.0}] "scan_in\[$chain\]"
    spread $block south [expr {$left + 3.0 * $column / 4.0}] [expr {$left + 3.0 * $column / 4.0}] "scan_out\[$chain\]"
}

# Every port must now have a pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 921 "Port [$bterm getName] has no pin."
    }
}
