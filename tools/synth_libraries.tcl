# Ulva-TKA synthesis libraries

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Read the slow corner, LVT first since it gives the flops and clock cells
foreach vt {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# Read RVT sequential cells for the instantiated root clock gates
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the macros last, since the first library sets the units
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
