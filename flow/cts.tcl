# Ulva-TKA clock tree completion

# Time the ports from the mean clock arrival of the built tree. The flow has
# dropped SDC_FILE by now, so the settings pass the path under their own name.
set ::clock_tree_built 1
source $::env(ULVA_FLOW_SDC)

# Size up the leaf buffers of the result port registers. These registers
# sit at the far end of the PV branch, behind a clock gate and its own
# subtree, and two of them arrived 56 ps after the mean of all port
# registers (signoff-8), where 5% of the period (46.9 ps) is allowed.
set block [ord::get_db_block]
set leaves [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match res_* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set register NULL
    for {set step 0} {$step < 6 && $net ne "NULL"} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            set register $inst
            break
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    if {$register eq "NULL"} {
        continue
    }
    set clock_net [[$register findITerm CLK] getNet]
    set leaf [[$clock_net getFirstOutput] getInst]
    if {[string match BUF* [[$leaf getMaster] getName]]} {
        dict set leaves [$leaf getName] $leaf
    }
}
set resized 0
foreach name [dict keys $leaves] {
    if {[[[dict get $leaves $name] getMaster] getName] in $::env(PORT_LEAF_FROM)} {
        replace_cell $name $::env(PORT_LEAF_TO)
        incr resized
    }
}
utl::info FLW 980 "Sized up $resized of [dict size $leaves] leaf buffers of result port registers to $::env(PORT_LEAF_TO)."

# Take out the root buffer of a clock gate's subtree above those leaves, so
# that the gate drives its few leaves itself. The root adds a level that
# the registers without a gate don't have, and with it the result port
# registers behind a gate still arrived 47.2 ps after the mean.
set roots [dict create]
foreach name [dict keys $leaves] {
    set leaf [$block findInst $name]
    set root [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$root eq "NULL"} {
        continue
    }
    set root [$root getInst]
    if {![string match BUF* [[$root getMaster] getName]]} {
        continue
    }
    set gate [[[$root findITerm A] getNet] getFirstOutput]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
        dict set roots [$root getName] $root
    }
}
set gates [dict create]
foreach name [dict keys $roots] {
    set root [dict get $roots $name]
    set input [[$root findITerm A] getNet]
    set gate [[$input getFirstOutput] getInst]
    dict set gates [$gate getName] $gate
    set output [[$root findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $root} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $output
}
utl::info FLW 981 "Took out [dict size $roots] subtree roots above the result port registers' leaves."

# Size those clock gates up to drive the leaves, keeping their threshold
# voltage. A drive-1 gate took 71 ps to drive them (signoff-9).
foreach name [dict keys $gates] {
    set master [[[dict get $gates $name] getMaster] getName]
    regsub {^ICGx[0-9]+} $master $::env(PORT_GATE_SIZE) wanted
    replace_cell $name $wanted
    utl::info FLW 982 "Clock gate $name sized from $master to $wanted."
}

# Repair setup and hold on the tree, then legalize the new cells
estimate_parasitics -placement
repair_timing_helper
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
