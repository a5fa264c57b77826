# Detailed placement, then a global route for congestion
source [file join [file dirname [info script]] common.tcl]
load_stage 5_global_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place

# SRAM reads and block boundaries
set macro_cells [get_cells [lmap inst [instances_of RM_IHPSG13_*] {$inst getName}]]
report_checks -path_delay max -from $macro_cells -digits 3 > $stage_dir/reports/6_detail_place.sram_paths.txt
report_checks -path_delay max -to $macro_cells -digits 3 >> $stage_dir/reports/6_detail_place.sram_paths.txt

# Read-data registers to their loads, the worst path of each macro
set read_paths $stage_dir/reports/6_detail_place.read_paths.txt
close [open $read_paths w]
foreach inst [instances_of RM_IHPSG13_*] {
    set wrapper [string range [$inst getName] 0 end-[string length .u_macro]]
    set channel [open $read_paths a]
    puts $channel "$wrapper.rdata"
    close $channel
    report_checks -path_delay max -from [get_cells $wrapper.rdata*] -digits 3 -format end >> $read_paths
}

foreach block $blocks {
    set block_cells [get_cells [lmap inst [instances_of $block] {$inst getName}]]
    report_checks -path_delay max -from $block_cells -digits 3 > $stage_dir/reports/6_detail_place.block_paths.txt
    report_checks -path_delay max -to $block_cells -digits 3 >> $stage_dir/reports/6_detail_place.block_paths.txt
}

# Congestion
# The router writes its congestion report only when it finds overflow, so an old one is removed first.
file delete $stage_dir/reports/6_detail_place.congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/reports/6_detail_place.congestion.rpt
source $flow_dir/corridor_usage.tcl

save_stage 6_detail_place
