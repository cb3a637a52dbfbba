# Ulva-TKA clock leaf balancing

# Clock buffer sizes, weakest first
set ::clock_buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
    BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# Return the register clock pins of clk, the macros' left out, each with the
# clock buffers on its path from the leaf up to the port. Clock gates are
# passed through and never resized.
proc clock_balance_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {[$inst isBlock]} {
            continue
        }
        set chain {}
        set iterm [$inst findITerm [get_name $pin]]
        while {$iterm ne "NULL"} {
            set driver "NULL"
            foreach other [[$iterm getNet] getITerms] {
                if {[$other getIoType] eq "OUTPUT"} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set iterm [$driver findITerm CLK]
            } elseif {[string match BUF* $master]} {
                lappend chain $driver
                set iterm [$driver findITerm A]
            } else {
                break
            }
        }
        lappend sinks [list [lindex [$pin vertices] 0] [$inst getName] $chain]
    }
    return $sinks
}

# Return each sink's clock arrival in ps, midway between early and late,
# and the largest slew among them in ps
proc clock_balance_sweep {sinks} {
    set arrivals {}
    set slew 0.0
    foreach sink $sinks {
        set vertex [lindex $sink 0]
        set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
        set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
        lappend arrivals [expr {($early + $late) * 5e11}]
        set slew [expr {max($slew, [$vertex slew rise max] * 1e12)}]
    }
    list $arrivals $slew
}

# Return the clock arrivals in ps of the sinks at the given indices
proc clock_balance_cone {sinks indices} {
    set arrivals {}
    foreach index $indices {
        set vertex [lindex $sinks $index 0]
        set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
        set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
        lappend arrivals [expr {($early + $late) * 5e11}]
    }
    return $arrivals
}

# Return the picoseconds by which the arrivals lie outside the window
proc clock_balance_cost {arrivals low high} {
    set cost 0.0
    foreach arrival $arrivals {
        if {$arrival < $low} {
            set cost [expr {$cost + $low - $arrival}]
        } elseif {$arrival > $high} {
            set cost [expr {$cost + $arrival - $high}]
        }
    }
    return $cost
}

# Return the start of the window of the given width that leaves the least
# time outside it. Time late counts three times, since a late sink can only
# be pulled in by stronger buffers above it, while an early one can be held
# back at its own leaf.
proc clock_balance_window {arrivals width} {
    set sorted [lsort -real $arrivals]
    set best_low [lindex $sorted 0]
    set best_cost {}
    for {set low [lindex $sorted 0]} {$low + $width <= [lindex $sorted end] + 0.5} {set low [expr {$low + 0.5}]} {
        set cost 0.0
        foreach arrival $sorted {
            if {$arrival < $low} {
                set cost [expr {$cost + $low - $arrival}]
            } elseif {$arrival > $low + $width} {
                set cost [expr {$cost + 3.0 * ($arrival - $low - $width)}]
            }
        }
        if {$best_cost eq {} || $cost < $best_cost} {
            set best_cost $cost
            set best_low $low
        }
    }
    return $best_low
}

