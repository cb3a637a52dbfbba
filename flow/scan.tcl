# Ulva-TKA scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the registers that stay plain: the synchronizer stages named in the
# settings, out of the list that synthesis found by module
set plain {}
set list [open $::env(ULVA_SYNCHRONIZERS)]
foreach line [split [read $list] \n] {
    if {[llength $line] != 2} {
        continue
    }
    lassign $line module register
    set stage [lindex [split $register .] end]
    regsub {\[.*$} $stage {} stage
    if {"$module.$stage" in $::env(SCAN_EXCLUDE)} {
        dict set plain $register 1
    }
}
close $list

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]

# Swap each plain flop for the scan flop of the same size and threshold.
# Until the chains are stitched, each flop shifts its own output, which keeps
# the scan input timed and local.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|SL|R)$} $master -> size vt]} {
        continue
    }
    set full_name [$inst getName]
    regsub {\$_[A-Z_]+_$} $full_name {} name
    regsub {\[[0-9]+\]$} $name {} base
    if {[dict exists $plain $name] || [dict exists $plain $base]} {
        incr kept
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $full_name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    [$scan findITerm SI] connect [dict get $nets QN]
    if {$status ne "NONE"} {
        $scan setOrient $orient
        $scan setLocation $x $y
        $scan setPlacementStatus $status
    }
    incr swapped
}

# Open every clock gate in shift. Synthesis ties the test enable of the gates
# that it adds low, while the root gates take scan_en already.
set gates 0
set released {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne $scan_en} {
        $test_enable disconnect
        $test_enable connect $scan_en
        incr gates
        if {$net ne "NULL"} {
            dict set released [$net getName] $net
        }
    }
}

# Remove the tie cells left without a load. A tie net that still reaches
# another pin or a port keeps its tie.
set ties 0
dict for {name net} $released {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set tie [[lindex $iterms 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
        continue
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr ties
}

utl::info FLW 901 "Scan swap: $swapped flops swapped, $kept synchronizer stages kept plain, $gates clock gates opened by scan_en, $ties tie cells removed."
