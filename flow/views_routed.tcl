# Hand-off views of the routed slice: abstract and one timing view a session, on extracted wires
source [file join [file dirname [info script]] backend_common.tcl]
set corner $::env(CORNER)
set final_dir $stage_dir/final

# The cell corner alone is loaded, because with several the view takes the slow clock-to-output.
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $final_dir/$design.odb

# The top supplies its own drivers, so the view is written without the SDC's driving cells.
set ::abstract_view 1
set ::clock_tree_built 1
read_sdc $root_dir/constraints/${design}_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
scale_spef $final_dir/$design.spef [list $corner]
read_spef [corner_spef $final_dir/$design.spef $corner]

write_timing_model -library_name ${design}_$corner $final_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}
