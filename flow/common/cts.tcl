set lib_corner {SS FF}
set input_db $::env(BUILD_DIR)/8_detail_place.odb
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $project_root/flow/$design/route_settings.tcl
set block [ord::get_db_block]
set_dont_use [concat $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# The platform's clock wire estimate is an average over the stack. The trunk
# and branches are routed on M5, so the tree is built and timed with M5.
set_wire_rc -clock -layer M5

# ROOT CLOCK GATE
# In the partition, the gate that clk drives directly sits beside the clk pin.
if {$root_gate_at_pin} {
  set clock_net [[$block findBTerm $clock_port] getNet]
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set core [$block getCoreArea]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [[$inst getMaster] getHeight]))}]
      $inst setLocation $pin_x $y
      $inst setPlacementStatus PLACED
      puts "root clock gate [$inst getName] at the clk pin"
    }
  }
  detailed_placement
}

# MACRO CLOCKS
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net now and get a buffer of
# their own once the register tree is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in $macro_clock_pins} {
      dict lappend macro_clocks $inst [list $iterm $net]
      $iterm disconnect
    }
  }
}

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr $cts_ndr -repair_clock_nets

# BALANCE
# The tree builder balances the free branches against the gated ones
# coarsely, and the delay chains it put ahead of the free branches clock
# their registers (the port registers among them) up to 100 ps after the
# mean. Each chain whose branch is late loses buffers, upstream chains first.
source $::env(PROJECT_ROOT)/flow/common/balance.tcl
if {$trim_delay_chains} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set arrivals [branch_arrivals [[$block findBTerm $clock_port] getNet]]
  puts "delay buffers removed: [trim_delay_chains [mean $arrivals] $clock_balance_window]"
}

# Each SRAM's clock buffer stands beside its clock pins and is fed from the
# register tree at the level that clocks the SRAM ahead of the mean register
# latency. The lead gives the SRAM inputs their 50 ps hold time without hold
# buffers, and costs the same on their setup, where there is slack to spare.
proc tree_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      lappend found [list $out $inst]
      lappend found {*}[tree_nets $out]
    }
  }
  return $found
}

if {[dict size $macro_clocks]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set mean [mean_clock_arrival [get_name [lindex [all_clocks] 0]] SS]
  set target [expr {$mean - $macro_clock_lead - $macro_clock_buffer_delay}]
  set master [[ord::get_db] findMaster $macro_clock_buffer]
  set taps {}
  set buffer_index 0
  dict for {inst entries} $macro_clocks {
    set old_net [lindex $entries 0 1]
    if {![dict exists $taps $old_net]} {
      set candidates {}
      foreach entry [tree_nets $old_net] {
        lassign $entry net driver
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        lappend candidates [list $net $driver $arrival]
      }
      dict set taps $old_net $candidates
    }
    set pin_x 0
    set pin_y 0
    foreach entry $entries {
      lassign [[lindex $entry 0] getAvgXY] found x y
      incr pin_x [expr {$x / [llength $entries]}]
      incr pin_y [expr {$y / [llength $entries]}]
    }
    set best ""
    set best_cost 0
    foreach candidate [dict get $taps $old_net] {
      lassign $candidate net driver arrival
      lassign [$driver getLocation] x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set cost [expr {$distance + 10.0 * max(0.0, abs($arrival - $target) - $macro_clock_window)}]
      if {$best eq "" || $cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    lassign $best tap driver arrival

    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$buffer_index]
    set clock [odb::dbNet_create $block macro_clock_$buffer_index]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $clock
    foreach entry $entries {
      [lindex $entry 0] connect $clock
    }
    set box [$inst getBBox]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {[$box xMin] - [ord::microns_to_dbu 3.0]}]
    } else {
      set x [expr {[$box xMax] + [ord::microns_to_dbu 1.0]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s: buffer %s fed from %s (%.1f ps at its driver, target %.1f ps)" \
      [$inst getName] [$buffer getName] [$tap getName] $arrival $target]
    incr buffer_index
  }
  detailed_placement
}

# PORT BUDGETS
# The budgets count from the mean clock arrival, so the SDC is read again
# now that the tree exists.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $project_root/constraints/$design.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build_dir/reports/cts_tree.txt

detailed_placement
write_db $build_dir/9_cts.odb
