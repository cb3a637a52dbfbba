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

# Draw the routed layout without the supply mesh above M7, which would
# hide the signal wires
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width $::env(IMAGE_WIDTH) {*}$hidden $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
