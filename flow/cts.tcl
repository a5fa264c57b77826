# Clock tree in every mode, then setup and hold repair
source [file join [file dirname [info script]] backend_common.tcl]
load_scenes 6_detail_place 0
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# Port buffers
# Output ports get a four-times buffer, kept as it is, because a slice output can face a long
# top wire: the top has no rows south of its band, so the first cell that a slice's scan output
# can reach stands about 1.5 mm away.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell sg13g2_buf_4
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_buf_4"} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}
buffer_bare_ports
detailed_placement

# Designed skew
# Every SRAM is clocked about 0.6 ns ahead of the registers that drive and capture it. The early
# clock covers the macro's long input hold (A_DIN needs 1.05 ns at the slow corner) and gives the
# read the same time back, while the address and write data have slack to spare.
set macro_skew 0.6
set macro_clock_pins {}
foreach inst [instances_of RM_IHPSG13_*] {
    lappend macro_clock_pins [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK
}
set macro_clock_pins [get_pins $macro_clock_pins]
set_clock_latency -$macro_skew $macro_clock_pins

# The tree balances a hardened block's clock pin by its view's insertion delay alone. The ECO then
# adds delay on each slice clock pin on its own (trim_block_clocks), since a tree built on
# placement estimates puts the slices' registers up to 0.2 ns from where routing does, and the
# trim can only add delay.

# Tree
# The kit's fanout limit of 8 holds on clock nets too, so clusters of leaves stay at 8.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -sink_clustering_size 8 -root_buf sg13g2_buf_16 -buf_list $clock_buffers {*}[tool_option cts]
unset_clock_latency $macro_clock_pins
report_cts -out_file $stage_dir/reports/7_cts.tree.txt

reread_constraints
estimate_parasitics -placement
report_clock_latency > $stage_dir/reports/7_cts.latency.txt
report_clock_skew >> $stage_dir/reports/7_cts.latency.txt
report_clock_arrivals 7_cts

# Repair
# Margins are kept on the limits and on hold, because the estimates of placement read lighter
# than the extracted layout at the slow corner's maximum RC. Repair keeps the port buffers.
repair_design -cap_margin 15 -slew_margin 15
repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
repair_timing -hold -hold_margin 0.08
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_scenes 7_cts
save_stage 7_cts
