set input_db $::env(BUILD_DIR)/6_scan.odb
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $::env(PROJECT_ROOT)/flow/common/chains.tcl
set_dont_use [concat $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# CONSTRAINTS
check_constraints

# NETLIST CLEAN-UP
remove_buffers
buffer_ports

# PLACEMENT
# A block may place for wire length alone (place_timing_driven 0): in the
# top's band the buffers that timing-driven placement keeps cost a tenth
# more wire and nearly double the global route's overflow (r23).
set placement_options [list -density $place_density -pad_left 1 -pad_right 1]
if {![info exists place_timing_driven] || $place_timing_driven} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# SCAN ORDER
stitch_chains [scan_flops] domain

# REGISTERS AT PARTITION PINS
# A register whose name starts with one of partition_pin_registers moves
# beside the partition pin that its output drives. The top's channel
# resets also reset the spine stages up to the east end, and placed among
# all their loads they sat far from the partition's rst_n pin, whose
# setup time counts from the partition's early root clock gate (r28).
if {[info exists partition_pin_registers]} {
  set halo [ord::microns_to_dbu 3.0]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set listed 0
    foreach prefix $partition_pin_registers {
      if {[string first $prefix $name] == 0} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    # The scan flops have only QN, so the pin may lie behind an inverter
    # or a buffer, which moves with the register.
    set pin ""
    set paths [list [list $inst]]
    for {set level 0} {$level < 3 && $pin eq ""} {incr level} {
      set next {}
      foreach path $paths {
        foreach iterm [[lindex $path end] getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            set master [[$load getInst] getMaster]
            if {[$master isBlock] && $pin eq ""} {
              set pin $load
              set cells $path
            } elseif {[$load isInputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
              lappend next [concat $path [list [$load getInst]]]
            }
          }
        }
      }
      set paths $next
    }
    if {$pin eq ""} {
      error "partition pin registers: $name drives no partition pin"
    }
    lassign [$pin getAvgXY] found x y
    set box [[$pin getInst] getBBox]
    set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $halo : [$box yMax] + $halo}]
    foreach cell $cells {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    puts [format "partition pin register %s beside %s/%s at %.2f %.2f um, with %d cells after it" $name \
      [[$pin getInst] getName] [[$pin getMTerm] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [expr {[llength $cells] - 1}]]
    incr moved
  }
  if {$moved != [llength $partition_pin_registers] * $partition_pin_register_count} {
    error "partition pin registers: moved $moved, expected [expr {[llength $partition_pin_registers] * $partition_pin_register_count}]"
  }
}

# FANOUT TREES (flow/common/fanout_tree.tcl)
if {[info exists fanout_tree_min_loads]} {
  source $::env(PROJECT_ROOT)/flow/common/fanout_tree.tcl
  set tree_log [open $build_dir/reports/fanout_trees.txt w]
  foreach net [fanout_tree_nets [ord::get_db_block] $fanout_tree_min_loads] {
    fanout_tree [ord::get_db_block] $net $fanout_tree_leaf $fanout_tree_leaf_buffer $fanout_tree_node_buffer $tree_log
  }
  close $tree_log
}

estimate_parasitics -placement
repair_design
report_placed_timing $build_dir/reports/global_place

save_db $build_dir/7_global_place.odb
