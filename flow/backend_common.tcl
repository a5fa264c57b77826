# Set-up shared by the stages after detailed placement: every mode at the slow and fast corners
source [file join [file dirname [info script]] common.tcl]

set modes   {func bist shift}
set cell_corner  {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set macro_corner {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# Cells that repair must not use: clock gates, probes, fill, decap and antenna cells, and the
# tristate drivers
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap* sg13g2_fill*
    sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn*}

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

# Gate areas of the hardened blocks' inputs
# The block LEF gives them under ANTENNAMODEL OXIDE1, which the database leaves out, so antenna
# checks and repair here would take a block input for no gate at all while sign-off counts it.
# Each area is entered again as the pin's default model.
proc block_gate_areas {} {
    global blocks stage_dir
    set db [ord::get_db]
    set tech [$db getTech]
    foreach block $blocks {
        set master [$db findMaster $block]
        set lef [open [file dirname $stage_dir]/$block/final/$block.lef]
        set pin ""
        set count 0
        while {[gets $lef line] >= 0} {
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                continue
            }
            if {[regexp {^\s*ANTENNAGATEAREA\s+(\S+)\s+LAYER\s+(\S+)} $line -> area layer]} {
                # A database saved by an earlier stage already holds them
                set mterm [$master findMTerm $pin]
                if {[$mterm hasDefaultAntennaModel]} {
                    continue
                }
                $mterm createDefaultAntennaModel
                [$mterm getDefaultAntennaModel] addGateAreaEntry $area [$tech findLayer $layer]
                incr count
            }
        }
        close $lef
        puts "gate areas of $block inputs: $count"
    }
}

# Scenes: each mode at the slow corner for setup and at the fast corner for hold. Once the tree
# stands, clocks are propagated and the port budgets count from their mean arrival.
proc load_scenes {name {tree_built 1}} {
    global platform macros blocks stage_dir root_dir level modes
    set scene_corners {slow fast}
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
    block_gate_areas
    set ::clock_tree_built $tree_built
    foreach mode $modes {
        read_sdc -mode $mode $root_dir/constraints/${level}_$mode.sdc
    }
    foreach mode $modes {
        foreach corner $scene_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
        set_mode $mode
        limit_slew
        if {$tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    source $platform/setRC.tcl
    set_dont_use $::repair_dont_use
}

# Extracted parasitics, scaled for each corner
# The extraction rules are nominal. Setup is judged with the capacitance times 1.12 and hold with
# it times 0.88, as in sign-off timing, so repair and reports see the same wire loads.
set rc_scale {slow 1.12 fast 0.88 typ 1.00}

proc corner_spef {spef corner} {
    return [file rootname $spef].$corner.spef
}

proc scale_spef {spef corners} {
    global root_dir rc_scale
    foreach corner $corners {
        exec $root_dir/scripts/scale_spef [dict get $rc_scale $corner] $spef [corner_spef $spef $corner]
    }
}

proc read_extracted {spef} {
    global modes
    scale_spef $spef {slow fast}
    foreach mode $modes {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner [corner_spef $spef $corner]
        }
    }
}

# Port budgets count from the mean clock arrival, so the constraints are read again once the
# tree stands.
proc reread_constraints {} {
    global root_dir level modes
    set ::clock_tree_built 1
    foreach mode $modes {
        read_sdc -mode $mode $root_dir/constraints/${level}_$mode.sdc
        set_mode $mode
        limit_slew
        set_propagated_clock [all_clocks]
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

# Clock arrival at the registers and at each macro's clock pin, by scene, against the registers'
# mean: the designed SRAM skew shows as the macros' offset.
proc report_clock_arrivals {name} {
    global stage_dir
    set channel [open $stage_dir/reports/$name.arrivals.txt w]
    puts $channel [format "%-12s %-44s %8s %8s %8s %8s" scene sinks count min mean max]
    set_mode func
    set clock [lindex [all_clocks] 0]
    dict for {scene pins} [::clock_arrival::sinks [get_name $clock]] {
        set registers {}
        set macro_pins {}
        dict for {pin time} $pins {
            if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend macro_pins [get_full_name $pin] $time
            } else {
                lappend registers $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        puts $channel [format "%-12s %-44s %8d %8.3f %8.3f %8.3f" $scene registers [llength $registers] \
            [tcl::mathfunc::min {*}$registers] $mean [tcl::mathfunc::max {*}$registers]]
        foreach {pin time} $macro_pins {
            puts $channel [format "%-12s %-44s %8s %8s %8.3f %8s" $scene $pin "" offset [expr {$time - $mean}] ""]
        }
        # A block's own tree follows its clock pin: the block's registers see that arrival plus
        # the insertion delay of its timing view.
        foreach block $::blocks {
            foreach inst [instances_of $block] {
                set pin [get_pins [$inst getName]/[get_name $clock]]
                with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
                if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    puts $channel [format "%-12s %-44s %8s %8s %8.3f %8s" $scene [get_full_name $pin] "" pin \
                        [expr {($early + $late) / 2}] ""]
                }
            }
        }
    }
    close $channel
}

# Ports that meet logic with no buffer between. Every such port that switches gets a buffer of
# its own, and so does scan enable, which is constant in the functional mode that repair sees.
# Hold repair may turn a port buffer into a delay cell, which still counts.
proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]}]
}

