# Read-back of a released level in a timing session: one mode and one corner a session
foreach {name variable} {corner RELEASE_CORNER mode RELEASE_MODE def RELEASE_DEF sdc RELEASE_SDC spef RELEASE_SPEF
        lefs RELEASE_LEFS libraries RELEASE_LIBS summary_file RELEASE_SUMMARY} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        puts "FAIL release_timing no value for $variable"
        exit 1
    }
    set $name $::env($variable)
}
foreach file [concat $lefs $libraries [list $def $sdc $spef]] {
    if {![file readable $file]} {
        puts "FAIL release_timing missing input $file"
        exit 1
    }
}
set work_dir [file rootname $summary_file]
file mkdir $work_dir

# Views
foreach file $lefs {
    read_lef $file
}
foreach file $libraries {
    read_liberty $file
}
read_def $def

# The written constraints name the slow cell library in their driving cells, so a copy names the
# library of this corner instead.
set channel [open $sdc]
set constraints [read $channel]
close $channel
set cell_library [file rootname [file tail [lindex $libraries 0]]]
regsub -all -- {-library sg13g2_stdcell_\S+} $constraints "-library $cell_library" constraints
set corner_sdc $work_dir/[file rootname [file tail $sdc]]_$corner.sdc
set channel [open $corner_sdc w]
puts -nonewline $channel $constraints
close $channel

# Every object query of the constraints is watched while they are read, and one that finds nothing
# means that the constraints do not belong to this layout. Quiet queries, which current_design
# makes, may find nothing.
set unmatched {}
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $command ::watched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::watched_COMMAND {*}$args]]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $corner_sdc
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $command {}
    rename ::watched_$command $command
}
read_spef $spef

# Annotation
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $work_dir/annotation.txt w]
puts $channel $annotation
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL release_timing no annotation count in the timer's report"
    exit 1
}

# The spare cells' outputs are left open, so they drive no wire to annotate.
set listed 0
set spares 0
set in_list 0
foreach line [split $annotation \n] {
    if {[string match "*partially unannotated drivers*" $line]} {
        set in_list 0
    } elseif {[string match "*unannotated drivers*" $line]} {
        set in_list 1
    } elseif {$in_list && [string trim $line] ne ""} {
        incr listed
        if {[regexp {^(.+/)?spare_\d+_\w+/\w+$} [string trim $line]]} {
            incr spares
        }
    }
}
if {$listed != $unannotated} {
    puts "FAIL release_timing the timer lists $listed unannotated drivers, not $unannotated"
    exit 1
}
set unannotated [expr {$unannotated - $spares}]

# Worst slack of each side over every path group
proc worst {side} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
        set slack [$path slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set setup [worst max]
set hold [worst min]
report_checks -path_delay max -group_path_count 3 -digits 3 > $work_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $work_dir/hold_paths.txt

set failures {}
foreach query $unmatched {
    lappend failures "the constraints' query $query matches nothing"
}
if {$unannotated > 0 || $partial > 0} {
    lappend failures "$unannotated drivers without parasitics and $partial in part"
}
if {$setup eq {} || $hold eq {}} {
    lappend failures "no timed path"
}

set channel [open $summary_file w]
puts $channel "mode\t$mode"
puts $channel "corner\t$corner"
puts $channel "unmatched\t[llength $unmatched]"
puts $channel "unannotated\t$unannotated"
puts $channel "partially_unannotated\t$partial"
puts $channel "setup_slack\t[expr {$setup eq {} ? "none" : [format %.3f [expr {$setup * 1e9}]]}]"
puts $channel "hold_slack\t[expr {$hold eq {} ? "none" : [format %.3f [expr {$hold * 1e9}]]}]"
close $channel

foreach failure $failures {
    puts "FAIL release_timing $mode $corner: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "PASS release_timing $mode $corner: every query matched, every driver annotated"
