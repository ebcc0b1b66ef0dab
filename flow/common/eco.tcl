set lib_corner {SS FF}
set clock_tree_built 1
# A second pass (ECO_PASS=2) starts from the first pass's routed database,
# timed on its own extraction, and writes 12_eco2.odb with reports eco2.*.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
if {$eco_pass == 1} {
  set eco_source 12_detail_route
  set eco_name eco
} else {
  set eco_source 12_eco
  set eco_name eco$eco_pass
}
set eco_stage 12_$eco_name
set input_db $::env(BUILD_DIR)/$eco_source.odb
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $project_root/flow/$design/route_settings.tcl
source $project_root/flow/$design/eco_settings.tcl
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
if {[info exists routing_layer_adjustments]} {
  dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# NAMES
# The clock tree builder names a copied clock gate and its clock net after
# the original's path (clone_1_u_out_arbiter/u_slice/u_main_gate/u_icg) but
# puts them in the top module, where no instance clone_1_u_out_arbiter
# exists: the parasitics reader then finds neither (r31: 108 warnings, two
# gates and two nets left without their wires). An instance or net of the
# top module whose name runs through an instance that does not exist gets
# its dividers replaced by underscores.
proc divider_head {name} {
  if {[regexp {^((?:[^/\\]|\\.)*)/} $name -> head]} {
    return $head
  }
  return ""
}
set top_module [$block getTopModule]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set head [divider_head $name]
  if {$head eq "" || [$top_module findModInst $head] ne "NULL"} {
    continue
  }
  if {[string match *dbInst* $object] && [[$object getModule] getName] ne [$top_module getName]} {
    continue
  }
  set new_name [regsub -all {([^\\])/} $name {\1_}]
  if {![$object rename $new_name]} {
    error "eco: cannot rename $name to $new_name"
  }
  incr renamed
  lappend renamed_names "$name -> $new_name"
}

# PARASITICS
# From the routed database's own extraction (flow/common/extract.tcl). Nets
# that the ECO changes are estimated from their global route.
foreach corner $lib_corner {
  read_spef -corner $corner $build_dir/$eco_source.spef
}
est::set_parasitics_src detailed_routing
report_placed_timing $build_dir/reports/$eco_name.before
report_hold_slack $build_dir/reports/$eco_name.before
# The full route that follows moves wires, and r27's moved 23 read rotator
# pins from under the 320 ps limit to up to 329.6 ps (r28). A block may set
# a tighter limit for the ECO's slew repair (eco_slew_limit, ps).
if {[info exists eco_slew_limit]} {
  set_max_transition $eco_slew_limit [current_design]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/$eco_name.before.electrical.txt

# PIN SIGNATURES
# A net is rerouted when one of its pins is new, gone or moved.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set eco_log [open $build_dir/reports/$eco_name.txt w]
puts $eco_log "renamed: $renamed"
if {$renamed} {
  puts $eco_log [join $renamed_names \n]
}

# STRAPS AT BLOCK PINS
# A block may clear the top's supply straps that start too close to a hard
# block's pins on eco_pin_strap_layers (flow/common/pin_straps.tcl); the
# nets of those pins are routed again.
set strap_nets {}
if {[info exists eco_pin_strap_layers]} {
  source $project_root/flow/common/pin_straps.tcl
  set strap_nets [clear_straps_at_block_pins $block $eco_pin_strap_layers \
    $eco_pin_strap_clearance $eco_pin_strap_reach $eco_log]
}

# FUNCTIONAL PATCH
# The reset pin must open the root clock gate directly (rtl/rrg_clock_ctrl.sv).
# A database placed from a netlist synthesized before that change gets the
# term here, as an inverter and an OR gate in front of the gate's enable.
# A netlist that already has it is left alone.
if {[info exists eco_reset_gate]} {
  set enable_pin [get_pins $eco_reset_gate/ENA]
  set reset_port [get_ports rst_n]
  set reaches 0
  foreach start [get_fanin -to $enable_pin -flat -startpoints_only] {
    if {[get_full_name $start] eq "rst_n"} {
      set reaches 1
    }
  }
  if {$reaches} {
    puts $eco_log "reset patch: rst_n already reaches $eco_reset_gate/ENA"
  } else {
    set gate [$block findInst $eco_reset_gate]
    set enable_iterm [$gate findITerm ENA]
    set enable_net [$enable_iterm getNet]
    set reset_net [[$block findBTerm rst_n] getNet]
    set location [$gate getLocation]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_reset_inv]
    set or_gate [odb::dbInst_create $block [[ord::get_db] findMaster OR2x2_ASAP7_75t_R] eco_root_enable_or]
    set reset_inverted [odb::dbNet_create $block eco_reset_inverted]
    set root_enable [odb::dbNet_create $block eco_root_enable]
    [$inverter findITerm A] connect $reset_net
    [$inverter findITerm Y] connect $reset_inverted
    [$or_gate findITerm A] connect $enable_net
    [$or_gate findITerm B] connect $reset_inverted
    $enable_iterm disconnect
    $enable_iterm connect $root_enable
    [$or_gate findITerm Y] connect $root_enable
    foreach inst [list $inverter $or_gate] {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
    }
    set reaches 0
    foreach start [get_fanin -to [get_pins $eco_reset_gate/ENA] -flat -startpoints_only] {
      if {[get_full_name $start] eq "rst_n"} {
        set reaches 1
      }
    }
    if {!$reaches} {
      error "reset patch: rst_n does not reach $eco_reset_gate/ENA"
    }
    puts $eco_log "reset patch: added eco_reset_inv and eco_root_enable_or at $location"
  }
}

