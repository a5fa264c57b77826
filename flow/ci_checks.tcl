# Checks on the globally placed slice: constraints in one mode, macros and supplies
source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set failures 0
proc failed {message} {
    global failures
    puts "check failed: $message"
    incr failures
}

read_views
read_db $stage_dir/5_global_place.odb

# Constraints that match nothing
# Every object query of the SDC is watched while it is read, and one that finds nothing fails.
set unmatched {}
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $command ::watched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
        if {[llength $found] == 0} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $root_dir/constraints/${design}_$mode.sdc
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $command {}
    rename ::watched_$command $command
}
foreach query $unmatched {
    failed "$mode: $query matches nothing"
}

# Unconstrained endpoints and other gaps
source $platform/setRC.tcl
# The spare flops have their clock tied low, so their clock pins are the only ones that may stay
# unclocked.
with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
set untimed 0
foreach line [split $setup_report \n] {
    if {[regexp {^\s+(\S+)$} $line -> object] && ![string match spare_*_flop/CLK $object]} {
        incr untimed
    } elseif {[regexp {^(Warning|Error)} $line] && ![string match "*unclocked register/latch pins*" $line]} {
        incr untimed
    }
}
if {$untimed > 0} {
    failed "$mode: the constraints leave endpoints, ports or clocks untimed"
}

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set site [ord::microns_to_dbu 0.48]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        failed "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        failed "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        failed "macro $name leaves the die"
    }
    if {([$box xMin] - [$die xMin]) % $site != 0} {
        failed "macro $name is off the site grid"
    }
    foreach other $placed {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            failed "macro $name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            failed "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        failed "grid of $net: $message"
    }
}

puts "flow checks in $mode: $failures failed"
if {$failures > 0} {
    exit 1
}
