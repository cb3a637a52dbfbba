# Ulva-TKA clock branch report

# Read one corner's libraries and the layout with its parasitics
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
puts $report "Clock branches at the $::env(CORNER) corner, from $::env(DEF) and $::env(SPEF)"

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

# Return the rising-edge arrival at a pin in ps, midway between early and late
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    expr {($early + $late) / 2.0 * 1e12}
}

# Collect the register clock pins by branch, and the macro clock pins apart
set branches {}
set macros {}
foreach clock {clk pclk} {
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set name [get_full_name [$pin instance]]
        set inst [$block findInst $name]
        set net [[$inst findITerm [get_name $pin]] getNet]
        lassign [clock_source $net] port branch
        if {[$inst isBlock]} {
            lappend macros [list "$name/[get_name $pin]" $branch [arrival $pin]]
        } else {
            dict lappend branches $branch [arrival $pin]
        }
    }
}

# Report insertion delay and skew of each branch
puts $report [format "\n%-20s %7s %9s %9s %9s %9s" branch sinks "min ps" "mean ps" "max ps" "skew ps"]
set all_clk {}
foreach branch [lsort [dict keys $branches]] {
    set times [dict get $branches $branch]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-20s %7d %9.1f %9.1f %9.1f %9.1f" $branch [llength $times] $low $mean $high [expr {$high - $low}]]
    if {$branch ne "pclk"} {
        lappend all_clk {*}$times
    }
}
set low [tcl::mathfunc::min {*}$all_clk]
set high [tcl::mathfunc::max {*}$all_clk]
puts $report [format "%-20s %7d %9.1f %9.1f %9.1f %9.1f" "clk, all branches" [llength $all_clk] $low \
    [expr {[tcl::mathop::+ {*}$all_clk] / [llength $all_clk]}] $high [expr {$high - $low}]]

# Report the macro clock pins
puts $report [format "\n%-44s %-20s %9s" "macro clock pin" branch "ps"]
foreach macro [lsort -index 0 $macros] {
    puts $report [format "%-44s %-20s %9.1f" {*}$macro]
}

# Count scan neighbours that share a clock net or a branch
set pairs 0
set same_net 0
set same_branch 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SI] getNet]
    set driver ""
    while {$net ne "NULL" && $driver eq ""} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} {
                continue
            }
            set source [$iterm getInst]
            if {[string match SDFH* [[$source getMaster] getName]]} {
                set driver $source
            } elseif {[regexp {^(BUF|HB)} [[$source getMaster] getName]]} {
                set next [[$source findITerm A] getNet]
            }
        }
        set net $next
    }
    if {$driver eq ""} {
        continue
    }
    incr pairs
    set net [[$inst findITerm CLK] getNet]
    set driver_net [[$driver findITerm CLK] getNet]
    if {$net eq $driver_net} {
        incr same_net
    }
    if {[lindex [clock_source $net] 1] eq [lindex [clock_source $driver_net] 1]} {
        incr same_branch
    }
}
puts $report "\nScan neighbours: $pairs pairs, $same_net on one clock net, $same_branch on one branch"
close $report
puts "Clock branch report in $::env(REPORT)"
