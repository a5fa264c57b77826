# Set-up shared by the stages after detailed placement: every mode at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]

set modes   {func bist shift}
set corners {slow fast typ}
set cell_corner  {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# Options of the layout tool that OpenROAD lacks, by step; empty without the hook file
set tool_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
proc tool_option {step} {
    global tool_options
    if {[dict exists $tool_options $step]} {
        return [dict get $tool_options $step]
    }
    return {}
}

# Libraries of one corner, with the hardened blocks' timing views from their routed databases
proc corner_libraries {corner} {
    global platform macros blocks cell_corner macro_corner stage_dir
    set files [list $platform/lib/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
    foreach macro $macros {
        lappend files $platform/lib/${macro}_[dict get $macro_corner $corner].lib
    }
    foreach block $blocks {
        lappend files [file dirname $stage_dir]/$block/final/${block}_$corner.lib
    }
    return $files
}

# Scenes: each mode at the slow corner for setup and at the fast corner for hold. The typical
# corner is read only for the clock slew check.
proc load_scenes {name {scene_corners {slow fast}}} {
    global platform macros blocks stage_dir root_dir level modes
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $platform/lef/$macro.lef
    }
    foreach block $blocks {
        read_lef [file dirname $stage_dir]/$block/final/$block.lef
    }
    foreach corner $scene_corners {
        foreach file [corner_libraries $corner] {
            read_liberty $file
        }
    }
    read_db $stage_dir/$name.odb
    foreach mode $modes {
        read_sdc -mode $mode $root_dir/constraints/${level}_$mode.sdc
    }
    foreach mode $modes {
        foreach corner $scene_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    set_mode func
    source $platform/setRC.tcl
}

# Port budgets count from the mean clock arrival, so the constraints are read again once the
# tree stands.
proc reread_constraints {} {
    global root_dir level modes
    set ::clock_tree_built 1
    foreach mode $modes {
        read_sdc -mode $mode $root_dir/constraints/${level}_$mode.sdc
    }
    set_mode func
}

proc report_scenes {name} {
    global stage_dir
    set report $stage_dir/reports/$name
    report_design_area > $report.area.txt
    report_worst_slack -max > $report.slack.txt
    report_tns -max >> $report.slack.txt
    report_worst_slack -min >> $report.slack.txt
    report_tns -min >> $report.slack.txt
    report_checks -path_delay max -group_path_count 20 -format end > $report.setup_ends.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report.setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -format end > $report.hold_ends.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 > $report.hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.limits.txt
}
