# Global route with antenna repair, then detailed route
source [file join [file dirname [info script]] backend_common.tcl]
load_scenes 7_cts
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Routing resources
# Metal2 holds the cells' pin access and is kept the least full, so that detailed routing does
# not crowd it.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-$max_routing_layer 0.15

# Block boundary diodes
# The top's antenna checks see a hardened block only through its abstract, not the gates that a
# top wire reaches inside it, and the sign-off check does not see them either. A diode goes
# beside every block input and beside every top gate that a block output drives.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set boundary_diodes 0
foreach block_inst [concat {*}[lmap name $blocks {instances_of $name}]] {
    foreach iterm [$block_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set targets {}
        if {[$iterm isInputSignal]} {
            lappend targets $iterm
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lappend targets $load
                }
            }
        }
        foreach target $targets {
            set diode [odb::dbInst_create $block $diode_master "boundary_diode_$boundary_diodes"]
            [$diode findITerm A] connect $net
            lassign [$target getAvgXY] found x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr boundary_diodes
        }
    }
}
puts "boundary diodes: $boundary_diodes"
if {$boundary_diodes > 0} {
    global_connect
    detailed_placement
    check_placement
}

# Global route
file delete $stage_dir/reports/8_global_route.congestion.rpt
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $stage_dir/reports/8_global_route.congestion.rpt

# Antennas on the global routes, with a margin below the kit's ratios
repair_antennas sg13g2_antennanp -ratio_margin 20
check_antennas -report_file $stage_dir/reports/8_global_route.antenna.txt

# Timing on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes 8_global_route
save_stage 8_global_route

# Detailed route
detailed_route -output_drc $stage_dir/reports/9_route.drc.rpt -droute_end_iter 64 -verbose 1

# Long reroutes can break antenna rules again, so repair and route once more where any remain.
set antenna_faults [check_antennas -report_file $stage_dir/reports/9_route.antenna.txt]
if {$antenna_faults > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $stage_dir/reports/9_route.drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $stage_dir/reports/9_route.antenna.txt
}
check_placement
global_connect

save_stage 9_route
