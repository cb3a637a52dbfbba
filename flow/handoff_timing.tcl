# Ulva-TKA timing view

# Read one corner's libraries and the final layout
foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# Read the hand-off constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# Report the worst slack
puts "Timing the $::env(CORNER) corner"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing model and the constraints as read
write_timing_model -library_name ulva_tka_$::env(CORNER) -cell_name ulva_tka $::env(LIBERTY_OUT)
write_sdc -digits 6 $::env(WRITTEN_SDC)

# The port delays count from a register inside the block, which a top that
# holds the timing model can't name. Count them from the clock ports with
# this corner's clock arrival at that register folded in, so each corner
# gets an SDC of its own.
set written [open $::env(WRITTEN_SDC)]
set handoff [open $::env(SDC_OUT) w]
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set moved 0
while {[gets $written line] >= 0} {
    if {[regexp $pattern $line - command direction delay options reference ports]} {
        set side [expr {[string match "* -max *" " $options "] ? "max" : "min"}]
        set arrival [get_property [get_pins $reference] arrival_${side}_rise]
        if {$direction eq "input"} {
            set delay [expr {$delay + $arrival}]
        } else {
            set delay [expr {$delay - $arrival}]
        }
        set line [format "%s %.6f %s %s" $command $delay $options $ports]
        incr moved
    } elseif {[string match "*-reference_pin*" $line]} {
        error "unexpected reference pin in: $line"
    }
    puts $handoff $line

    # State the cell libraries' units. A session whose first library is in
    # ns then warns, where it would otherwise read every figure 1,000 times
    # too large.
    if {[string match "current_design *" $line]} {
        puts $handoff "set_units -time ps -capacitance fF"
    }
}
close $written
close $handoff
puts "Counted $moved port delays from the clock ports"
