# Ulva-TKA abstract view

# Read the final layout
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

# Turn the M8 straps into supply pins. The M9 straps already are, and the
# vias up from M7 are dropped, so that the abstract blocks M7 and below
# only and the top reaches the grid on M8 and M9.
set block [ord::get_db_block]
set top_layers {M8 M9}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set pin [odb::dbBPin_create [$block findBTerm $supply]]
    set strap_count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getTopLayer] getName] in $top_layers} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] ni $top_layers} continue
            if {[$layer getName] eq "M8"} {
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                incr strap_count
            }
            odb::dbSBox_destroy $box
        }
    }
    $pin setPlacementStatus FIRM
    puts "$supply: $strap_count M8 straps added to its pins"
}

# Write the abstract with every occupied layer blocked
write_abstract_lef -bloat_occupied_layers $::env(LEF_OUT)
