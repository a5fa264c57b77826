# Scan flop swap, ahead of the power grid
source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

# Each plain flop is rebuilt as the scan flop of the same drive and outputs, under its own
# name and on its own nets. Its scan data input stays open until the chains are stitched.
set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrb* [[$inst getMaster] getName]] || [regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]]} {
        incr kept
    }
}
puts "scan swap: $swapped flops swapped, $kept flops or latches left without scan"
if {$kept > 0} {
    error "scan swap: $kept storage cells have no scan twin"
}

# Removes a tie cell or a buffer of a constant, and the cells behind it that drive nothing else
proc remove_constant_driver {inst port} {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(tie|buf_|inv_)} $master]} {
        error "scan swap: $port is driven by [$inst getName] ($master), not by a constant"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            foreach driver $drivers {
                remove_constant_driver $driver $port
            }
            odb::dbNet_destroy $net
        }
    }
}

# Scan outputs
# The RTL ties every scan output low. The tie cell, and any buffers that synthesis put after
# it, are removed here so that placement does not rebuild them, and each port waits for its chain.
foreach port $scan_ports {
    set bterm [$block findBTerm "scan_out\[$port\]"]
    if {[$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            remove_constant_driver [$iterm getInst] [$bterm getName]
        }
    }
}

report_stage 3_scan
save_stage 3_scan
