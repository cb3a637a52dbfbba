# Standard-cell power by window

set platform $::env(PLATFORM_DIR)

# Read the typical-corner libraries of every threshold voltage
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*] {
            read_liberty $library
        }
    }
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(OWN_DEF)
read_sdc $::env(OWN_SDC)

# Take extracted parasitics when there are any, else estimate them from the
# placement
if {[info exists ::env(OWN_SPEF)] && $::env(OWN_SPEF) ne ""} {
    read_spef $::env(OWN_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

foreach window {full idle} {
    read_saif -scope $::env(OWN_SAIF_SCOPE) $::env(OWN_SAIF_[string toupper $window])
    report_activity_annotation > $::env(OWN_REPORT_DIR)/annotation_$window.txt
    report_power
    report_power -format json -digits 6 > $::env(OWN_REPORT_DIR)/power_$window.json
}
