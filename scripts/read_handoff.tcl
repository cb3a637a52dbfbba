# Ulva-TKA hand-off reading

set platform $::env(FLOW_HOME)/platforms/asap7
set views $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set view $::env(VIEW)
set work $::env(WORK_DIR)
set sdc [expr {[info exists ::env(HANDOFF_SDC)] ? $::env(HANDOFF_SDC) : "$views/ulva_tka_$corner.sdc"}]
set macros {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64}
puts "Reading the $view view at $corner"

# Read the layers, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}

# Read the corner's cell and macro timing. The kit's cells put timing
# groups on some output pins, which the timer ignores with a warning each.
suppress_message STA 1212
foreach vt {LVT SLVT RVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
        SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

if {$view eq "model"} {
    # Read the abstract and the timing model
    read_lef $views/ulva_tka.lef
    read_liberty $views/ulva_tka_$corner.lib

    # Wrap the block in a top whose ports carry the block's names
    set ports {}
    foreach pin [get_lib_pins ulva_tka/*] {
        set name [get_full_name $pin]
        regsub {^[^/]*/} $name {} name
        set direction [get_property $pin direction]
        if {![regexp {^(\w+)\[(\d+)\]$} $name - base bit]} {
            dict set ports $name [list $direction -1]
        } elseif {![dict exists $ports $base] || $bit > [lindex [dict get $ports $base] 1]} {
            dict set ports $base [list $direction $bit]
        }
    }
    set declarations {}
    set connections {}
    dict for {name port} $ports {
        lassign $port direction high
        set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
        lappend declarations "    $direction $range$name"
        lappend connections "        .$name\($name\)"
    }
    set wrapper [open $work/handoff_top.v w]
    puts $wrapper "module handoff_top (\n[join $declarations ",\n"]\n);\n"
    puts $wrapper "    ulva_tka u_block (\n[join $connections ",\n"]\n    );\n\nendmodule"
    close $wrapper
    puts "Wrapped [dict size $ports] ports of the model"
    read_verilog $work/handoff_top.v
    link_design handoff_top
} else {
    # Read the netlist and the extracted parasitics
    read_verilog $views/ulva_tka.v
    link_design ulva_tka
    read_spef $views/ulva_tka_$corner.spef
}

# Read the hand-off constraints without the sign-off helpers
puts "Reading $sdc"
read_sdc $sdc
if {[info commands at_mean_arrival] ne ""} {
    error "the sign-off helpers were loaded"
}

# Report the worst slack of each stream's inputs and outputs
proc worst_slack {delay direction ports} {
    set ends [find_timing_paths -$direction [get_ports $ports] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return "unconstrained"
    }
    format %.1f [get_property [lindex $ends 0] slack]
}

set streams {
    query {q_valid q_data[*]} q_ready
    window {win_valid win_addr[*] win_data[*]} win_ready
    result res_ready {res_valid res_data[*] res_side[*]}
    apb {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} {apb_prdata[*] apb_pready apb_pslverr}
}
puts [format "slack %-8s %-6s %10s %10s" stream side setup hold]
foreach {stream inputs outputs} $streams {
    foreach side {in out} ports [list $inputs $outputs] {
        set direction [expr {$side eq "in" ? "from" : "to"}]
        puts [format "slack %-8s %-6s %10s %10s" $stream $side \
            [worst_slack max $direction $ports] [worst_slack min $direction $ports]]
    }
}

# Report the clock arrival at the registers, inside the model too
foreach clock {clk pclk} {
    report_clock_latency -clock $clock -include_internal_latency -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
