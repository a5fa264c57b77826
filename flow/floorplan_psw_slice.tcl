# Slice floorplan: die, macro stack, corridors and pins
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $stage_dir/1_synth.v
link_design $design
read_timing

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box
make_cell_tracks

# Macro stack
# The stack is centred across the die (macro_x) and laid from the port region southwards. Each macro
# is found by its master and instance name, so a renamed wrapper fails here and not later.
set top_y   [expr {[lindex $core_box 3] - $port_region_height}]
set stacked {}
foreach {role master pattern orient} $macro_stack {
    set inst {}
    foreach candidate [instances_of $master $pattern] {
        if {$candidate ni $stacked} {
            set inst $candidate
            break
        }
    }
    if {$inst eq {}} {
        error "floorplan: no unplaced $master matches $pattern for the $role"
    }
    lappend stacked $inst
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [format %.3f [expr {$top_y - $height}]]
    place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "floorplan: $role [$inst getName] at $macro_x $y $orient"
    set top_y $y
    if {$role eq "full_bank_0"} {
        set top_y [format %.3f [expr {$top_y - $core_region_height}]]
    }
}
if {[llength [instances_of RM_IHPSG13_*]] != [llength $stacked]} {
    error "floorplan: [llength [instances_of RM_IHPSG13_*]] macros in the netlist, [llength $stacked] placed"
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Corridor blockages
# Soft blockages beside the macro stack keep the placer from filling the corridors with
# logic, which would crowd their mouths; buffers may still go there.
set block [ord::get_db_block]
set stack_south [ord::microns_to_dbu [expr {$top_y - $macro_halo}]]
set stack_north [ord::microns_to_dbu [expr {[lindex $core_box 3] - $port_region_height + $macro_halo}]]
foreach {x1 x2} [list [lindex $core_box 0] $macro_x [expr {$macro_x + 784.48}] [lindex $core_box 2]] {
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] $stack_south [ord::microns_to_dbu $x2] $stack_north]
    $blockage setSoft
}

# Pins
set_io_pin_constraint -region top:* -pin_names [get_ports $north_pins]
set_io_pin_constraint -region bottom:* -pin_names [get_ports $south_pins]
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 4 -min_distance_in_tracks

set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_stage 2_floorplan
save_stage 2_floorplan
