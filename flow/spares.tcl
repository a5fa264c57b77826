# Spare cells for metal-only changes
# Groups of common gates and a reset flop, about 0.5% of the level's cells, spread on an even grid
# over the rows that hold no macro, block or keep-out. Every input is tied low and every output is
# left open. The groups are placed here, after scan stitching, so no spare flop joins a chain.
set spare_share 0.005
set spare_cells {
    inv      sg13g2_inv_2     {A}
    buffer   sg13g2_buf_2     {A}
    nand     sg13g2_nand2_1   {A B}
    nor      sg13g2_nor2_1    {A B}
    aoi      sg13g2_a21oi_1   {A1 A2 B1}
    mux      sg13g2_mux2_1    {A0 A1 S}
    flop     sg13g2_dfrbp_1   {D CLK RESET_B}
}

set block [ord::get_db_block]
set database [ord::get_db]
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad] && ![$master isFiller] && [$master getType] eq "CORE"} {
        incr logic_cells
    }
}
set cells_per_group [expr {[llength $spare_cells] / 3 + 2}]
set group_count [expr {max(1, int(round($logic_cells * $spare_share / $cells_per_group)))}]

# Free area: rows, less macros and blocks with their halo, and for the top the band alone
set blocked {}
set halo [ord::microns_to_dbu [expr {$macro_halo + 10}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set rows [$block getRows]
set core [$block getCoreArea]
set group_width [ord::microns_to_dbu 40]

proc free_point {x y} {
    global blocked rows group_width
    foreach box $blocked {
        lassign $box x1 y1 x2 y2
        if {$x + $group_width > $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            return 0
        }
    }
    foreach row $rows {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $group_width <= [$box xMax]} {
            return 1
        }
    }
    return 0
}

# The coarsest grid that still holds every group
set points {}
set pitch [expr {max([$core dx], [$core dy])}]
while {[llength $points] < $group_count} {
    set pitch [expr {int($pitch * 0.9)}]
    set points {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            if {[free_point $x $y]} {
                lappend points [list $x $y]
            }
        }
    }
}
set stride [expr {double([llength $points]) / $group_count}]

# Groups
set site_width [ord::microns_to_dbu 0.48]
set spare_insts {}
for {set group 0} {$group < $group_count} {incr group} {
    lassign [lindex $points [expr {int($group * $stride)}]] x y
    foreach row $rows {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            set y [$box yMin]
            set row_orient [$row getOrient]
            break
        }
    }
    set x [expr {($x / $site_width) * $site_width}]
    set tie_nets {}
    foreach side {0 1} {
        set tie [odb::dbInst_create $block [$database findMaster sg13g2_tielo] spare_${group}_tie$side]
        set net [odb::dbNet_create $block spare_${group}_low$side]
        [$tie findITerm L_LO] connect $net
        $tie setLocation $x $y
        $tie setOrient $row_orient
        $tie setPlacementStatus PLACED
        set x [expr {$x + [[$tie getMaster] getWidth]}]
        lappend tie_nets $net
        lappend spare_insts $tie
    }
    set input 0
    foreach {kind master pins} $spare_cells {
        set inst [odb::dbInst_create $block [$database findMaster $master] spare_${group}_$kind]
        foreach pin $pins {
            [$inst findITerm $pin] connect [lindex $tie_nets [expr {$input % 2}]]
            incr input
        }
        $inst setLocation $x $y
        $inst setOrient $row_orient
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {$kind ne "flop"} {
            lappend spare_insts $inst
        }
    }
}

# Repair must leave the spare gates and their ties alone. The flops stay free, because a
# dont-touch flop stops the clock tree builder.
foreach inst $spare_insts {
    set_dont_touch [get_cells [$inst getName]]
}
puts "spare cells: $group_count groups of $cells_per_group cells for $logic_cells cells"
