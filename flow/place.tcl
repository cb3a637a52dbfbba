# Ulva-TKA placement checks and reports

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set failures {}

# Run a command and return what it printed
proc captured {command} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} message]
    set text [utl::redirectStringEnd]
    if {$failed} {
        append text "\nError: $message"
    }
    return $text
}

# Return the ports of a stream in one direction
proc stream_ports {pattern direction} {
    set ports {}
    foreach port [get_ports $pattern] {
        if {[get_property $port direction] eq $direction} {
            lappend ports $port
        }
    }
    return $ports
}

# Report setup timing at the slow corner with ideal clocks
estimate_parasitics -placement
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
utl::info FLW 930 [format "Worst setup slack %.1f ps, total negative slack %.1f ps." $worst $total]
report_worst_slack -max -digits 1 > $reports/3_placed_slack.rpt
report_tns -digits 1 >> $reports/3_placed_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $reports/3_placed_slack.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {fanout capacitance slew} > $reports/3_placed_paths.rpt

# Report the worst path of each stream, in and out
set report [open $reports/3_placed_ports.rpt w]
foreach stream {q_* win_* res_* apb_* scan_*} {
    foreach direction {input output} {
        set ports [stream_ports $stream $direction]
        if {$ports eq {}} {
            continue
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set text [captured [list report_checks -path_delay max $side $ports -format end -digits 1]]
        puts $report "$stream ${direction}s\n$text"
        foreach line [split $text \n] {
            if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)} $line -> required arrival slack]} {
                utl::info FLW 931 "Worst $direction path of $stream: slack $slack ps."
                break
            }
        }
    }
}
close $report

# Every endpoint must be timed under the flow constraints
set text [captured {check_setup -unconstrained_endpoints -no_clock}]
puts $text
if {[regexp {There (is|are) [0-9]+ } $text]} {
    lappend failures "The flow constraints leave endpoints or registers untimed."
}

# The placement must be legal, macros included
if {[catch {check_placement -verbose} faults] || ([string is integer -strict $faults] && $faults > 0)} {
    lappend failures "Placement is not legal: $faults"
}

# Every supply pin must be on its net, and each net must reach its pins
global_connect
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "Supply $net: $message"
    }
}

# Every name in the flow constraints and in the two sign-off modes must
# match, and every endpoint must be timed in each. The first new mode takes
# the place of the loaded constraints, so this comes last.
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode {flow func shift} {
    set_mode $mode
    set text [captured [list read_sdc $::env(ULVA_HOME)/constraints/ulva_tka_$mode.sdc]]
    puts $text
    foreach line [split $text \n] {
        if {[regexp {STA-0366|STA-0471|not found|Error} $line]} {
            lappend failures "Mode $mode: $line"
        }
    }
    define_scene $mode -mode $mode -liberty $libraries
    set text [captured {check_setup -unconstrained_endpoints -no_clock -verbose}]
    puts $text
    if {[regexp {There (is|are) [0-9]+ } $text]} {
        lappend failures "The constraints of mode $mode leave endpoints or registers untimed."
    }
}

foreach failure $failures {
    utl::warn FLW 932 $failure
}
if {$failures ne {}} {
    utl::error FLW 933 "[llength $failures] placement checks failed."
}