# CLOCK LEAVES
# Leaves over eco_clock_slew at SS on the extracted wires are split
# (flow/common/clock_leaves.tcl). Each pass names its buffers after itself,
# since a second pass's eco_ names met the first's (r32).
source $project_root/flow/common/clock_leaves.tcl
set dbu [$block getDbUnitsPerMicron]
set max_sinks [expr {[info exists eco_clock_max_sinks] ? $eco_clock_max_sinks : 0}]
set parallel [expr {[info exists eco_clock_parallel] ? $eco_clock_parallel : ""}]
set split_count [split_clock_leaves $block $eco_clock_slew $eco_clock_reach $eco_clock_group $eco_clock_buffer ${eco_name}_ $eco_log $max_sinks $parallel]
puts $eco_log "clock buffers added: $split_count"

# SLEW
# repair_design needs global routes for the nets it rebuffers, which a
# routed database no longer has (RSZ-0074). The driver of each net over the
# slew limit is resized instead, to the strongest cell of its family, and
# left free to move.
proc strongest_in_family {master} {
  if {![regexp {^(.*?)x[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} $master -> family suffix]} {
    return $master
  }
  set best $master
  set best_area 0
  foreach lib_cell [get_lib_cells */${family}x*${suffix}] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x\[0-9p\]+f?${suffix}\$" $name]} {
      continue
    }
    set candidate [[ord::get_db] findMaster $name]
    if {$candidate eq "NULL" || [string match *xp* $name]} {
      continue
    }
    set area [expr {[$candidate getWidth] * [$candidate getHeight]}]
    if {$area > $best_area} {
      set best $name
      set best_area $area
    }
  }
  return $best
}

set resized {}
set report [open $build_dir/reports/$eco_name.before.electrical.txt]
set section ""
while {[gets $report line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
    continue
  }
  if {$section ni {slew capacitance} || ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction==output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $resized [$inst getName]]} {
      continue
    }
    set stronger [strongest_in_family $master]
    if {$stronger ne $master} {
      replace_cell [get_cells [get_full_name [get_cells -of_objects $driver]]] [lindex [get_lib_cells */$stronger] 0]
      $inst setPlacementStatus PLACED
      puts $eco_log "resized [$inst getName]: $master -> $stronger ($section at $pin_name)"
    } else {
      puts $eco_log "no stronger cell for [$inst getName] ($master, $section at $pin_name)"
    }
    dict set resized [$inst getName] $stronger
  }
}
close $report

