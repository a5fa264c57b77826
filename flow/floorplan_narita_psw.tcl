# Top floorplan: slices in a row along the south, band macros along the north, pins by interface
source [file join [file dirname [info script]] common.tcl]

read_views
read_verilog $stage_dir/1_synth.v
link_design $design
read_timing

initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area $core_box
make_cell_tracks
set block [ord::get_db_block]

# Slices
foreach x $slice_x index {0 1 2 3} {
    set found [instances_of psw_slice [format $slice_pattern $index]]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] slice instances match [format $slice_pattern $index]"
    }
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $slice_y] -orientation R0 -exact
    [lindex $found 0] setPlacementStatus FIRM
}

# The band holds every row of the top, so the slices' channels and the south margin stay plain.
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y < [ord::microns_to_dbu $band_floor]} {
        odb::dbRow_destroy $row
    }
}

# Band macros
foreach x $band_x index {0 1 2 3} {
    set found [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist [format $band_pattern $index]]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] band macros match [format $band_pattern $index]"
    }
    place_macro -macro_name [[lindex $found 0] getName] -location [list $x $band_bottom] -orientation R0 -exact
    [lindex $found 0] setPlacementStatus FIRM
    puts "floorplan: band $index [[lindex $found 0] getName] at $x $band_bottom R0"
}
set axi_window [list [expr {[lindex $band_x 1] + 784.48}] [lindex $band_x 2]]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
# The AXI port enters through the gap between band macros 1 and 2, and the side interfaces
# stay within the band's height.
set band_edge "[expr {$band_floor + 20}]-[expr {$die_height - 20}]"
set_io_pin_constraint -region top:[join $axi_window -] -pin_names [get_ports $north_pins]
set_io_pin_constraint -region left:$band_edge -pin_names [get_ports $west_pins]
set_io_pin_constraint -region right:$band_edge -pin_names [get_ports $east_pins]
set_io_pin_constraint -region bottom:* -pin_names [get_ports $south_pins]
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal4 -min_distance 2 -min_distance_in_tracks

set_routing_layers -signal $min_routing_layer-$max_routing_layer

report_stage 2_floorplan
save_stage 2_floorplan
