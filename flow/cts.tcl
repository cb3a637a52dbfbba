# Ulva-TKA clock tree completion

# Time the ports from the mean clock arrival of the built tree. The flow has
# dropped SDC_FILE by now, so the settings pass the path under their own name.
set ::clock_tree_built 1
source $::env(ULVA_FLOW_SDC)

# Return the rising-edge arrival at a pin in ps, midway between early and late
proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    expr {($early + $late) / 2.0 * 1e12}
}

# Delay the macro clock pins that arrive well before the registers. The
# tree builder reaches a macro's clock pin, far from any register, by fewer
# levels than the registers, and in one of two runs it clocked the KV banks
# 30 to 56 ps before the gather branch's mean. Each pin that arrives more
# than MACRO_CLOCK_EARLY ps before the mean of the core clock's registers
# gets a buffer between it and its leaf, up to MACRO_CLOCK_BUFFERS of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set added 0
for {set round 0} {$round < $::env(MACRO_CLOCK_BUFFERS)} {incr round} {
    estimate_parasitics -placement
    set total 0.0
    set count 0
    set macro_pins {}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[$inst isBlock]} {
            lappend macro_pins [list $pin $inst]
        } else {
            set total [expr {$total + [clock_arrival $pin]}]
            incr count
        }
    }
    set mean [expr {$total / $count}]
    set early {}
    foreach entry $macro_pins {
        lassign $entry pin inst
        set arrival [clock_arrival $pin]
        if {$arrival < $mean - $::env(MACRO_CLOCK_EARLY)} {
            lappend early [list [$inst findITerm [get_name $pin]] $arrival]
        }
        if {$round == 0} {
            utl::info FLW 986 [format "Clock pin %s/%s arrives at %.1f ps, the registers' mean at %.1f ps." \
                [$inst getName] [get_name $pin] $arrival $mean]
        }
    }
    if {[llength $early] == 0} {
        break
    }
    foreach entry $early {
        lassign $entry iterm arrival
        set leaf [$iterm getNet]
        set name "macro_clock_delay_$added"
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $leaf
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        incr added
        utl::info FLW 987 [format "Clock pin %s/%s at %.1f ps: buffer %s added." \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] $arrival $name]
    }
}
utl::info FLW 988 "Added $added buffers ahead of early macro clock pins."

# Balance the register leaves on the placement estimate. Both corners are
# loaded here, so a sink's arrival lies midway between its early arrival at
# FF and its late one at SS.
source $::env(ULVA_FLOW_DIR)/clock_balance.tcl
estimate_parasitics -placement
set setup [worst_slack -max]
balance_clock_leaves [clock_balance_sinks] $::env(CLOCK_TREE_WINDOW) $::env(CLOCK_ECO_SLEW) [expr {$setup - 10.0}] \
    $::env(CLOCK_ECO_STEPS) 0 "Clock tree"
detailed_placement

# Repair setup and hold on the tree, then legalize the new cells
estimate_parasitics -placement
repair_timing_helper
eliminate_dead_logic
align_sorter_pairs
pad_sorter_cells
detailed_placement
check_placement -verbose

# Report timing and the tree
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/4_cts_timing.rpt
report_tns -max -digits 1 >> $reports/4_cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.rpt
report_tns -min -digits 1 >> $reports/4_cts_timing.rpt
report_clock_skew -digits 1 >> $reports/4_cts_timing.rpt
report_clock_skew -hold -digits 1 >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/4_cts_paths.rpt
