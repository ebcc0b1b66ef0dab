set lib_corner {SS FF}
set clock_tree_built 1
set input_db $::env(BUILD_DIR)/10_cts_repair.odb
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $project_root/flow/$design/route_settings.tcl
set_dont_use [concat $dont_use_cells]
# A block may give the global router one layer above the detailed router's
# top (gr_top_layer), with no capacity of its own. The router otherwise
# blocks its top layer over every macro that obstructs the layer below.
set gr_max_layer $max_routing_layer
if {[info exists gr_top_layer]} {
  set gr_max_layer $gr_top_layer
}
set_routing_layers -signal $min_routing_layer-$gr_max_layer -clock $clock_min_routing_layer-$gr_max_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {[info exists routing_layer_adjustments]} {
  dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[info exists gr_top_layer]} {
  set_global_routing_layer_adjustment $gr_top_layer 1.0
}
if {![info exists gr_macro_extension]} {
  set gr_macro_extension 2
}
set_macro_extension $gr_macro_extension

# TOP'S STRIP
# A partition may leave one layer to the top in a strip along its south
# (spine) edge: top_layer_strip {layer depth_um}. The obstruction stays in
# the database for the detailed route and the ECO, and the abstract opens
# the same strip (flow/common/views.tcl).
if {[info exists top_layer_strip]} {
  lassign $top_layer_strip strip_layer strip_depth
  set block [ord::get_db_block]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $strip_layer] [$die xMin] [$die yMin] \
    [$die xMax] [expr {[$die yMin] + [ord::microns_to_dbu $strip_depth]}]
}

# ROUTE
# A block may ask for resistance-aware layer assignment of its most
# critical nets (gr_critical_nets, percent), which moves long nets off the
# resistive lower layers.
set route_options {}
if {[info exists gr_critical_nets]} {
  set route_options [list -resistance_aware -critical_nets_percentage $gr_critical_nets]
}
# global_route sets every option anew on each call, -end_incremental
# included: without them an incremental route runs 50 congestion
# iterations, with the stock layer assignment, and treats any overflow as
# an error to route away. The top's first incremental route after
# repair_design did not end in two hours (r30; stopped inside the maze
# router); which of these settings held it is not measured. The
# incremental routes get the full route's options.
set incremental_options $route_options
# A block may accept a few gcells of overflow (gr_max_overflow, summed over
# the congestion report's regions) for the detailed router to resolve; the
# stage stops above it, and the detailed route and DRC judge the rest.
# The router writes the congestion report only when it ends with overflow
# (r29's top ended with none after 1 h 34 min and the stage then stopped
# on the missing file), so no report after a run means no overflow.
proc check_overflow {report limit what} {
  global build_dir
  set overflow 0
  set regions 0
  if {[file exists $report]} {
    set channel [open $report]
    while {[gets $channel line] >= 0} {
      if {[regexp {overflow:([0-9]+)} $line -> units]} {
        incr overflow $units
        incr regions
      }
    }
    close $channel
    if {$regions == 0} {
      error "$what: a congestion report with no region in it"
    }
  }
  puts "$what overflow: $overflow in $regions regions (at most $limit)"
  if {$overflow > $limit} {
    save_db $build_dir/11_global_route_overflow.odb
    error "$what: overflow $overflow over gr_max_overflow $limit"
  }
}
pin_access
if {[info exists gr_max_overflow]} {
  lappend incremental_options -allow_congestion
  file delete -force $build_dir/reports/congestion.rpt
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt -verbose -allow_congestion {*}$route_options
  check_overflow $build_dir/reports/congestion.rpt $gr_max_overflow "global route"
} else {
  global_route -congestion_iterations 30 -congestion_report_file $build_dir/reports/congestion.rpt -verbose {*}$route_options
}
if {[llength $incremental_options] > 0} {
  lappend incremental_options -congestion_iterations 30
}
estimate_parasitics -global_routing
report_placed_timing $build_dir/reports/global_route.before_repair

# REPAIR
# Repairs on the routed estimate, each followed by legalization and a route
# of the nets that moved. A block may ask for a slew and capacitance margin
# (gr_electrical_margin, percent) where its routed wires come out longer
# than the estimate.
#
# At the top the incremental route after legalization took 36 minutes,
# against 26 for the full route. Setup went from -26.1 ps before
# repair_design to -321.4 ps after that route, on the register blocks'
# write data, and repair_timing then swung between -180 and -1,100 ps
# without converging (r31); the cause was not found. A block may route
# every net again after each repair instead (gr_full_reroute), with pin
# access found again for the moved cells.
proc route_after_repair {what report} {
  global incremental_options route_options gr_full_reroute gr_max_overflow
  file delete -force $report
  if {[info exists gr_full_reroute] && $gr_full_reroute} {
    detailed_placement
    pin_access
    set options $route_options
    if {[info exists gr_max_overflow]} {
      lappend options -allow_congestion
    }
    global_route -congestion_iterations 30 -congestion_report_file $report -verbose {*}$options
  } else {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report {*}$incremental_options
  }
  puts "$what done at [clock format [clock seconds] -format %T]"
  if {[info exists gr_max_overflow]} {
    check_overflow $report $gr_max_overflow $what
  }
}

# A block may leave the routed estimate unrepaired (gr_repair 0). Every
# route of the top after repair_design read about -370 ps of setup and
# -340 ps of hold, against -26.1 and -32.6 ps before it (r31), and its
# slew misses then go to the ECO's resizing.
if {![info exists gr_repair] || $gr_repair} {
  if {[info exists gr_electrical_margin]} {
    repair_design -slew_margin $gr_electrical_margin -cap_margin $gr_electrical_margin
  } else {
    repair_design
  }
  puts "repair_design done at [clock format [clock seconds] -format %T]"
  route_after_repair "route after repair_design" $build_dir/reports/congestion_repair_design.rpt
  estimate_parasitics -global_routing
  report_placed_timing $build_dir/reports/global_route.after_repair_design

  # Hold is repaired after the tree. A block that sets gr_hold_margin (ps)
  # repairs it again here, on the routed estimate, so that the few
  # endpoints that the routed wires push under zero are mended before the
  # detailed route rather than by an ECO after it.
  repair_timing -setup -setup_margin $setup_margin -verbose
  if {[info exists gr_hold_margin]} {
    repair_timing -hold -hold_margin $gr_hold_margin -verbose
  }
  route_after_repair "route after repair_timing" $build_dir/reports/congestion_repair_timing.rpt
}

# ANTENNAS
# A block may leave antennas to the detailed route stage (gr_repair_antennas
# 0): the platform has no diode cell, and after the top's route ended one
# gcell over, repair_antennas dropped the whole global route (EST-0005, r33).
if {![info exists gr_repair_antennas] || $gr_repair_antennas} {
  repair_antennas -iterations 5 -ratio_margin 30
}
check_placement -verbose

estimate_parasitics -global_routing
report_placed_timing $build_dir/reports/global_route
report_hold_slack $build_dir/reports/global_route
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/global_route.hold_paths.txt
save_db $build_dir/11_global_route.odb
