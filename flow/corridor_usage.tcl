# Corridor track use
# Counts the nets whose global routes cross the middle of each corridor on Metal2 and Metal4, against
# the tracks of both layers there.
set block [ord::get_db_block]
set report [open $stage_dir/reports/6_detail_place.corridors.txt w]
puts $report [format "%-12s %9s %9s %8s %8s %6s" corridor x_from x_to y tracks used]
foreach {name x_from x_to y} $corridors {
    set low  [ord::microns_to_dbu $x_from]
    set high [ord::microns_to_dbu $x_to]
    set cut  [ord::microns_to_dbu $y]
    set used 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set crossings {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            if {$layer ni {Metal2 Metal4}} {
                continue
            }
            if {[$box yMin] <= $cut && [$box yMax] >= $cut && [$box xMax] > $low && [$box xMin] < $high} {
                dict set crossings $layer 1
            }
        }
        incr used [dict size $crossings]
    }
    set tracks [expr {2 * int(($x_to - $x_from) / 0.48)}]
    puts $report [format "%-12s %9.2f %9.2f %8.2f %8d %5.1f%%" $name $x_from $x_to $y $tracks [expr {100.0 * $used / $tracks}]]
}
close $report
