# Ulva-TKA power grid

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6 over the logic and the
# macros, and a mesh on M7 to M9 with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at 2.7 um, half the M6 pitch, so that no cell is more than 1.35 um
# of rail from a via stack. At twice that pitch the estimator beside the
# sketch RAM dropped 13 mV in the flow's own analysis.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 and M8 straps run at half the pin pitch. At 21.6 um the static
# drop reached 14 mV in the logic beside the query RAMs, over the 12.6 mV limit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the via cuts above M6 to the deck's rules, which the default via
# arrays break (V6 spacing, and the M8 to M9 arrays in the GDS).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Query RAM grids: M5 straps at 1.08 um and M6 straps at 2.7 um. The 8 um
# wide RAMs otherwise meet only two M5 straps of each supply, and dropped
# 27 mV.
# Each RAM gets a grid of its own, with no halo on an edge that lies within
# two halos of the other RAM. The RAMs are stacked 0.128 um apart, and where
# their halos overlapped each grid cut the other's straps, which left the
# three supply pins next to the gap on each RAM without a via.
set halo 2.0
set query_rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set box [$inst getBBox]
        lappend query_rams [list [$inst getName] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set query_rams [lsort -real -index 1 $query_rams]
set index 0
foreach ram $query_rams {
    lassign $ram name bottom top
    set bottom_halo $halo
    set top_halo $halo
    foreach other $query_rams {
        lassign $other other_name other_bottom other_top
        if {$other_name ne $name && $other_bottom >= $top && $other_bottom - $top < 2 * $halo} {
            set top_halo 0.0
        }
        if {$other_name ne $name && $other_top <= $bottom && $bottom - $other_top < 2 * $halo} {
            set bottom_halo 0.0
        }
    }
    set grid query_ram[incr index]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $name -halo [list $halo $bottom_halo $halo $top_halo]
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

# Macro grids: the M5 straps reach the macros' own M4 supply stripes
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
