# The top's share of every slice port path in the routed design, both levels flat at the slow corner
foreach {name variable} {sdc SHARES_SDC top_netlist SHARES_TOP_NETLIST slice_netlist SHARES_SLICE_NETLIST
        top_spef SHARES_TOP_SPEF slice_spef SHARES_SLICE_SPEF report_file SHARES_REPORT
        platform PLATFORM_DIR pdk_root PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL slice_shares no value for $variable"
        exit 1
    }
    set $name $::env($variable)
}

# The SRAM views come from the kit's own folder, whose capacitance limit is in picofarads.
set sram_lib_dir $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries $sram_lib_dir/${macro}_slow_1p08V_125C.lib
}
foreach file [concat $libraries [list $sdc $top_netlist $slice_netlist $top_spef $slice_spef]] {
    if {![file readable $file]} {
        puts "FAIL slice_shares missing input $file"
        exit 1
    }
}

# Design
foreach library $libraries {
    read_liberty $library
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design narita_psw
set slices [lsort [lmap cell [get_cells -filter "ref_name == psw_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
    puts "FAIL slice_shares found [llength $slices] slice instances, not 4"
    exit 1
}

proc read_parasitics {} {
    global top_spef slice_spef slices
    read_spef $top_spef
    foreach slice $slices {
        read_spef -path $slice $slice_spef
    }
}
read_parasitics

# The constraints measure the mean clock arrival on the propagated tree, and ask for it before the
# loads are set, so the parasitics are read again once they stand.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

set clock core_clk
set period [get_property [get_clocks $clock] period]
set uncertainty 0.25

# Reference of each slice: the mean clock arrival at its registers, late for the launch of its
# inputs' budgets and early for the capture against its outputs' budgets, as the slice's own
# constraints count from its mean arrival
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![regexp {^(u_slice\d+)/} $name -> slice]} {
        continue
    }
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    dict lappend late $slice [get_property $pin arrival_max_rise]
    dict lappend early $slice [get_property $pin arrival_min_rise]
}
foreach slice $slices {
    set times [dict get $late $slice]
    dict set reference $slice input [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set times [dict get $early $slice]
    dict set reference $slice output [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Shares, measured at the slice's own port buffer: an input's arrival there less the slice's late
# mean, an output's slice early mean plus the period, less the uncertainty and the required time
# at the buffer's output. Either one also counts the slice's wire between pin and buffer.
proc timed {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

set skipped {core_clk scan_en test_mode scan_in scan_out}
set worst [dict create]
set untimed {}
foreach slice $slices {
    set index [string range $slice 7 end]
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        set port [regsub {\[\d+\]$} [string range $name [string length $slice/] end] {}]
        if {$port in $skipped} {
            continue
        }
        set direction [get_property $pin direction]
        set share {}
        foreach leaf [get_pins -of_objects [get_nets $name]] {
            if {![string match $slice/* [get_full_name $leaf]] || [get_property $leaf direction] ne $direction} {
                continue
            }
            foreach edge {rise fall} {
                set arrival [get_property $leaf arrival_max_$edge]
                set slack [get_property $leaf slack_max_$edge]
                if {![timed $arrival] || ![timed $slack]} {
                    continue
                }
                if {$direction eq "input"} {
                    set value [expr {$arrival - [dict get $reference $slice input]}]
                } else {
                    set value [expr {[dict get $reference $slice output] + $period - $uncertainty - ($arrival + $slack)}]
                }
                if {$share eq {} || $value > $share} {
                    set share $value
                }
            }
        }
        if {$share eq {}} {
            lappend untimed $name
            continue
        }
        set key [list $port $direction]
        if {![dict exists $worst $key $index] || $share > [dict get $worst $key $index]} {
            dict set worst $key $index $share
        }
    }
}

set report [open $report_file w]
puts $report [format "%-12s %-6s %8s %8s %8s %8s %8s" port dir slice0 slice1 slice2 slice3 worst]
foreach key [lsort [dict keys $worst]] {
    lassign $key port direction
    set shares [lmap index {0 1 2 3} {dict get $worst $key $index}]
    puts $report [format "%-12s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f" $port $direction {*}$shares [tcl::mathfunc::max {*}$shares]]
}
foreach kind {input output} {
    puts $report [format "%-19s %8.3f %8.3f %8.3f %8.3f" "reference $kind" \
        {*}[lmap slice $slices {dict get $reference $slice $kind}]]
}
puts $report "untimed (constant or unloaded): [lsort -dictionary $untimed]"
close $report
puts "PASS slice_shares [dict size $worst] port groups measured in [llength $slices] placements"
