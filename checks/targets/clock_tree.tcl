# Clock arrival at every core clock sink of a routed level, one corner a session
set corner $::env(CORNER)
foreach file $::env(LEF_FILES) {
    read_lef $file
}
foreach file $::env(LIBERTY_FILES) {
    read_liberty $file
}
read_db $::env(LAYOUT_DB)

# The written constraints name the slow library in their driving cells, so a copy names the
# library of this corner instead.
set report_dir [file dirname $::env(REPORT)]
file mkdir $report_dir
set channel [open $::env(SDC_FILE)]
set constraints [read $channel]
close $channel
set cell_library [file rootname [file tail [lindex $::env(LIBERTY_FILES) 0]]]
regsub -all -- {-library sg13g2_stdcell_\S+} $constraints "-library $cell_library" constraints
set corner_sdc $report_dir/[file rootname [file tail $::env(SDC_FILE)]]_$corner.sdc
set channel [open $corner_sdc w]
puts -nonewline $channel $constraints
close $channel
read_sdc $corner_sdc
read_spef $::env(SPEF_FILE)

# Arrivals are taken without the on-chip variation derate, so early and late agree and the
# figures are those that the tree was built to.
unset_timing_derate

set clock core_clk
set sinks [all_registers -clock $clock -clock_pins]
set report [open $::env(REPORT) w]
puts $report "corner $corner"
set port [get_ports $clock]
puts $report [format "port %s %.4f %.4f" $clock [get_property $port arrival_max_rise] [get_property $port slew_max_rise]]

# Registers, macros and hardened blocks. Spare flops are left out, because their clock is tied.
foreach pin $sinks {
    if {$clock ni [get_name [get_property $pin clocks]]} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match spare_* [get_full_name $cell]]} {
        continue
    }
    set master [get_property $cell ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {[string match RM_IHPSG13_* $master]} {
        set kind macro
    } elseif {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        set kind block
    } else {
        set kind register
    }
    puts $report [format "%s %s %.4f %.4f" $kind [get_full_name $pin] $arrival [get_property $pin slew_max_rise]]
}

# The registers of each macro: those that launch a path into one of its inputs and those that
# capture its read data
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set macro [get_cells [$inst getName]]
    set inputs {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set own {}
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $pin is_register_clock]} {
            lappend own [get_full_name $pin]
        }
    }
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_cells -of_objects $pin]
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
            lappend own [get_full_name $clock_pin]
        }
    }
    foreach pin [lsort -unique $own] {
        puts $report "macro_register [get_full_name $macro] $pin"
    }
}
close $report
