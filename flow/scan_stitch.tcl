# Scan stitch by location, after the first global placement
# Each chain takes an equal share of the scan flops in a vertical stripe of the die, and runs north
# through the stripe's west half and back south through its east half, so both ends lie near the
# test pins on the south edge.
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set chain_count [llength $scan_ports]
puts "scan stitch: [llength $flops] scan flops in $chain_count chains"

# Serpentine order in rows of 20 um, northwards or southwards
proc serpentine {flops north} {
    set row_height [ord::microns_to_dbu 20.0]
    set rows [dict create]
    foreach flop $flops {
        dict lappend rows [expr {[lindex $flop 2] / $row_height}] $flop
    }
    set order [lsort -integer [dict keys $rows]]
    if {!$north} {
        set order [lreverse $order]
    }
    set result {}
    set eastward 1
    foreach row $order {
        set members [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set members [lreverse $members]
        }
        lappend result {*}$members
        set eastward [expr {!$eastward}]
    }
    return $result
}

# Feed segments
# Where a top scan input runs into a block's chain, a segment of the top's flops near that block
# is put ahead of it, so the chains at the boundary come out even.
set feeds {}
if {[llength $scan_feeds] > 0} {
    set block_chain 0
    set chain_file [file dirname $stage_dir]/$blocks/reports/scan_chains.txt
    set channel [open $chain_file]
    set block_chains [read $channel]
    close $channel
    foreach {port length} $block_chains {
        set block_chain [expr {max($block_chain, $length)}]
    }
    set count [expr {[llength $scan_ports] + [llength $scan_feeds]}]
    set boundary [expr {[llength $flops] + [llength $scan_feeds] * $block_chain}]
    set feed_length [expr {max(0, ($boundary + $count - 1) / $count - $block_chain)}]
    puts "scan stitch: block chains of $block_chain flops, feed segments of $feed_length"

    foreach port $scan_feeds {
        set net [[$block findBTerm "scan_in\[$port\]"] getNet]
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] isBlock]} {
                set target $iterm
            }
        }
        set box [[$target getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [$box yMax]
        set near [lsort -real -index 3 [lmap flop $flops {
            list {*}$flop [expr {hypot([lindex $flop 1] - $x, [lindex $flop 2] - $y)}]
        }]]
        set segment [lrange $near 0 [expr {$feed_length - 1}]]
        set taken [lmap flop $segment {lindex $flop 0}]
        set rest {}
        foreach flop $flops {
            if {[lindex $flop 0] ni $taken} {
                lappend rest $flop
            }
        }
        set flops $rest
        lappend feeds $port $target [lmap flop [serpentine $segment 1] {lindex $flop 0}]
    }
}

# A flop whose reset pin is tied off, through buffers or not, has no reset
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![regexp {^sg13g2_(buf|inv)_} $master]} {
            return 1
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The scan output is tapped from the last flop's output, so that flop must not also drive a wide
# functional net, whose buffer tree repair would rebuild around the tap.
proc light_output {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net eq "NULL" || [llength [$net getITerms]] <= 3}]
}

proc excluded_end {inst} {
    if {![light_output $inst]} {
        return 1
    }
    foreach pattern $::scan_end_excluded {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

set chains {}
set total [llength $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $stripe $half end] 0]]
    set order [lmap flop $order {lindex $flop 0}]

    # A chain ends on a flop with a reset, so that its scan output is defined once reset is applied
    # in functional mode, and never on the first stage of a synchronizer. The last such flop of the
    # serpentine is moved to the end.
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $order $index]
        if {[has_reset $inst] && ![excluded_end $inst]} {
            break
        }
    }
    if {$index < 0} {
        error "scan stitch: chain $chain has no flop with a reset to end on"
    }
    set order [linsert [lreplace $order $index $index] end $inst]
    lappend chains $order
}

# Scan data nets
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

set db [ord::get_db]
foreach order $chains port $scan_ports {
    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$port\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    set out_net [$scan_out getNet]
    if {$out_net eq "NULL"} {
        set out_net [odb::dbNet_create $block "scan_out\[$port\]"]
        $scan_out connect $out_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $port from scan_in\[$port\] to scan_out\[$port\], [llength $order] flops"
}

foreach {port target order} $feeds {
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    $target disconnect
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    $target connect $net
    puts "scan stitch: feed $port from scan_in\[$port\] to [[$target getInst] getName]/[[$target getMTerm] getName], [llength $order] flops"
}

set report [open $stage_dir/reports/scan_chains.txt w]
foreach order $chains port $scan_ports {
    puts $report "$port [llength $order]"
}
close $report
