# Synthesis of one level, with the slow corner and the SRAM views
set design   $::env(DESIGN)
set out_dir  $::env(OUT_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir/reports

set_thread_count $::env(THREADS)

# Libraries
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, and the delay cells are left to hold repair.
set_dont_use $::env(DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Register policy
# Keep every register under its RTL name, so that the sign-off structure check and the equivalence
# check can pair them, at the cost of a few percent of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
foreach box $::env(BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out_dir/stages

# Reports and netlist
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_estimate > $out_dir/reports/synth_estimate.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
write_netlist $out_dir/1_synth.v