# Buffer sizes that share one input pin, so that a cell resized among them
# in place keeps its routed input wire
set ::clock_buffer_same_input {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# Return the routed length in um of a buffer's net on the given pin
proc clock_balance_length {buffer pin} {
    set net [[$buffer findITerm $pin] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Return whether a buffer may be resized from one size to another on a
# routed layout. Its output net is routed again, and its input net too
# unless both sizes share the input pin. A long net routed anew moves every
# sink below it by a few ps, more than timing can foresee, so only nets up
# to the limit in um are routed again. A limit of 0 allows every move.
proc clock_balance_allowed {buffer from to limit} {
    if {$limit <= 0} {
        return 1
    }
    if {[clock_balance_length $buffer Y] > $limit} {
        return 0
    }
    if {$from in $::clock_buffer_same_input && $to in $::clock_buffer_same_input} {
        return 1
    }
    expr {[clock_balance_length $buffer A] <= $limit}
}

# Resize clock buffers, one step at a time, until the sinks fit a window of
# the given width in ps. The buffers anywhere above a late sink, and the
# leaf buffer and its parent of an early one, are tried a size up and down.
# Each step is the
# move that most reduces the time outside the window, and it is kept only
# where the sinks' slew stays within the limit and setup within its floor.
# On a routed layout, a move must leave only nets up to net_limit um to be
# routed again. Returns the resized cells with their first and last masters.
proc balance_clock_leaves {sinks width slew_limit setup_floor max_steps net_limit label {low {}}} {
    set sizes $::clock_buffer_sizes
    lassign [clock_balance_sweep $sinks] arrivals slew
    if {$low eq {}} {
        set low [clock_balance_window $arrivals $width]
    }
    set high [expr {$low + $width}]
    set cost [clock_balance_cost $arrivals $low $high]
    set slew_limit [expr {max($slew_limit, $slew)}]
    utl::info FLW 990 [format "%s: sinks at %.1f to %.1f ps, window %.1f to %.1f ps, %.1f ps outside, slew %.1f ps." \
        $label [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $low $high $cost $slew]
    set cones [dict create]
    set parents [dict create]
    set index 0
    foreach sink $sinks {
        set chain [lindex $sink 2]
        foreach buffer $chain parent [lrange $chain 1 end] {
            dict lappend cones $buffer $index
            if {$parent ne {}} {
                dict set parents $buffer $parent
            }
        }
        incr index
    }
    set resized [dict create]
    set refused [dict create]
    for {set step 0} {$step < $max_steps && $cost > 0.0} {incr step} {

        # Collect the buffers behind sinks outside the window: every buffer
        # above a late sink, and the leaf buffer and its parent of an early
        # one. Each is tried a size up and a size down, since a smaller
        # buffer is not always the slower one at a light load.
        set weights [dict create]
        foreach sink $sinks arrival $arrivals {
            set chain [lindex $sink 2]
            if {$arrival > $high} {
                foreach buffer $chain {
                    dict incr weights $buffer [expr {int(ceil($arrival - $high))}]
                }
            } elseif {$arrival < $low} {
                foreach buffer [lrange $chain 0 1] {
                    dict incr weights $buffer [expr {int(ceil($low - $arrival))}]
                }
            }
        }
        set candidates {}
        foreach {buffer weight} [lrange [lsort -stride 2 -index 1 -integer -decreasing $weights] 0 119] {
            set index [lsearch -exact $sizes [[$buffer getMaster] getName]]
            if {$index < 0} {
                continue
            }
            foreach next [list [expr {$index + 1}] [expr {$index - 1}]] {
                if {$next < 0 || $next >= [llength $sizes] || [dict exists $refused "$buffer $next"]} {
                    continue
                }
                if {![clock_balance_allowed $buffer [lindex $sizes $index] [lindex $sizes $next] $net_limit]} {
                    continue
                }
                lappend candidates [list $buffer [lindex $sizes $index] [lindex $sizes $next]]
            }
        }
        if {$candidates eq {}} {
            break
        }

        # Try each and keep the best. A trial times only the sinks below the
        # buffer's parent, whose load changes too; the chosen move is timed
        # again in full.
        set best {}
        set best_cost $cost
        foreach candidate $candidates {
            lassign $candidate buffer from to
            if {[dict exists $parents $buffer]} {
                set cone [dict get $cones [dict get $parents $buffer]]
            } else {
                set cone [dict get $cones $buffer]
            }
            set old_arrivals [lmap index $cone {lindex $arrivals $index}]
            replace_cell [$buffer getName] $to
            set new_arrivals [clock_balance_cone $sinks $cone]
            set trial_slew 0.0
            foreach index $cone {
                set trial_slew [expr {max($trial_slew, [[lindex $sinks $index 0] slew rise max] * 1e12)}]
            }
            replace_cell [$buffer getName] $from
            set trial_cost [expr {$cost - [clock_balance_cost $old_arrivals $low $high] +
                                  [clock_balance_cost $new_arrivals $low $high]}]
            if {[info exists ::env(CLOCK_BALANCE_DEBUG)]} {
                puts [format "  try %s %s->%s cost %.1f slew %.1f" [$buffer getName] $from $to $trial_cost $trial_slew]
            }
            if {$trial_slew > $slew_limit} {
                dict set refused "$buffer [lsearch -exact $sizes $to]" 1
                continue
            }
            if {$trial_cost < $best_cost - 0.05} {
                set best $candidate
                set best_cost $trial_cost
            }
        }
        if {$best eq {}} {
            break
        }
        lassign $best buffer from to
        replace_cell [$buffer getName] $to
        set setup [worst_slack -max]
        if {$setup < $setup_floor} {
            replace_cell [$buffer getName] $from
            dict set refused "$buffer [lsearch -exact $sizes $to]" 1
            utl::info FLW 991 [format "%s: %s to %s refused, setup %.1f ps." $label [$buffer getName] $to $setup]
            continue
        }
        lassign [clock_balance_sweep $sinks] trial_arrivals trial_slew
        set trial_cost [clock_balance_cost $trial_arrivals $low $high]
        if {$trial_cost >= $cost || $trial_slew > $slew_limit} {
            replace_cell [$buffer getName] $from
            dict set refused "$buffer [lsearch -exact $sizes $to]" 1
            utl::info FLW 994 [format "%s: %s to %s refused, %.1f ps outside in full." $label [$buffer getName] $to $trial_cost]
            continue
        }
        set arrivals $trial_arrivals
        set slew $trial_slew
        set cost $trial_cost
        if {![dict exists $resized $buffer]} {
            dict set resized $buffer [list $from $to]
        } else {
            dict set resized $buffer [list [lindex [dict get $resized $buffer] 0] $to]
        }
        utl::info FLW 992 [format "%s: %s %s to %s, sinks %.1f to %.1f ps, %.1f ps outside, setup %.1f ps." \
            $label [$buffer getName] $from $to [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] $cost $setup]
    }

    # Drop cells that ended at their first size
    dict for {buffer masters} $resized {
        if {[lindex $masters 0] eq [lindex $masters 1]} {
            dict unset resized $buffer
        }
    }
    utl::info FLW 993 [format "%s: %d buffers resized, sinks at %.1f to %.1f ps, slew %.1f ps." $label \
        [dict size $resized] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $slew]
    set ::clock_balance_low $low
    return $resized
}
