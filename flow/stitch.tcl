# Ulva-TKA scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Return the clock port and the branch behind a net, through clock gates and
# buffers. A branch is named by its unit clock gate, or by the port for
# registers on the free-running clock.
proc clock_source {net} {
    global clock_sources
    if {[info exists clock_sources($net)]} {
        return $clock_sources($net)
    }
    set source {"" ""}
    foreach bterm [$net getBTerms] {
        set source [list [$bterm getName] [$bterm getName]]
    }
    if {[lindex $source 0] eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
                if {[string match u_cg_*.u_icg [$inst getName]]} {
                    lset source 1 [$inst getName]
                }
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_sources($net) $source
    return $source
}

# Return the centroid of a list of {payload x y}
proc centroid {items} {
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Order {payload x y} items in bands of a given height, west to east in even
# bands and east to west in odd ones
proc serpentine {items band} {
    set keyed {}
    foreach item $items {
        set row [expr {int([lindex $item 2] / $band)}]
        set x [lindex $item 1]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# Order {payload x y} items by always going to the nearest one left,
# starting from a point
proc nearest_path {items x y} {
    set path {}
    while {[llength $items]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend path $item
        lassign $item - x y
    }
    return $path
}

# Return the net on an output pin, making one if the pin has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Place a port buffer at the pin, just inside the core
proc port_buffer {name bterm} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set core [$block getCoreArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Group the scan flops by clock, branch and clock net. Flops on one clock
# net share a clock gate or a tree leaf once the tree is built, so a chain
# that keeps them together sees little skew between neighbours and needs
# few hold buffers.
set clocks {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    lassign [clock_source $net] clock branch
    if {$clock ni {clk pclk}} {
        utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$clock', not from clk or pclk."
    }
    lassign [$inst getLocation] x y
    dict lappend clocks $clock [list [list $branch [$net getName]] $x $y $inst]
}

# Order the flops of one clock: branch after branch, each next one the
# nearest to the last, and within a branch the clock nets in bands of 20 um.
# A net's own flops go by nearest neighbour, or in bands of 5 um when there
# are many of them.
proc order_flops {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set branches {}
    foreach flop $flops {
        lassign $flop key x y inst
        dict lappend branches [lindex $key 0] $flop
    }
    set branch_points {}
    dict for {branch members} $branches {
        lappend branch_points [list $branch {*}[centroid $members]]
    }
    set start [lindex [lsort -real -index 0 [lmap point $branch_points {list [expr {[lindex $point 1] + [lindex $point 2]}] $point}]] 0 1]
    set order {}
    set x [lindex $start 1]
    set y [lindex $start 2]
    foreach point [nearest_path $branch_points [lindex $start 1] [lindex $start 2]] {
        set nets {}
        foreach flop [dict get $branches [lindex $point 0]] {
            dict lappend nets [lindex $flop 0 1] $flop
        }
        set net_points [lmap {net members} $nets {list $net {*}[centroid $members]}]
        foreach net_point [serpentine $net_points [expr {20 * $dbu}]] {
            set members [dict get $nets [lindex $net_point 0]]
            if {[llength $members] > 64} {
                set members [serpentine $members [expr {5 * $dbu}]]
            } else {
                set members [nearest_path $members $x $y]
            }
            lappend order {*}$members
            lassign [lindex $members end] - x y
        }
    }
    return $order
}

# Put the pclk flops on chain 0 and cut the clk flops into the other chains
# in equal parts
set order [dict create 0 [order_flops [dict get $clocks pclk]]]
set columns [expr {$chains - 1}]
set sorted [order_flops [dict get $clocks clk]]
set count [llength $sorted]
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    dict set order [expr {$column + 1}] [lrange $sorted $first $last]
}

# Stitch each chain from its scan_in port to its scan_out port. SDFH has only
# QN, so every stage inverts.
dict for {chain members} $order {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set buffer [port_buffer scan_input_buffer_$chain $scan_in]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block scan_input_$chain]
    [$buffer findITerm Y] connect $previous

    set branch_changes 0
    set net_changes 0
    set previous_key {}
    foreach member $members {
        lassign $member key - - inst
        if {$previous_key ne {} && [lindex $key 0] ne [lindex $previous_key 0]} {
            incr branch_changes
        }
        if {$previous_key ne {} && $key ne $previous_key} {
            incr net_changes
        }
        set previous_key $key
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [output_net [$inst findITerm QN] scan_chain_[$inst getId]]
    }

    # Drop the tie cell that held the scan output low
    set tied [$scan_out getNet]
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
        odb::dbNet_destroy $tied
    }

    set buffer [port_buffer scan_output_buffer_$chain $scan_out]
    [$buffer findITerm A] connect $previous
    set output [odb::dbNet_create $block scan_output_$chain]
    [$buffer findITerm Y] connect $output
    $scan_out connect $output
    utl::info FLW 941 "Scan chain $chain: [llength $members] flops, $branch_changes changes of branch and $net_changes of clock net."
}
