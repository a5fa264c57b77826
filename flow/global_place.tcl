# Global placement with scan stitching
source [file join [file dirname [info script]] common.tcl]
load_stage 4_pdn
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Placement regions
# Registers that the floorplan puts in a given place are held to a region there, and their
# logic follows them by wire length. The placer keeps other cells out of these regions, so
# they are kept small.
set block [ord::get_db_block]
foreach {name patterns x1 y1 x2 y2} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        error "placement region $name: no cell matches $patterns"
    }
    puts "placement region $name: $members cells"
}

if {[llength $blocks] > 0} {
    source $flow_dir/block_budgets.tcl
}

global_placement -timing_driven -density $place_density

source $flow_dir/scan_stitch.tcl
global_placement -incremental -density $place_density

# Repair
estimate_parasitics -placement
limit_slew
repair_design
repair_timing -setup
source $flow_dir/spares.tcl

# Repair puts its buffers where it finds room, macro halos included, so the saved stage is legalized.
detailed_placement
global_connect

report_stage 5_global_place
save_stage 5_global_place
write_verilog $stage_dir/5_global_place.v
