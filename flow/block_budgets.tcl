# Boundary paths held to the block budgets
# The top's repair leaves a boundary path alone while it meets the period, and in one run four
# shares went past their budgets. So each boundary path gets a max delay of its budget plus the
# block's own setup (inputs) or clock-to-output time (outputs). These exceptions stay in this
# session and never reach the sign-off constraints.
set period      [get_property [get_clocks core_clk] period]
set uncertainty 0.25

# Every pin is measured before any exception is set, because each one makes the timer start over.
set limits {}
foreach block $blocks {
    set budget [block_budgets $block]
    foreach inst [instances_of $block] {
        foreach pin [get_pins [$inst getName]/*] {
            set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
            if {![dict exists $budget $port]} {
                continue
            }
            set path [lindex [find_timing_paths -through $pin -path_delay max -group_path_count 1] 0]
            if {$path eq {}} {
                continue
            }
            foreach point [get_property $path points] {
                if {[get_property $point pin] eq $pin} {
                    set at_pin $point
                }
            }
            if {[get_property $pin direction] eq "input"} {
                set setup [expr {$period - $uncertainty - [get_property $at_pin required]}]
                lappend limits -to $pin [expr {[dict get $budget $port] + $uncertainty + $setup}]
            } else {
                set clock_to_output [get_property $at_pin arrival]
                lappend limits -through $pin [expr {[dict get $budget $port] + $uncertainty + $clock_to_output}]
            }
        }
    }
}
foreach {option pin limit} $limits {
    set_max_delay $limit $option $pin
}
puts "block budgets: [expr {[llength $limits] / 3}] boundary pins held to their budgets"
