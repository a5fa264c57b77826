# Top constraints, read by the func, bist and shift files, which set mode first
source /opt/signoff/sdc.tcl

# Clocks
# The scan clock enters on the core clock port, and with test_mode high the ring domain takes it
# through the test clock mux, so shift mode has one clock.
if {$mode eq "shift"} {
    create_clock -name scan_clk -period 40.0 [get_ports core_clk]
    set core_clock scan_clk
} else {
    create_clock -name core_clk -period 8.70 [get_ports core_clk]
    create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
    set core_clock core_clk
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$mode eq "shift"} {
    # Shift mode holds the test mode on, so scan mux paths, gate test enables and the reset bypass are timed.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional and BIST modes run with the scan muxes, the test clock mux and the reset bypasses off.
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

# Ring to core crossings
# Both directions pass a four-phase handshake through two-flop synchronizers, and the shadow and
# status words are held while the request is up. One core period bounds each crossing path, so
# the data settles before the synchronized request can capture it. Hold is not checked across
# the asynchronous boundary.
if {$mode ne "shift"} {
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
    # Asynchronous crossing between the ring and core domains, bounded by the set_max_delay above.
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    # Asynchronous crossing between the core and ring domains, bounded by the set_max_delay above.
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets
set core_outside [at_mean_arrival $core_clock]
set axi_inputs   [get_ports {m_axi_arready m_axi_rvalid m_axi_rid[*] m_axi_rdata[*] m_axi_rlast}]
set axi_outputs  [get_ports {m_axi_arvalid m_axi_arid[*] m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_rready}]
set src_inputs   [get_ports {src_valid src_data[*] src_sof}]
set res_inputs   [get_ports {res_ready}]
set src_outputs  [get_ports {src_ready}]
set res_outputs  [get_ports {res_valid res_data[*]}]
set ring_inputs  [get_ports {ring_rst_n ring_si ring_shift ring_capture ring_update}]
set ring_outputs [get_ports {ring_so}]
set test_inputs  [get_ports {core_rst_n scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
    # Every port in shift: 40% of the scan period
    set budget [expr {0.40 * 40.0}]
    set inputs [concat $axi_inputs $src_inputs $res_inputs $ring_inputs $test_inputs [get_ports {wb_in[*] scan_en ring_clk}]]
    set outputs [all_outputs]
    set_input_delay {*}$core_outside -max $budget $inputs
    set_input_delay {*}$core_outside -min 0.0 $inputs
    set_output_delay {*}$core_outside -max $budget $outputs
    set_output_delay {*}$core_outside -min 0.0 $outputs
} else {
    # AXI4 read port
    set_input_delay {*}$core_outside -max 4.30 $axi_inputs
    set_input_delay {*}$core_outside -min 0.0 $axi_inputs
    set_output_delay {*}$core_outside -max 4.30 $axi_outputs
    set_output_delay {*}$core_outside -min 0.0 $axi_outputs

    # Source stream and results
    set_input_delay {*}$core_outside -max 3.50 [concat $src_inputs $res_inputs]
    set_input_delay {*}$core_outside -min 0.0 [concat $src_inputs $res_inputs]
    set_output_delay {*}$core_outside -max 3.50 [concat $src_outputs $res_outputs]
    set_output_delay {*}$core_outside -min 0.0 [concat $src_outputs $res_outputs]

    # Crossing bus
    set_input_delay {*}$core_outside -max 3.90 [get_ports {wb_in[*]}]
    set_input_delay {*}$core_outside -min 0.0 [get_ports {wb_in[*]}]
    set_output_delay {*}$core_outside -max 3.90 [get_ports {wb_out[*]}]
    set_output_delay {*}$core_outside -min 0.0 [get_ports {wb_out[*]}]

    # Register ring
    set ring_outside [at_mean_arrival ring_clk]
    set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
    set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
    set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
    set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

    # Core reset and scan data: 40% of the period, as for every port without a budget of its own
    set test_budget [expr {0.40 * 8.70}]
    set_input_delay {*}$core_outside -max $test_budget $test_inputs
    set_input_delay {*}$core_outside -min 0.0 $test_inputs
    set_output_delay {*}$core_outside -max $test_budget $test_outputs
    set_output_delay {*}$core_outside -min 0.0 $test_outputs
}
