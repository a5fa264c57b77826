# Slice settings, by stage

set design psw_slice
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set blocks {}

# Floorplan
source [file join [file dirname [info script]] config_outline.tcl]
set die_width  $slice_width
set die_height $slice_height
set core_box   [list 4.80 3.78 [format %.2f [expr {$die_width - 4.80}]] [format %.2f [expr {$die_height - 3.78}]]]
set macro_halo 3.78

# The macro stack from north to south. The half bank faces the port region, both full banks face
# the core region, and the source buffer faces the south region.
set port_region_height 219.24
set core_region_height 619.92
set macro_stack {
    half_bank   RM_IHPSG13_1P_256x64_c2_bm_bist *g_bank*2*.u_mem.u_macro MX
    full_bank_0 RM_IHPSG13_1P_256x64_c2_bm_bist *g_bank*0*.u_mem.u_macro R0
    full_bank_1 RM_IHPSG13_1P_256x64_c2_bm_bist *g_bank*1*.u_mem.u_macro MX
    source_buf  RM_IHPSG13_1P_64x64_c2_bm_bist  *u_source.u_mem.u_macro  R0
}

set north_pins {core_clk core_rst_n blk_* cand_* wreq_* wfill_* wdone mv_* cfg_* bist_*}
set south_pins {scan_en test_mode scan_in* scan_out*}
set pin_layer  Metal4

set min_routing_layer Metal2
set max_routing_layer Metal5

# Scan
set scan_ports {0 1 2}
set scan_end_excluded {}
set scan_feeds {}

# Placement
set place_density 0.60
set macro_x [format %.2f [expr {round(($die_width - 784.48) / 2 / 0.48) * 0.48}]]
set placement_regions {}

# Each macro's read-data register is held to a strip of five rows along its pin edge, outside the
# halo, as at the top's band. Left to the placer, the full bank that faces the core region from the
# south had 16 of its A_DOUT nets pulled far enough into the SAD array to load the pin with up to
# 91 fF, against the 64 fF that the macro allows.
set strip_height [expr {5 * $row_height}]
set stack_top [expr {[lindex $core_box 3] - $port_region_height}]
set half_bank_edge $stack_top
set full_bank_0_edge [expr {$stack_top - 2 * 118.78}]
set full_bank_1_edge [expr {$full_bank_0_edge - $core_region_height}]
set source_edge [expr {$full_bank_1_edge - 118.78 - 64.36}]
foreach {name pattern edge side} [list \
        read_half_bank u_banks.g_bank*2*.u_mem.rdata* $half_bank_edge north \
        read_full_bank_0 u_banks.g_bank*0*.u_mem.rdata* $full_bank_0_edge south \
        read_full_bank_1 u_banks.g_bank*1*.u_mem.rdata* $full_bank_1_edge north \
        read_source u_source.u_mem.rdata* $source_edge south] {
    if {$side eq "north"} {
        set low [expr {$edge + $macro_halo}]
    } else {
        set low [expr {$edge - $macro_halo - $strip_height}]
    }
    lappend placement_regions $name [list $pattern] \
        [format %.2f $macro_x] [format %.2f $low] [format %.2f [expr {$macro_x + 784.48}]] \
        [format %.2f [expr {$low + $strip_height}]]
}

# Corridors beside the northern macro pair and the southern one, cut where the two macros meet
set north_cut [format %.2f [expr {[lindex $core_box 3] - $port_region_height - 118.78}]]
set south_cut [format %.2f [expr {$north_cut - 118.78 - $core_region_height - 118.78}]]
set corridors [list \
    north_west [lindex $core_box 0] $macro_x $north_cut \
    north_east [format %.2f [expr {$macro_x + 784.48}]] [lindex $core_box 2] $north_cut \
    south_west [lindex $core_box 0] $macro_x $south_cut \
    south_east [format %.2f [expr {$macro_x + 784.48}]] [lindex $core_box 2] $south_cut]
