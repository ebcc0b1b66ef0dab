set lib_corner {SS FF}
set clock_tree_built 1
set input_db $::env(BUILD_DIR)/11_global_route.odb
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $project_root/flow/$design/route_settings.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# ROUTE
# The router's memory (34 to 39 GB) does not depend on its thread count
# (r09 at 8 threads, r13 at 4), so it runs at the stage's count, with swap.
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step 5 -verbose 1

# ANTENNAS
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter $droute_end_iteration -verbose 1
  incr rounds
}
check_antennas -report_file $build_dir/reports/antennas.rpt

save_db $build_dir/12_detail_route.odb