proc bare_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            if {[get_property [get_ports [$bterm getName]] is_clock]} {
                continue
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL" && ![is_buffer $master]} {
                    lappend bare $bterm
                    break
                }
            }
        } elseif {[$bterm getIoType] eq "OUTPUT"} {
            set driver {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] getMaster]
                }
            }
            if {$driver ne {} && ![$driver isBlock] && ![is_buffer $driver]} {
                lappend bare $bterm
            }
        }
    }
    return $bare
}

proc buffer_bare_ports {} {
    set count 0
    foreach bterm [bare_ports] {
        set name [$bterm getName]
        insert_buffer -net [[$bterm getNet] getName] -buffer_cell sg13g2_buf_4 \
            -buffer_name ${name}_port_buffer -net_name ${name}_port
        incr count
    }
    return $count
}

# Slew, capacitance and fanout violations. The SRAM outputs are left out, because their Liberty
# gives the capacitance limit in farads, which the layout tool reads as no load at all.
proc limit_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set count 0
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && ![string match *u_macro/A_DOUT* $line]} {
            incr count
        }
    }
    return $count
}

# Nets behind test_mode
# Every mode holds test_mode by case analysis, so the limits above leave out the nets that it
# drives, the clock gates' test enables and the reset bypasses among them. Sign-off checks their
# slew in every mode, so they are counted and repaired with that case analysis lifted. It is set
# back to the constraints' values (1 in shift, 0 otherwise) rather than by reading them again,
# which would move the port budgets and change later repair.
set test_mode_case {func 0 bist 0 shift 1}

proc set_test_mode_case {lifted} {
    global modes test_mode_case
    foreach mode $modes {
        set_mode $mode
        if {$lifted} {
            unset_case_analysis [get_ports test_mode]
        } else {
            set_case_analysis [dict get $test_mode_case $mode] [get_ports test_mode]
        }
    }
    set_mode func
}

proc test_mode_violations {} {
    set_test_mode_case 1
    set count [limit_violations]
    set_test_mode_case 0
    return $count
}

proc repair_test_mode_nets {} {
    set_test_mode_case 1
    repair_design -cap_margin 15 -slew_margin 15
    set_test_mode_case 0
}

# Slice clock balance
# A slice's registers see its clock pin's arrival plus the insertion of its timing view, whose
# table gives the latest register. The slice's own report gives the step from that register down
# to the mean, so the slice's register mean can be set against the top's at each corner.
proc view_insertion {library} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
            $text -> template values]} {
        error "$library: no clock tree path"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp -start $start {index_1\("([^"]*)"\)} $text -> index]} {
        error "$library: no template $template"
    }
    return [list [split $index ,] [split $values ,]]
}

