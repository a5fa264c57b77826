# Flat timing of the top with its placed slices, one mode and one corner a session
set started [clock milliseconds]

# Inputs, given by the environment
foreach {name variable} {mode FLAT_MODE corner FLAT_CORNER sdc FLAT_SDC top_netlist FLAT_TOP_NETLIST
        slice_netlist FLAT_SLICE_NETLIST top_spef FLAT_TOP_SPEF slice_spef FLAT_SLICE_SPEF out_dir FLAT_OUT
        platform PLATFORM_DIR pdk_root PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL flat_timing no value for $variable"
        exit 1
    }
    set $name $::env($variable)
}
set sram_lib_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Libraries of the corner. The cells come from the flow's copy of the kit's library, as in the
# layout and in sign-off. The SRAM views come from the kit's own folder, whose capacitance limit is
# given in picofarads, where the flow's copy gives it in farads.
set cell_corner  [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries $sram_lib_dir/${macro}_$macro_corner.lib
}

set missing 0
foreach file [concat $libraries [list $sdc $top_netlist $slice_netlist $top_spef $slice_spef]] {
    if {![file readable $file]} {
        puts "FAIL flat_timing missing input $file"
        incr missing
    }
}
if {$missing} {
    exit 1
}
file mkdir $out_dir

# Design
foreach library $libraries {
    read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design narita_psw
set slices [lsort [lmap cell [get_cells -filter "ref_name == psw_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
    puts "FAIL flat_timing found [llength $slices] slice instances, not 4"
    exit 1
}

# Parasitics of the top and of each placed slice
proc read_parasitics {} {
    global top_spef slice_spef slices
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
}
read_parasitics

# Constraints of the mode. The port budgets count from the mean clock arrival, which the
# constraints measure on the propagated tree, so the tree counts as built.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation

# The constraints ask for arrivals before their loads are set, and the timer keeps each net's
# reduced model from then on, so the parasitics are read a second time.
read_parasitics
write_sdc -no_timestamp $out_dir/effective.sdc

# Annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/annotation.txt w]
puts $channel $annotation
close $channel

# Figures of both sides
set summary [open $out_dir/summary.part w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "sdc\t$sdc"
puts $summary "slices\t[join $slices { }]"
foreach side {max min} {
    report_worst_slack -$side -digits 4 >> $out_dir/slack.txt
    report_tns -$side -digits 4 >> $out_dir/slack.txt
}

# Every endpoint with its worst path, for both sides
proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}
foreach side {max min} {
    set channel [open $out_dir/endpoints_$side.tsv w]
    set worst {}
    set total 0.0
    set failing 0
    set count 0
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set slack [$end slack]
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        puts $channel "[ns $slack]\t[get_full_name $finish]\t[get_full_name $start]"
        incr count
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    close $channel
    puts $summary "endpoints_$side\t$count"
    puts $summary "worst_$side\t[ns $worst]"
    puts $summary "tns_$side\t[ns $total]"
    puts $summary "failing_$side\t$failing"
}

# The judged side: setup at the slow corner, hold at the fast one
set side [dict get {slow max fast min} $corner]
puts $summary "side\t$side"
report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $out_dir/worst_paths.txt

# Paths that cross a slice boundary
set boundary {}
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {![string match */core_clk [get_full_name $pin]]} {
            lappend boundary $pin
        }
    }
}
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set channel [open $out_dir/crossing.tsv w]
foreach end $crossing {
    puts $channel "[ns [$end slack]]\t[get_full_name [get_property $end endpoint]]\t[get_full_name [get_property $end startpoint]]"
}
close $channel
report_checks -path_delay $side -through $boundary -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out_dir/crossing_paths.txt

# Worst path inside each slice, from its own registers to its own endpoints
set channel [open $out_dir/inside.tsv w]
foreach slice $slices {
    set starts {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $slice/* [get_full_name $pin]]} {
            lappend starts $pin
        }
    }
    set found 0
    foreach end [find_timing_paths -path_delay $side -from $starts -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set finish [get_full_name [get_property $end endpoint]]
        if {[string match $slice/* $finish]} {
            puts $channel "$slice\t[ns [$end slack]]\t$finish\t[get_full_name [get_property $end startpoint]]"
            report_checks -path_delay $side -from [get_property $end startpoint] -to [get_property $end endpoint] \
                -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out_dir/inside_$slice.txt
            set found 1
            break
        }
    }
    if {!$found} {
        puts $channel "$slice\tnone"
    }
}
close $channel

# Clock arrival at the registers of the top and of the slices, and at the constraints' reference pins
proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}
set core_clock [expr {$mode eq "shift" ? "scan_clk" : "core_clk"}]
set sums {top 0.0 slices 0.0}
set counts {top 0 slices 0}
foreach pin [all_registers -rise_clock $core_clock -edge_triggered -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set part [expr {[regexp {^u_slice\d+/} [get_full_name $pin]] ? "slices" : "top"}]
    dict set sums $part [expr {[dict get $sums $part] + [arrival $pin]}]
    dict incr counts $part
}
foreach part {top slices} {
    puts $summary "registers_$part\t[dict get $counts $part]"
    puts $summary "mean_arrival_$part\t[format %.4f [expr {[dict get $sums $part] / max(1, [dict get $counts $part])}]]"
}
set channel [open $out_dir/effective.sdc]
set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> name
    puts $summary "reference\t$name\t[format %.4f [arrival [get_pins $name]]]"
}

# Run time and peak memory of the session
set channel [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $channel] -> peak
close $channel
puts $summary "seconds\t[format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]"
puts $summary "peak_mb\t[expr {$peak / 1024}]"
puts $summary "end\tdone"
close $summary
file rename -force $out_dir/summary.part $out_dir/summary.tsv
