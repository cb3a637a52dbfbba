# Ulva-TKA unit regions

set block [ord::get_db_block]

# Return a unit's registers and the gates whose every load lies in the unit.
# The netlist is flat, and only registers keep their module's name, so the
# gates are found as the fan-in cones of the registers. Clock, scan and
# reset trees stay outside, as do gates shared with other units.
proc unit_cells {block prefix} {
    set members [dict create]
    set work {}
    foreach inst [$block getInsts] {
        if {[string match "${prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
            dict set members [$inst getName] $inst
            lappend work $inst
        }
    }
    while {[llength $work] > 0} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
                continue
            }
            set driver NULL
            set loads {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                } else {
                    lappend loads [[$other getInst] getName]
                }
            }
            if {$driver eq "NULL" || [dict exists $members [$driver getName]] || [[$driver getMaster] isSequential]} {
                continue
            }
            set inside 1
            foreach output [$driver getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                foreach other [[$output getNet] getITerms] {
                    if {![$other isOutputSignal] && ![dict exists $members [[$other getInst] getName]]} {
                        set inside 0
                    }
                }
            }
            if {$inside && [llength [$driver getMaster]] > 0 && [[$driver getMaster] getType] eq "CORE"} {
                dict set members [$driver getName] $driver
                lappend work $driver
            }
        }
    }
    return [dict values $members]
}

# Fence a unit's cells into boxes given in microns
proc fence_unit {block name prefix boxes} {
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    foreach {left bottom right top} $boxes {
        lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}] left bottom right top
        odb::dbBox_create $region $left $bottom $right $top
    }
    set cells [unit_cells $block $prefix]
    foreach inst $cells {
        $region addInst $inst
    }
    utl::info FLW 960 "Region $name holds [llength $cells] cells of $prefix in ($boxes) um."
}

fence_unit $block sorter u_sorter. $::env(SORTER_REGION)
fence_unit $block estimator u_estimator. $::env(ESTIMATOR_REGION)
fence_unit $block pv u_pv. $::env(PV_REGION)