proc interpolate {table slew} {
    lassign $table slews delays
    if {$slew <= [lindex $slews 0]} {
        return [lindex $delays 0]
    }
    for {set index 1} {$index < [llength $slews]} {incr index} {
        set high [lindex $slews $index]
        if {$slew <= $high} {
            set low [lindex $slews $index-1]
            set low_delay [lindex $delays $index-1]
            return [expr {$low_delay + ([lindex $delays $index] - $low_delay) * ($slew - $low) / ($high - $low)}]
        }
    }
    return [lindex $delays end]
}

proc block_register_step {block corner} {
    global stage_dir
    set report [file dirname $stage_dir]/$block/reports/11_final.arrivals.txt
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {![regexp -line "^func_$corner\\s+registers\\s+\\d+\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> low mean high]} {
        error "$report: no func_$corner registers"
    }
    return [expr {$high - $mean}]
}

# Each block clock pin's register mean against the top's, by corner, with the top's window
proc block_clock_offsets {} {
    global blocks
    set clock [get_name [lindex [all_clocks] 0]]
    set offsets {}
    set sinks [::clock_arrival::sinks $clock]
    foreach corner {slow fast} {
        set scene func_$corner
        set registers {}
        dict for {pin time} [dict get $sinks $scene] {
            if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend registers $time
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        sta::set_cmd_scene [sta::find_scene $scene]
        foreach block $blocks {
            set view [view_insertion [lindex [corner_libraries $corner] end]]
            set step [block_register_step $block $corner]
            foreach inst [instances_of $block] {
                set pin [get_pins [$inst getName]/$clock]
                with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
                if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                    error "no clock arrival at [get_full_name $pin] in $scene"
                }
                set arrival [expr {($early + $late) / 2}]
                set slice_mean [expr {$arrival + [interpolate $view [get_property $pin slew_max_rise]] - $step}]
                dict set offsets [get_full_name $pin] $corner [list [expr {$slice_mean - $mean}] \
                    [expr {$low - $mean}] [expr {$high - $mean}]]
            }
        }
    }
    sta::set_cmd_scene [sta::find_scene func_slow]
    return $offsets
}

proc report_block_offsets {offsets} {
    dict for {pin corners} $offsets {
        set line $pin
        dict for {corner figures} $corners {
            lassign $figures offset low high
            append line [format "  %s %+.3f (top %+.3f to %+.3f)" $corner $offset $low $high]
        }
        puts "block clock: $line"
    }
}

# The delay that brings a block's register mean nearest the middle of the top's window at both
# corners, each offset taken as a share of its window's half width. A buffer on the clock pin
# adds at the fast corner about 0.45 of its delay at the slow one.
proc block_clock_delay {corners} {
    set best_delay 0.0
    set best_score 1e9
    for {set step 0} {$step <= 300} {incr step} {
        set delay [expr {$step * 0.002}]
        set score 0.0
        foreach corner {slow fast} ratio {1.0 0.45} {
            lassign [dict get $corners $corner] offset low high
            set middle [expr {($low + $high) / 2}]
            set half [expr {($high - $low) / 2}]
            set score [expr {max($score, abs($offset + $ratio * $delay - $middle) / $half)}]
        }
        if {$score < $best_score - 1e-9} {
            set best_score $score
            set best_delay $delay
        }
    }
    return [list $best_delay $best_score]
}

proc block_clocks_off {tolerance} {
    dict for {pin corners} [block_clock_offsets] {
        if {[lindex [block_clock_delay $corners] 0] > $tolerance || [block_clock_score $corners] > 0.8} {
            return 1
        }
    }
    return 0
}

proc block_clock_score {corners} {
    set score 0.0
    foreach corner {slow fast} {
        lassign [dict get $corners $corner] offset low high
        set score [expr {max($score, abs($offset - ($low + $high) / 2) / (($high - $low) / 2))}]
    }
    return $score
}

# Trimming a block clock pin. A pin that already has balance buffers gets the size of each that
# sets its registers nearest the middle of the top's window, judged on the extracted wires, which
# a change of size leaves valid. A pin that still needs more delay than the tolerance gets one new
# buffer a round, sized on placement estimates, which read its delay short, so the next round's
# sizing corrects what those estimates miss. The extracted parasitics are read again afterwards.
proc trim_block_clocks {tolerance spef} {
    set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set block [ord::get_db_block]
    set offsets [block_clock_offsets]
    report_block_offsets $offsets
    dict for {pin corners} $offsets {
        set prefix [string map {/ _} $pin]_balance
        foreach inst [$block getInsts] {
            if {![string match $prefix* [$inst getName]]} {
                continue
            }
            set name [$inst getName]
            set best_master [[$inst getMaster] getName]
            set best_score [block_clock_score [dict get [block_clock_offsets] $pin]]
            foreach master $buffers {
                replace_cell [get_cells $name] $master
                set score [block_clock_score [dict get [block_clock_offsets] $pin]]
                if {$score < $best_score - 0.01} {
                    set best_score $score
                    set best_master $master
                }
            }
            replace_cell [get_cells $name] $best_master
            puts [format "block clock: %s sized %s (score %.2f)" $name $best_master $best_score]
        }
    }
    set offsets [block_clock_offsets]
    set needed {}
    dict for {pin corners} $offsets {
        lassign [block_clock_delay $corners] delay score
        puts [format "block clock: %s needs %.3f ns at the slow corner (score %.2f)" $pin $delay $score]
        if {$delay > $tolerance} {
            dict set needed $pin $delay
        }
    }
    if {[dict size $needed] == 0} {
        return 0
    }
    estimate_parasitics -placement
    dict for {pin delay} $needed {
        set start [lindex [dict get [dict get [block_clock_offsets] $pin] slow] 0]
        set goal [expr {$start + $delay}]
        set name [string map {/ _} $pin]_balance
        set inst [insert_buffer -load_pins [get_pins $pin] -buffer_cell [lindex $buffers 0] \
            -buffer_name $name -net_name ${name}_net]
        foreach master [lrange $buffers 1 end] {
            estimate_parasitics -placement
            if {[lindex [dict get [dict get [block_clock_offsets] $pin] slow] 0] <= $goal + $tolerance} {
                break
            }
            replace_cell $inst $master
        }
        estimate_parasitics -placement
        set offset [lindex [dict get [dict get [block_clock_offsets] $pin] slow] 0]
        puts [format "block clock: %s, one buffer, %+.3f ns at the slow corner" $pin [expr {$offset - $start}]]
    }
    read_extracted $spef
    return [dict size $needed]
}

# Block port shares on the routed top
# A block port's share is the top's part of the boundary path, counted as the block's constraints
# count its budget: for an input, the latest arrival at the pin less the late mean clock arrival at
# the block's registers; for an output, the early mean plus the period, less the uncertainty and
# the required time at the pin. Each mean is the clock pin's arrival plus the timing view's
# insertion, less the step from the latest register to the mean in the block's own report. On
# R15's routed top these shares read 0.08 to 0.09 ns above those that both netlists flat give, at
# every pin, so holding them to the budgets holds the flat shares too.
proc block_register_means {} {
    global blocks
    set clock [get_name [lindex [all_clocks] 0]]
    set view [view_insertion [lindex [corner_libraries slow] end]]
    set means {}
    foreach block $blocks {
        set step [block_register_step $block slow]
        foreach inst [instances_of $block] {
            set pin [get_pins [$inst getName]/$clock]
            with_output_to_variable text [list report_arrival -scene func_slow -digits 4 $pin]
            if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "no clock arrival at [get_full_name $pin] in func_slow"
            }
            set insertion [expr {[interpolate $view [get_property $pin slew_max_rise]] - $step}]
            dict set means [$inst getName] [list [expr {$early + $insertion}] [expr {$late + $insertion}]]
        }
    }
    return $means
}

