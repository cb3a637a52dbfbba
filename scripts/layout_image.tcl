# Ulva-TKA layout picture

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layers, the cells and the macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}

# Read the layout
puts "Reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)

# Outline the unit fences, which the flow takes away before the clock tree
# is built, with the boxes of the flow settings. The outlines are drawn on
# the Pad layer, which the block does not use, in this session only.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer Pad]
set outline [odb::dbNet_create $block fence_outline]
$outline setSpecial
set wire [odb::dbSWire_create $outline ROUTED]
set edge [expr {round(1.2 * $dbu)}]
set fences 0
set settings [open $::env(FLOW_CONFIG)]
foreach line [split [read $settings] \n] {
    if {![regexp {^export (SORTER|ESTIMATOR|PV)_REGION = (.*)$} $line -> unit boxes]} {
        continue
    }
    foreach {left bottom right top} [lmap value $boxes {expr {round($value * $dbu)}}] {
        odb::dbSBox_create $wire $layer $left $bottom $right [expr {$bottom + $edge}] STRIPE
        odb::dbSBox_create $wire $layer $left [expr {$top - $edge}] $right $top STRIPE
        odb::dbSBox_create $wire $layer $left $bottom [expr {$left + $edge}] $top STRIPE
        odb::dbSBox_create $wire $layer [expr {$right - $edge}] $bottom $right $top STRIPE
    }
    incr fences
}
close $settings
if {$fences != 3} {
    error "expected the three fence boxes in $::env(FLOW_CONFIG), found $fences"
}

# Draw the routed layout without the supply mesh above M7, which would
# hide the signal wires
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
