# ECO on the routed database: timing and limits on extracted parasitics, repaired in place
source [file join [file dirname [info script]] backend_common.tcl]
load_scenes 9_route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set rules $platform/rcx_patterns.rules

proc extract_and_read {name} {
    global stage_dir rules extracted
    extract_parasitics -ext_model_file $rules
    set extracted $stage_dir/$name.spef
    write_spef $extracted
    read_extracted $extracted
}

proc misses {} {
    return [expr {[worst_slack -max] < $::setup_margin || [worst_slack -min] < 0
        || [limit_violations] > 0 || [test_mode_violations] > 0 || [llength [bare_ports]] > 0
        || ([llength $::blocks] > 0 && ([block_clocks_off $::clock_trim] || [dict size [shares_over]] > 0))
        || [macro_clocks_late $::macro_skew $::macro_tolerance]}]
}

extract_and_read 10_eco.before
report_scenes 10_eco.before

# Repair rounds
# Setup is repaired to 0.15 ns of slack, because sign-off timing read up to 0.11 ns less than the
# flow on the same extracted top.
set setup_margin 0.15
# The slices' clock pins are trimmed here, on extracted wires, because the placement estimates
# of the tree stage put a slice's registers up to 0.2 ns from where routing puts them. One buffer
# on a slice clock pin adds about 0.1 ns at the slow corner, so less than half of that is left.
set clock_trim 0.05
# An SRAM's clock may come up to this much later than the designed 0.6 ns ahead of the registers.
set macro_skew 0.6
set macro_tolerance 0.07
# Each round repairs on the extracted wires, legalizes the placement and routes again the nets
# that the round touched.
proc eco_round {reference tolerance} {
    global round macro_skew blocks clock_trim extracted setup_margin stage_dir
    incr round
    puts "eco round $round: setup [format %.3f [worst_slack -max]], hold [format %.3f [worst_slack -min]],\
        limits [limit_violations], behind test_mode [test_mode_violations], unbuffered ports [llength [bare_ports]]"
    global_route -start_incremental
    trim_macro_clocks $macro_skew $tolerance $reference
    if {[llength $blocks] > 0} {
        trim_block_clocks $clock_trim $extracted
    }
    buffer_bare_ports
    repair_design -cap_margin 15 -slew_margin 15
    if {[test_mode_violations] > 0} {
        repair_test_mode_nets
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
    if {[llength $blocks] > 0} {
        hold_block_shares
    }
    repair_timing -hold -hold_margin 0.03
    detailed_placement
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/reports/10_eco.drc.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_route -output_drc $stage_dir/reports/10_eco.drc.rpt -droute_end_iter 64 -verbose 1
    }
    extract_and_read 10_eco.round$round
}

set round 0
while {[misses] && $round < 3} {
    eco_round all $macro_tolerance
}

# SRAM clocks against their own registers
# The rounds take each SRAM against the mean of all registers, with a margin. The target holds it
# to 0.6 +- 0.1 ns against its own registers, and at the top's band the two means lay up to 0.1 ns
# apart (R15), so one more round trims a macro that misses the target's measure.
set target_tolerance 0.1
if {[macro_clocks_late $macro_skew $target_tolerance own]} {
    eco_round own $target_tolerance
}
puts "eco: $round rounds, [test_mode_violations] limit violations behind test_mode"

# The blocks' port budgets hold on the routed top as well, or the stage fails: the placement's max
# delays do not reach the clock tree, hold repair and routing.
if {[llength $blocks] > 0} {
    report_block_offsets [block_clock_offsets]
    set over [report_block_shares $stage_dir/reports/10_eco.shares.txt]
    if {$over > 0} {
        error "block budgets: $over block pins exceed their budgets on the routed top, see reports/10_eco.shares.txt"
    }
}
check_antennas -report_file $stage_dir/reports/10_eco.antenna.txt
report_scenes 10_eco
save_stage 10_eco
