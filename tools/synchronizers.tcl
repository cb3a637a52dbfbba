# Ulva-TKA synchronizer registers

lassign $argv result_dir keys_per_cycle rtl_dir
set tools_dir [file dirname [info script]]
set project_dir [file dirname $tools_dir]

source $tools_dir/synth_libraries.tcl

# Keep the synchronizer modules, so that their instances can be found by
# module name in the linked design.
set_keep_hierarchy {tka_sync* tka_reset_sync*}
read_rtl -top ulva_tka -parameter KEYS_PER_CYCLE=$keys_per_cycle -ignore_assertions [glob $rtl_dir/*.v]
link_design

# List each synchronizer register under its flat name, with its module
set list [open $result_dir/synchronizers.txt w]
foreach module {tka_sync tka_reset_sync} {
    foreach instance [get_cells -hierarchical -filter "is_hierarchical == true && ref_name =~ ${module}*"] {
        set path [get_full_name $instance]
        foreach register [all_registers] {
            set name [get_full_name $register]
            if {[string first "$path/" $name] == 0} {
                regsub {\$_[A-Z_]+_$} $name {} name
                puts $list "$module [string map {/ .} $name]"
            }
        }
    }
}
close $list
