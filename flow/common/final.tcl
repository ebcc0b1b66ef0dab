set lib_corner {SS FF}
set clock_tree_built 1
# From the last ECO pass that the block runs (FINAL_SOURCE, 12_eco by default).
set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "12_eco"}]
set input_db $::env(BUILD_DIR)/$final_source.odb
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $project_root/flow/$design/route_settings.tcl
set block [ord::get_db_block]

# FILL
# Decap first, filler cells in the gaps that remain. The filler placer
# matches each gap's implant, so every threshold flavour is offered.
set fill_masters {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# The router's patches are lost in extraction, so the database is written
# before it.
save_db $build_dir/13_final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# PARASITICS
# One set of extraction rules serves every corner on this kit.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner $lib_corner {
  read_spef -corner $corner $build_dir/final.spef
}

# REPORTS
report_placed_timing $build_dir/reports/final
report_hold_slack $build_dir/reports/final
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/final.hold_paths.txt
report_clock_tree $build_dir/reports/final_tree.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final.electrical.txt

write_sdc -no_timestamp $build_dir/final.sdc