# HOLD
# The edits above were made outside the resizer, which then refuses to run
# (EST-0104) until the parasitics are estimated again. The extracted ones are
# read back over the estimate, except for the nets whose pins the edits
# changed: a resized cell keeps its nets' names, and r27's ECO timed the
# resized write_word flops' outputs with their old 23 fF wires, saw +26.8 ps
# of hold and got -9.7 ps once they were routed again at 13.5 fF (r28).
# Those nets keep the placement estimate (scripts/spef_drop_nets.py).
estimate_parasitics -placement
set edited [net_signatures $block]
set changed_nets {}
dict for {name pins} $edited {
  if {[dict exists $before $name] && [dict get $before $name] ne $pins && [$block findNet $name] ne "NULL"
      && [[$block findNet $name] getWire] ne "NULL"} {
    lappend changed_nets $name
  }
}
set spef $build_dir/$eco_source.spef
if {[llength $changed_nets]} {
  set list_file $build_dir/reports/$eco_name.estimated_nets.txt
  set channel [open $list_file w]
  puts $channel [join $changed_nets \n]
  close $channel
  set spef $build_dir/${eco_stage}_edited.spef
  puts $eco_log [exec python3 $project_root/scripts/spef_drop_nets.py $build_dir/$eco_source.spef $list_file $spef]
  puts $eco_log "nets timed from the estimate after the edits: [llength $changed_nets]"
}
foreach corner $lib_corner {
  read_spef -corner $corner $spef
}
est::set_parasitics_src detailed_routing
report_hold_slack $build_dir/reports/$eco_name.edited

# The full route that follows moves the SRAMs' input paths against the
# wires that this repair sees: r30's repair left u_post4/u_mem at +5.2 ps at
# FF, and the routed layout read -24.4 ps. A block may repair hold into its
# macros against a larger uncertainty (eco_macro_hold_uncertainty, ps, in
# place of the constraints' own), which is taken off again after the repair.
set macro_clock_pins_held {}
if {[info exists eco_macro_hold_uncertainty]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        lappend macro_clock_pins_held [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  if {![llength $macro_clock_pins_held]} {
    error "eco: no macro clock pin for eco_macro_hold_uncertainty"
  }
  set_clock_uncertainty -hold $eco_macro_hold_uncertainty $macro_clock_pins_held
  puts $eco_log "hold into [llength $macro_clock_pins_held] macro clock pins repaired against $eco_macro_hold_uncertainty ps of uncertainty"
}
repair_timing -hold -hold_margin $eco_hold_margin -verbose
if {[llength $macro_clock_pins_held]} {
  unset_clock_uncertainty -hold $macro_clock_pins_held
}
detailed_placement
check_placement -verbose
set changed_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend changed_insts $inst
  }
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
set after [net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
foreach net $strap_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

# A new or resized cell can take the access points that a neighbour's
# routed pin used, and the router then stops on that pin (DRT-1231). The
# nets of every cell within eco_neighbour_reach of a changed cell are
# routed again too.
set bucket [expr {int($eco_neighbour_reach * $dbu * 4)}]
set grid [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend grid "[expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]" $inst
}
set reach [expr {int($eco_neighbour_reach * $dbu)}]
set neighbour_nets [dict create]
foreach inst $changed_insts {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $grid "$bx $by"]} {
        continue
      }
      foreach other [dict get $grid "$bx $by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set neighbour_nets [$net getName] $net
          }
        }
      }
    }
  }
}
set neighbours 0
dict for {name net} $neighbour_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr neighbours
  }
}
puts $eco_log "nets rerouted: $rerouted, and $neighbours more beside [llength $changed_insts] changed cells"

# FULL ROUTE
# The router passes over the whole block even when few nets lost their
# wires, and on a routed net it takes the access points of its own pin
# access, which need not be where the old wires end. r24's ECO stopped on
# DRT-1231 at scan pins of unchanged nets far from any change: SE pins in
# two attempts, and an SI pin in the third pass of a third, in which every
# scan enable net had been routed again. A block that sets eco_full_route
# routes every net again, as the detailed route stage does.
if {[info exists eco_full_route] && $eco_full_route && ($rerouted > 0 || $neighbours > 0)} {
  set full 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr full
    }
  }
  puts $eco_log "full route: $full more nets lose their wires"
}