# The share of one pin and the worst path that sets it, in mode func at the slow corner
proc pin_share {pin early late} {
    set period [get_property [lindex [all_clocks] 0] period]
    set input [expr {[get_property $pin direction] eq "input"}]
    set share {}
    set worst {}
    foreach edge {rise fall} {
        set option [expr {$input ? "-${edge}_to" : "-${edge}_through"}]
        set path [lindex [find_timing_paths $option $pin -path_delay max -scenes func_slow -group_path_count 1] 0]
        if {$path eq {}} {
            continue
        }
        foreach point [get_property $path points] {
            if {[get_property $point pin] ne $pin} {
                continue
            }
            if {$input} {
                set value [expr {[get_property $point arrival] - $late}]
            } else {
                set value [expr {$early + $period - 0.25 - [get_property $point required]}]
            }
            if {$share eq {} || $value > $share} {
                set share $value
                set worst $path
            }
        }
    }
    return [list $share $worst]
}

# Every budgeted block pin: port, share and budget
proc block_shares {} {
    global blocks
    set means [block_register_means]
    set shares {}
    foreach block $blocks {
        set budget [block_budgets $block]
        foreach inst [instances_of $block] {
            lassign [dict get $means [$inst getName]] early late
            foreach pin [get_pins [$inst getName]/*] {
                set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
                if {![dict exists $budget $port]} {
                    continue
                }
                set share [lindex [pin_share $pin $early $late] 0]
                if {$share ne {}} {
                    dict set shares [get_full_name $pin] [list $port $share [dict get $budget $port]]
                }
            }
        }
    }
    return $shares
}

proc shares_over {} {
    set over {}
    dict for {pin figures} [block_shares] {
        lassign $figures port share budget
        if {$share > $budget} {
            dict set over $pin $figures
        }
    }
    return $over
}

# A pin over its budget gets the cells of its worst path on the top's side sized, nearest the pin
# first, each to the size of its own kind that gives the least share. Sizes are judged on the
# extracted wires, which a change of size leaves valid; the round then legalizes and routes again.
proc hold_block_shares {} {
    global repair_dont_use
    set means [block_register_means]
    set count 0
    dict for {name figures} [shares_over] {
        lassign $figures port share budget
        set pin [get_pins $name]
        lassign [dict get $means [file dirname $name]] early late
        lassign [pin_share $pin $early $late] share path
        set input [expr {[get_property $pin direction] eq "input"}]
        # Cells that drive the path between its register and the pin
        set cells {}
        set seen 0
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            if {$point_pin eq $pin} {
                set seen 1
                continue
            }
            if {$input == $seen || [get_property $point_pin direction] ne "output"} {
                continue
            }
            set cell [get_cells -of_objects $point_pin]
            if {[llength [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]] > 0} {
                continue
            }
            lappend cells [get_full_name $cell]
        }
        if {$input} {
            set cells [lreverse $cells]
        }
        puts [format "block share: %s %.3f ns against its budget of %s, %d cells on the path" \
            $name $share $budget [llength $cells]]
        foreach cell $cells {
            set master [get_property [get_cells $cell] ref_name]
            if {![regexp {^(.*)_\d+$} $master -> kind]} {
                continue
            }
            set best_master $master
            set best_share $share
            foreach size [lsort -unique [lmap lib_cell [get_lib_cells */${kind}_*] {get_name $lib_cell}]] {
                if {![regexp "^[string map {. \\.} $kind]_\\d+\$" $size] || $size eq $master} {
                    continue
                }
                set barred 0
                foreach pattern $repair_dont_use {
                    if {[string match $pattern $size]} {
                        set barred 1
                    }
                }
                if {$barred} {
                    continue
                }
                replace_cell [get_cells $cell] $size
                set trial [lindex [pin_share $pin $early $late] 0]
                if {$trial < $best_share - 0.005} {
                    set best_share $trial
                    set best_master $size
                }
            }
            replace_cell [get_cells $cell] $best_master
            set share [lindex [pin_share $pin $early $late] 0]
            if {$best_master ne $master} {
                puts [format "block share: %s sized %s from %s (share %.3f)" $cell $best_master $master $share]
                incr count
            }
        }
    }
    return $count
}

