# Release views of a routed level that the flow does not write itself
source [file join [file dirname [file dirname [file normalize [info script]]]] flow backend_common.tcl]
set out_dir $::env(RELEASE_OUT)
set final_dir $stage_dir/final
file mkdir $out_dir

read_db $final_dir/$design.odb

# Power-connected netlist
# Masters without a signal pin (fill) stay out, as in the flow's own netlist and in the netlist
# that LVS compares.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        continue
    }
    set signals 0
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $name
    }
}
puts "release views: left out of the power netlist: [lsort $physical]"
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/$design.pg.v

# Parasitics of the corners that the flow did not scale
foreach corner $::env(RELEASE_SPEF_CORNERS) {
    exec $root_dir/scripts/scale_spef [dict get $rc_scale $corner] $final_dir/$design.spef $out_dir/${design}_$corner.spef
    puts "release views: $out_dir/${design}_$corner.spef scaled by [dict get $rc_scale $corner]"
}