save_db $build_dir/${eco_stage}_placed.odb
close $eco_log
# The incremental route takes the global route stage's options where a
# block asks for them (eco_gr_stage_options): without them it runs the stock
# layer assignment and stops on any overflow, as r32's top ECO did
# (GRT-0116) after 2,509 changed cells. The overflow is then held to the
# stage's bound (gr_max_overflow) for the detailed router to resolve.
set end_options {}
if {[info exists eco_gr_stage_options] && $eco_gr_stage_options} {
  if {[info exists gr_critical_nets]} {
    lappend end_options -resistance_aware -critical_nets_percentage $gr_critical_nets
  }
  lappend end_options -congestion_iterations 30 -verbose
  if {[info exists gr_max_overflow] || [info exists eco_gr_max_overflow]} {
    lappend end_options -allow_congestion
  }
}
set congestion_report $build_dir/reports/congestion_$eco_name.rpt
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report {*}$end_options
if {"-allow_congestion" in $end_options} {
  # The incremental route writes no congestion report even when it ends
  # with overflow (r32's top: 14 gcells over in its log, no report), so the
  # overflow is read from the last congestion table in the stage's log.
  set channel [open $build_dir/logs/$eco_stage.log]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+ / +\d+ / +(\d+)\s*$} [read $channel]]
  close $channel
  if {![llength $totals]} {
    error "eco route: no congestion table in $build_dir/logs/$eco_stage.log"
  }
  set overflow [lindex $totals end]
  set eco_log [open $build_dir/reports/$eco_name.txt a]
  set limit [expr {[info exists eco_gr_max_overflow] ? $eco_gr_max_overflow : $gr_max_overflow}]
  puts $eco_log "incremental global route overflow: $overflow gcells (at most $limit)"
  close $eco_log
  if {$overflow > $limit} {
    save_db $build_dir/${eco_stage}_overflow.odb
    error "eco route: overflow $overflow over $limit"
  }
}

# A database that needs no change keeps its routes, since the router would
# only load and check the whole block again.
if {$rerouted == 0 && $neighbours == 0} {
  check_antennas -report_file $build_dir/reports/${eco_name}_antennas.rpt
  save_db $build_dir/$eco_stage.odb
  exit
}

# The router can still stop on a pin without an access point (DRT-1231)
# further from the changes. The database is written only when a route ends,
# so the nets of that pin's cell lose their wires too and the route runs
# again, at most eco_access_retries times; any other error stops the stage.
set retries 0
while {[catch {detailed_route -output_drc $build_dir/reports/${eco_name}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1} error]} {
  if {![string match *1231* $error] || $retries >= $eco_access_retries} {
    error "eco route: $error"
  }
  # The router names the pins in its log only, not in the error.
  set channel [open $build_dir/logs/$eco_stage.log]
  set pins [regexp -all -inline {\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  set inst_names {}
  foreach {line pin} $pins {
    if {![regexp {^(.+)/[^/]+$} $pin -> inst_name]} {
      error "eco route: no cell in pin $pin"
    }
    dict set inst_names $inst_name 1
  }
  if {![dict size $inst_names]} {
    error "eco route: no pin named in the log after '$error'"
  }
  set cleared 0
  foreach inst_name [dict keys $inst_names] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco route: no cell $inst_name from the log"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  set inst_name [join [dict keys $inst_names] ", "]
  set eco_log [open $build_dir/reports/$eco_name.txt a]
  puts $eco_log "route retry [incr retries]: $error; $cleared nets of $inst_name lose their wires"
  close $eco_log
}

set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build_dir/reports/${eco_name}_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
  incr rounds
}
check_antennas -report_file $build_dir/reports/${eco_name}_antennas.rpt

save_db $build_dir/$eco_stage.odb
