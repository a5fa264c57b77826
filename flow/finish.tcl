# Fill, final checks and the finished database, DEF, netlist and parasitics
source [file join [file dirname [info script]] backend_common.tcl]
load_scenes 10_eco
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set final_dir $stage_dir/final
file mkdir $final_dir

# Filler cells
# Only the plain fill cells are used, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $stage_dir/reports/11_final.placement.txt

# Final checks
check_antennas -report_file $stage_dir/reports/11_final.antenna.txt
drt::check_drc -output_file $stage_dir/reports/11_final.drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written before extraction, which drops the router's patches.
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $final_dir/$design.v

# Parasitics and the last timing
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef
read_extracted $final_dir/$design.spef
report_scenes 11_final
report_clock_arrivals 11_final
foreach mode $modes {
    set_mode $mode
    write_sdc -no_timestamp $final_dir/${design}_$mode.sdc
}
