# Ulva-TKA synthesis

lassign $argv result_dir keys_per_cycle threads rtl_dir
set tools_dir [file dirname [info script]]
set project_dir [file dirname $tools_dir]
set platform_dir $::env(PLATFORM_DIR)

set_thread_count $threads
source $tools_dir/synth_libraries.tcl

# Read the layers and cells for the wire estimate
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
}
flow_source $platform_dir/setRC.tcl

# Keep out the weak cells that the platform bars, plain flops without a scan
# twin, latches, scan flops (swapped in after the floorplan) and RVT logic.
# The one clock gate that synthesis adds must stay free.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its RTL name and polarity, and every macro
# even where the logic around it is not yet written.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers

# Gate enabled register banks below the root gates
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

read_rtl -top ulva_tka -parameter KEYS_PER_CYCLE=$keys_per_cycle -ignore_assertions [glob $rtl_dir/*.v]
read_sdc -read_dir /opt/signoff $project_dir/constraints/ulva_tka_flow.sdc

# Port budgets count from the mean clock arrival at the registers, so the
# ports must not lose the insertion delay that synthesis would assume.
set_clock_latency 0 [all_clocks]

# Build for a late derate 5% above that of the layout, as room for the wires
# and buffers that placement adds.
set_timing_derate -late -cell_delay 1.10

synthesize -effort high -stages $result_dir/stages

# Write the netlist and what the equivalence check needs
write_netlist $result_dir/synth.v
write_hints $result_dir/hints
write_register_record -flat $result_dir/registers.tsv

# Report
report_results > $result_dir/synth_results.txt
report_estimate > $result_dir/synth_estimate.txt
report_cell_usage -flat > $result_dir/synth_cells.txt