proc report_block_shares {file} {
    set channel [open $file w]
    puts $channel [format "%-36s %-12s %8s %8s %8s" pin port share budget margin]
    set over 0
    dict for {pin figures} [block_shares] {
        lassign $figures port share budget
        puts $channel [format "%-36s %-12s %8.3f %8s %+8.3f" $pin $port $share $budget [expr {$budget - $share}]]
        if {$share > $budget} {
            incr over
        }
    }
    close $channel
    return $over
}

# SRAM clock trim
# Each SRAM is clocked about 0.6 ns before the registers. Routing can make a macro's clock wire
# longer than the tree stage estimated, so a macro that comes out more than the tolerance late
# loses the last buffer before its clock pins, where that buffer drives nothing else, and one that
# comes out more than the tolerance early gets a buffer ahead of them. The offset is taken against
# the mean of all registers, or with reference "own" against the mean of the macro's own
# registers, those that launch into its inputs and those that capture its read data, as the
# target check takes it.
proc macro_clock_offsets {{reference all}} {
    set clock [get_name [lindex [all_clocks] 0]]
    set pins [dict get [::clock_arrival::sinks $clock] func_slow]
    set arrival {}
    set registers {}
    set macro_pins {}
    dict for {pin time} $pins {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            if {[get_name $pin] eq "A_CLK"} {
                lappend macro_pins [get_full_name $pin] $time
            }
        } else {
            dict set arrival [get_full_name $pin] $time
            lappend registers $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set offsets {}
    foreach {pin time} $macro_pins {
        set base $mean
        if {$reference eq "own"} {
            set times {}
            foreach name [macro_registers [get_cells -of_objects [get_pins $pin]]] {
                if {[dict exists $arrival $name]} {
                    lappend times [dict get $arrival $name]
                }
            }
            if {[llength $times] == 0} {
                error "macro clock: no register found on the pins of [file dirname $pin]"
            }
            set base [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
        dict set offsets $pin [expr {$time - $base}]
    }
    return $offsets
}

proc macro_registers {macro} {
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set own {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend own [get_full_name $pin]
        }
    }
    foreach pin [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -flat] {
        foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
            lappend own [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $own]
}

proc macro_clocks_late {skew tolerance {reference all}} {
    dict for {pin offset} [macro_clock_offsets $reference] {
        if {$offset > -$skew + $tolerance || $offset < -$skew - $tolerance} {
            return 1
        }
    }
    return 0
}

proc trim_macro_clocks {skew tolerance {reference all}} {
    set block [ord::get_db_block]
    set count 0
    dict for {pin offset} [macro_clock_offsets $reference] {
        # A macro that comes out early gets one small buffer ahead of both its clock pins.
        if {$offset < -$skew - $tolerance} {
            set macro [file dirname $pin]
            set name [string map {\\ {} / _ . _ \[ _ \] _} $macro]_clock_trim
            if {[get_cells -quiet $name] ne ""} {
                puts [format "macro clock: %s %+.3f ns, already trimmed" $pin $offset]
                continue
            }
            insert_buffer -load_pins [get_pins [list $macro/A_CLK $macro/A_BIST_CLK]] \
                -buffer_cell sg13g2_buf_2 -buffer_name $name -net_name ${name}_net
            puts [format "macro clock: %s %+.3f ns, buffer %s added" $pin $offset $name]
            incr count
            continue
        }
        if {$offset <= -$skew + $tolerance} {
            continue
        }
        set macro [$block findInst [file dirname $pin]]
        set net [[$macro findITerm A_CLK] getNet]
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                lappend loads $iterm
            }
        }
        set others 0
        foreach iterm $loads {
            if {[$iterm getInst] ne $macro} {
                incr others
            }
        }
        if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || $others > 0} {
            puts [format "macro clock: %s %+.3f ns, no buffer of its own to take out" $pin $offset]
            continue
        }
        set upstream [[$driver findITerm A] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $upstream
        }
        puts [format "macro clock: %s %+.3f ns, buffer %s taken out" $pin $offset [$driver getName]]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr count
    }
    return $count
}
