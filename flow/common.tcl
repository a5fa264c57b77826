# Set-up common to every layout stage
set level     $::env(LEVEL)
set stage_dir $::env(STAGE_DIR)
set platform  $::env(PLATFORM_DIR)
set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
source $flow_dir/config_$level.tcl

proc read_views {} {
    global platform macros blocks
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef [block_view $block lef]
    }
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro $macros {
        read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
    }
    foreach block $blocks {
        read_liberty [block_view $block slow]
    }
}

proc block_view {block kind} {
    global stage_dir
    set dir [file dirname $stage_dir]/$block/views
    if {$kind eq "lef"} {
        return $dir/$block.lef
    }
    return $dir/${block}_$kind.lib
}

# Timing set-up: functional constraints and slow corner wires
proc read_timing {{mode func}} {
    global platform root_dir level
    read_sdc $root_dir/constraints/${level}_$mode.sdc
    source $platform/setRC.tcl
}

proc load_stage {name} {
    global stage_dir
    read_views
    read_db $stage_dir/$name.odb
    read_timing
}

proc save_stage {name} {
    global stage_dir
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}

proc report_stage {name} {
    global stage_dir
    set report $stage_dir/reports/$name
    report_design_area > $report.area.txt
    report_worst_slack -max > $report.slack.txt
    report_tns >> $report.slack.txt
    report_worst_slack -min >> $report.slack.txt
    report_checks -path_delay max -group_path_count 20 -format end > $report.setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $report.hold_paths.txt
}

# Repair holds every net to 0.75 ns of slew, well inside the kit's 2.5 ns limit. Long nets left at
# the limit gave 1 to 1.4 ns edges across the top, whose delays the repair under-estimated.
set repair_slew 0.75

proc limit_slew {} {
    set_max_transition $::repair_slew [current_design]
}

# Routing tracks on the cells' own grid: 0.48 um across vertical layers, 0.42 um across horizontal ones
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Port budgets of a block, from the input_budgets and output_budgets lists in its own constraints
proc block_budgets {block} {
    global root_dir
    set channel [open $root_dir/constraints/$block.sdc]
    set text [read $channel]
    close $channel
    set budgets [dict create]
    foreach name {input_budgets output_budgets} {
        set command {}
        foreach line [split $text \n] {
            if {$command eq {} && ![string match "set $name *" $line]} {
                continue
            }
            append command $line \n
            if {[info complete $command]} {
                break
            }
        }
        if {$command eq {}} {
            error "no list $name in the constraints of $block"
        }
        foreach {ports value} [lindex $command 2] {
            foreach port $ports {
                dict set budgets [string map {{[*]} {}} $port] $value
            }
        }
    }
    return $budgets
}

proc instances_of {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}
