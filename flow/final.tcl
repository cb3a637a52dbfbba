# Ulva-TKA final report

# Report timing on the extracted parasitics
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/6_final_timing.rpt
report_tns -max -digits 1 >> $reports/6_final_timing.rpt
report_worst_slack -min -digits 1 >> $reports/6_final_timing.rpt
report_tns -min -digits 1 >> $reports/6_final_timing.rpt
report_clock_skew -digits 1 >> $reports/6_final_timing.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/6_final_paths.rpt
report_design_area >> $reports/6_final_timing.rpt

# Static IR drop at the slow corner, on both rails
set corner WC
set scene [sta::find_scene $corner]
set supply $::env(WC_VOLTAGE)
set limit_percent 2.0
set report [open $reports/6_ir_drop.rpt w]

# Read the workload's activity of the full-load window. Without it the drop
# rests on the default activity, which can read several millivolts away from
# the sign-off figure, so the report says which one was used.
set saif [expr {[info exists ::env(ULVA_WORKLOAD_SAIF)] ? $::env(ULVA_WORKLOAD_SAIF) : ""}]
if {$saif ne "" && [file exists $saif]} {
    read_saif -scope $::env(ULVA_WORKLOAD_SCOPE) $saif
    set activity "workload, $saif"
} else {
    utl::warn FLW 970 "No workload activity file (ULVA_WORKLOAD_SAIF '$saif'), so the drop uses the default activity."
    set activity "default, no workload activity file"
}
puts $report "Corner $corner, supply $supply V, activity: $activity"

# Count the annotated pins. A file written from another netlist can match
# few pins, and the rest then take the default activity without a message.
report_activity_annotation > $reports/6_ir_activity.rpt
set stream [open $reports/6_ir_activity.rpt]
set annotation [string trim [read $stream]]
close $stream
regsub -all {\s+} $annotation " " annotation
utl::info FLW 973 "Activity sources of the pins: $annotation"
puts $report "Activity sources of the pins: $annotation"
if {$saif ne "" && ![regexp {saif [1-9]} $annotation]} {
    utl::warn FLW 974 "The workload activity annotated no pin under scope $::env(ULVA_WORKLOAD_SCOPE)."
}

# Add the specification's power estimate to each macro's own power, which
# the analysis would otherwise take from the macro's Liberty view alone
set macro_milliwatts {fakeram7_256x256 8.0 fakeram7_64x256 4.0 fakeregfile_64x64 3.0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_milliwatts $master]} {
        continue
    }
    set name [$inst getName]
    set own [lindex [sta::instance_power [get_cells $name] $scene] 3]
    set total [expr {$own + [dict get $macro_milliwatts $master] * 1e-3}]
    set_pdnsim_inst_power -inst $name -power $total -corner $corner
    puts $report [format "Macro %s (%s): %.2f mW of its own and %.1f mW stated" $name $master [expr {$own * 1e3}] \
        [dict get $macro_milliwatts $master]]
}

# Solve each rail, and find its worst cell terminal in the voltage file
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $voltage -corner $corner
    set voltages $reports/6_ir_$net.csv
    analyze_power_grid -net $net -corner $corner -voltage_file $voltages

    set worst_drop -1.0
    set stream [open $voltages]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] inst terminal layer x y node_voltage
        set drop [expr {abs($voltage - $node_voltage)}]
        if {$drop > $worst_drop} {
            set worst_drop $drop
            set worst [list $inst $x $y $layer]
        }
    }
    close $stream
    if {$worst_drop < 0} {
        utl::error FLW 971 "The voltage file of $net holds no node."
    }

    lassign $worst inst x y layer
    set percent [expr {100.0 * $worst_drop / $supply}]
    set line [format "%s worst drop %.2f mV (%.2f%%, limit %.1f%%) at %s (%s, %s) on %s" \
        $net [expr {$worst_drop * 1e3}] $percent $limit_percent $inst $x $y $layer]
    utl::info FLW 972 $line
    puts $report $line
}
close $report
