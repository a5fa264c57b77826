# Top settings, by stage

set design narita_psw
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist}
set blocks {psw_slice}

# Floorplan
source [file join [file dirname [info script]] config_outline.tcl]
set die_width   $top_width
set die_height  $top_height
# The core ends on a whole row, so the band macros are placed against the core's north edge.
set core_rows   [expr {int(($die_height - 2 * 3.78) / $row_height)}]
set core_box    [list 4.80 3.78 [format %.2f [expr {$die_width - 4.80}]] [format %.2f [expr {3.78 + $core_rows * $row_height}]]]
set slice_x     {}
foreach index {0 1 2 3} {
    lappend slice_x [format %.2f [expr {$side_margin + $index * ($slice_width + $channel)}]]
}
set slice_y     $edge_margin
set slice_pattern {u_slice%d}
set macro_halo  3.78

# Band macros from west to east, pins facing south, with the AXI gap between the second and third.
# The four stand close together over the coarse array, which reads all of them every cycle, and
# the die's spare width goes to the west and east ends.
set band_pattern {u_band.g_macro*%d*.u_sram.u_macro}
set axi_gap      360.96
set band_spacing 40.32
set band_west    [expr {round(($die_width - 4 * 784.48 - 2 * $band_spacing - $axi_gap) / 2 / 0.48) * 0.48}]
set band_x       {}
set x 0.0
foreach gap [list $band_west $band_spacing $axi_gap $band_spacing] {
    set x [format %.2f [expr {round(($x + $gap) / 0.48) * 0.48}]]
    lappend band_x $x
    set x [expr {$x + 784.48}]
}
set band_bottom [format %.2f [expr {[lindex $core_box 3] - 191.34}]]

# The port bank of slice k and the two crossing-bus stations, by instance name
set port_bank_prefix u_port
set station_prefixes {u_wb_station1 u_wb_station2}

set north_pins {core_clk core_rst_n m_axi_*}
set west_pins  {src_* wb_in*}
set east_pins  {res_* wb_out*}
set south_pins {ring_* scan_en test_mode scan_in* scan_out*}

set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Scan: the slices carry chains 0 to 11 and the top its own four. Top segments run ahead of the
# slice chains, and no chain may end on a synchronizer's first stage.
set scan_ports {12 13 14 15}
set scan_feeds {0 1 2 3 4 5 6 7 8 9 10 11}
set scan_end_excluded {*sync*.meta*}

# Placement
set place_density 0.60

# Each slice's port bank and its reset pipeline flop stay in a 60 um strip directly north of the
# slice, and the crossing-bus stations in 60 um columns at a third and two thirds of the width,
# above the port banks and below the band macros. Regions must not overlap, or the legalizer
# leaves the members of one outside both.
set port_bank_height 60.48
set placement_regions {}
foreach x $slice_x index {0 1 2 3} {
    lappend placement_regions port_bank_$index [list u_port$index.* u_reset.g_slice*$index*.u_pipe.*] \
        $x $band_floor [expr {$x + $slice_width}] [expr {$band_floor + $port_bank_height}]
}
foreach share {1 2} {
    set centre [expr {round($share * $die_width / 3 / 0.48) * 0.48}]
    set station_floor [expr {$band_floor + $port_bank_height}]
    lappend placement_regions wb_station_$share [list u_wb_station$share.*] \
        [expr {$centre - 30.24}] $station_floor [expr {$centre + 30.24}] [expr {$station_floor + 268.38}]
}

# A 512-word read leaves about 1.4 ns of the period for the A_DOUT wire, so each band macro's
# read-data register is held to a strip of five rows along its pin edge.
foreach x $band_x index {0 1 2 3} {
    set strip_top [expr {$band_bottom - $macro_halo}]
    lappend placement_regions band_read_$index [list u_band.g_macro*$index*.u_sram.rdata*] \
        $x [expr {$strip_top - 5 * $row_height}] [expr {$x + 784.48}] $strip_top
}
set corridors {}
