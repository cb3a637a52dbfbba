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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set edge [expr {round(1.2 * $dbu)}]

# Draw a box as four edges just inside it
proc draw_frame {wire layer left bottom right top} {
    global edge
    odb::dbSBox_create $wire $layer $left $bottom $right [expr {$bottom + $edge}] STRIPE
    odb::dbSBox_create $wire $layer $left [expr {$top - $edge}] $right $top STRIPE
    odb::dbSBox_create $wire $layer $left $bottom [expr {$left + $edge}] $top STRIPE
    odb::dbSBox_create $wire $layer [expr {$right - $edge}] $bottom $right $top STRIPE
}

# Outline the unit fences, which the flow takes away before the clock tree
# is built, with the boxes of the flow settings. The outlines are drawn on
# the Pad layer, which the block does not use, in this session only.
set fence_net [odb::dbNet_create $block fence_outline]
$fence_net setSpecial
set fence_wire [odb::dbSWire_create $fence_net ROUTED]
set fences 0
set settings [open $::env(FLOW_CONFIG)]
foreach line [split [read $settings] \n] {
    if {![regexp {^export (SORTER|ESTIMATOR|PV)_REGION = (.*)$} $line -> unit boxes]} {
        continue
    }
    foreach {left bottom right top} [lmap value $boxes {expr {round($value * $dbu)}}] {
        draw_frame $fence_wire [$tech findLayer Pad] $left $bottom $right $top
    }
    incr fences
}
close $settings
if {$fences != 3} {
    error "expected the three fence boxes in $::env(FLOW_CONFIG), found $fences"
}

# Outline every macro on M6, above the fill of their M4 obstructions. The
# banks of a column abut, and without a frame they read as one macro.
set macro_net [odb::dbNet_create $block macro_outline]
$macro_net setSpecial
set macro_wire [odb::dbSWire_create $macro_net ROUTED]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        draw_frame $macro_wire [$tech findLayer M6] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr macros
    }
}
if {$macros != 7} {
    error "expected seven macros in $::env(LAYOUT_DEF), found $macros"
}

# Mark each spare-cell group with a filled square on M3, drawn green, which
# stands out from the grey cells and the fences
set spare_net [odb::dbNet_create $block spare_marks]
$spare_net setSpecial
set spare_wire [odb::dbSWire_create $spare_net ROUTED]
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict lappend groups $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
set margin [expr {round(2.0 * $dbu)}]
dict for {group corners} $groups {
    set xs {}
    set ys {}
    foreach {left bottom right top} $corners {
        lappend xs $left $right
        lappend ys $bottom $top
    }
    odb::dbSBox_create $spare_wire [$tech findLayer M3] [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
        [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
        [expr {[tcl::mathfunc::max {*}$ys] + $margin}] STRIPE
}
if {[dict size $groups] == 0} {
    error "no spare-cell group in $::env(LAYOUT_DEF)"
}
puts "Marked [dict size $groups] spare groups"

# Mark the spares that a revision uses, each with a square on M5 around the
# cell, so that they stand out inside their group's mark
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
    set used_net [odb::dbNet_create $block used_spare_marks]
    $used_net setSpecial
    set used_wire [odb::dbSWire_create $used_net ROUTED]
    set stream [open $::env(USED_SPARES)]
    set names [split [string trim [read $stream]] \n]
    close $stream
    set used_margin [expr {round(1.0 * $dbu)}]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "used spare $name is not in $::env(LAYOUT_DEF)"
        }
        set box [$inst getBBox]
        odb::dbSBox_create $used_wire [$tech findLayer M5] [expr {[$box xMin] - $used_margin}] \
            [expr {[$box yMin] - $used_margin}] [expr {[$box xMax] + $used_margin}] \
            [expr {[$box yMax] + $used_margin}] STRIPE
    }
    puts "Marked [llength $names] used spares"
}

# Draw the placed cells, the macros and the outlines without routing or
# supply, which would cover them at this size. The detailed view must be on,
# or cells a pixel wide or less are left out.
set options {}
foreach {control visible} {
    "Nets/Power" false
    "Nets/Ground" false
    "Shape Types/Routing/*" false
    "Instances/Physical/*" false
    "Misc/Instances/Names" false
    "Misc/Detailed view" true
} {
    lappend options -display_option [list $control $visible]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
puts "Wrote $::env(IMAGE)"
