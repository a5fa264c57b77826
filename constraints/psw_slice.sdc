# Slice constraints, read by the func, bist and shift files, which set mode first
source /opt/signoff/sdc.tcl

# Clocks
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 40.0 [get_ports core_clk]
    set clock scan_clk
} else {
    create_clock -name core_clk -period 8.70 [get_ports core_clk]
    set clock core_clk
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$mode eq "shift"} {
    # Shift mode holds the test mode on, so scan mux paths and gate test enables are timed.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional and BIST modes run with the scan muxes and test bypasses off.
    set_case_analysis 0 [get_ports test_mode]
    # Scan enable is held off outside shift, so only functional capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
}

# BIST enable registers
# The collar flops that drive every SRAM's A_BIST_EN pin are held by mode, so the timer sees
# the macro either in normal access (func) or under the BIST port (bist).
if {$mode ne "shift"} {
    set bist_enable [expr {$mode eq "bist" ? 1 : 0}]
    foreach pin [get_pins -hierarchical */A_BIST_EN] {
        foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            # BIST enable held by mode: 0 in func, 1 in bist.
            set_case_analysis $bist_enable $driver
        }
    }
}

# Port drive and load
# The abstract views are written without the driver, which the top supplies itself.
if {![info exists ::abstract_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Port budgets
# Every slice port is registered on both sides, and the top's port bank for each slice sits directly
# north of it. Each budget is the top's share of the boundary path, the longest of the four
# placements in the placed top and in two routed builds of the new outline, plus 0.2 ns, rounded
# up to 0.1 ns. Routing and the top's hold repair add up to 1.5 ns to the placed share of an
# output, and the routed share of one port moved by up to 0.5 ns between the two builds. For a slice input that
# share is the arrival at the pin, and for an output it is the wire, gating and setup behind the
# pin in the top. The ready and valid outputs carry the most, because in the top's skid buffer
# each one sets the load enable of every data flop of its channel. flow/slice_budgets.tcl measures
# the shares on the placed top and fails when one exceeds its budget, and scripts/slice_shares.tcl
# measures them on the routed top for the budget document.
set outside [at_mean_arrival $clock]
set input_budgets {
    core_rst_n                          2.5
    {blk_valid blk_last blk_data[*]}    1.2
    {cand_valid cand_data[*]}           1.3
    wreq_ready                          1.0
    {wfill_valid wfill_sel[*] wfill_addr[*] wfill_data[*]} 1.1
    wdone                               1.1
    mv_ready                            1.1
    {cfg_width[*] cfg_height[*]}        1.1
    bist_start                          0.9
}
set output_budgets {
    blk_ready                           6.8
    cand_ready                          5.5
    wreq_valid                          4.3
    wreq_data[*]                        2.7
    mv_valid                            5.9
    mv_data[*]                          2.6
    bist_done                           2.1
    bist_fail[*]                        2.1
}
set inputs  [get_ports [concat {*}[dict keys $input_budgets]]]
set outputs [get_ports [concat {*}[dict keys $output_budgets]]]
if {$mode eq "shift"} {
    set budget [expr {0.40 * 40.0}]
    set_input_delay {*}$outside -max $budget [concat $inputs [get_ports {scan_in[*] scan_en}]]
    set_input_delay {*}$outside -min 0.0 [concat $inputs [get_ports {scan_in[*] scan_en}]]
    set_output_delay {*}$outside -max $budget [all_outputs]
    set_output_delay {*}$outside -min 0.0 [all_outputs]
} else {
    foreach {names budget} $input_budgets {
        set_input_delay {*}$outside -max $budget [get_ports $names]
        set_input_delay {*}$outside -min 0.0 [get_ports $names]
    }
    foreach {names budget} $output_budgets {
        set_output_delay {*}$outside -max $budget [get_ports $names]
        set_output_delay {*}$outside -min 0.0 [get_ports $names]
    }

    # Scan data pins outside shift: 40% of the period, as for every port without a budget of its own
    set test_budget [expr {0.40 * 8.70}]
    set_input_delay {*}$outside -max $test_budget [get_ports {scan_in[*]}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max $test_budget [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
}
