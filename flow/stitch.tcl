# Ulva-TKA scan chain stitching

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Return the clock port behind a net, through clock gates and buffers
proc clock_port {net} {
    global clock_ports
    if {[info exists clock_ports($net)]} {
        return $clock_ports($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set port [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set port [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_ports($net) $port
    return $port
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

# Group the scan flops by clock: chain 0 takes the pclk registers, the other
# chains share the clk registers
set flops {pclk {} clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $clock]} {
        utl::error FLW 940 "Scan flop [$inst getName] is clocked from '$clock', not from clk or pclk."
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
}

# Cut the clk registers into columns of equal count, one a chain, from west
# to east. Each chain runs north along the west half of its column and back
# south along the east half, so that both ends lie near the scan pins on the
# south edge.
set order [dict create 0 [dict get $flops pclk]]
set columns [expr {$chains - 1}]
set sorted [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $sorted]
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    dict set order [expr {$column + 1}] [lrange $sorted $first $last]
}
dict for {chain members} $order {
    set half [expr {[llength $members] / 2}]
    set by_x [lsort -integer -index 1 $members]
    set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    dict set order $chain [concat $north $south]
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

    foreach member $members {
        set inst [lindex $member 0]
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
    utl::info FLW 941 "Scan chain $chain: [llength $members] flops."
}
