# Abstract and timing view of the placed slice, one corner a session
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set out_dir $stage_dir/views
file mkdir $out_dir

# Kit corners: the SRAM views name their fast corner at -55 C
set cell_corner  [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $macros {
    read_liberty $platform/lib/${macro}_$macro_corner.lib
}
read_db $stage_dir/6_detail_place.odb

# The top supplies its own drivers, so the view is written without the SDC's driving cells.
set ::abstract_view 1
read_sdc $root_dir/constraints/${design}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
