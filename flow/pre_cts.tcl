# Ulva-TKA clock tree preparation

# Take the unit fences away. They keep every cell of other units out, clock
# buffers and synthesis clock gates included, so a tree built with them in
# force puts its leaves at the fence edges and drives registers from 20 um
# away or more. The registers stay where the fences placed them, and each
# member keeps its fence's name in the property ulva_unit, by which the
# sorter padding finds the sorter's cells later.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    set name [$region getName]
    set members [$region getRegionInsts]
    foreach inst $members {
        odb::dbStringProperty_create $inst ulva_unit $name
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
    utl::info FLW 985 "Took away fence $name and its [llength $members] cells."
}

source $::env(ULVA_FLOW_DIR)/padding.tcl

# Add the spare-cell groups, whose flops the tree must reach
source $::env(ULVA_FLOW_DIR)/spares.tcl
