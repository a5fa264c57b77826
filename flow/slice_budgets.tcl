# The top's share of the slice port paths, against the slice budgets
source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail_place
estimate_parasitics -placement

set period      [get_property [get_clocks core_clk] period]
set uncertainty 0.25
set skipped {core_clk scan_en test_mode scan_in scan_out}

# Top-side shares
# A slice input's share is its arrival at the pin. An output's is what the top needs after the pin,
# counted back from the period and the uncertainty. Pins that the top ties off have no path.
set worst [dict create]
set untimed {}
foreach index {0 1 2 3} {
    set slice [format $slice_pattern $index]
    foreach pin [get_pins $slice/*] {
        set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        if {$port in $skipped} {
            continue
        }
        set direction [get_property $pin direction]
        set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
        if {$path eq {}} {
            lappend untimed [get_full_name $pin]
            continue
        }
        foreach point [get_property $path points] {
            if {[get_property $point pin] eq $pin} {
                if {$direction eq "input"} {
                    set share [get_property $point arrival]
                } else {
                    set share [expr {$period - $uncertainty - [get_property $point required]}]
                }
            }
        }
        set key [list $port $direction]
        if {![dict exists $worst $key $index] || $share > [dict get $worst $key $index]} {
            dict set worst $key $index $share
        }
    }
}

set budget [block_budgets psw_slice]

set report [open $stage_dir/reports/slice_budgets.txt w]
puts $report [format "%-12s %-6s %8s %8s %8s %8s %8s %8s" port dir slice0 slice1 slice2 slice3 worst budget]
set over {}
foreach key [lsort [dict keys $worst]] {
    lassign $key port direction
    set shares [lmap index {0 1 2 3} {dict get $worst $key $index}]
    set longest [tcl::mathfunc::max {*}$shares]
    set limit [expr {[dict exists $budget $port] ? [dict get $budget $port] : "none"}]
    puts $report [format "%-12s %-6s %8.3f %8.3f %8.3f %8.3f %8.3f %8s" $port $direction {*}$shares $longest $limit]
    if {$limit eq "none" || $longest > $limit} {
        lappend over "$port ([format %.3f $longest] ns, budget $limit)"
    }
}
puts $report "untimed (constant or unloaded): [lsort -dictionary $untimed]"
close $report

# A share over its budget means that the slice constraints no longer hold in every placement.
if {[llength $over] > 0} {
    error "slice budgets: the top's share exceeds the slice budget on [join $over {, }]"
}
