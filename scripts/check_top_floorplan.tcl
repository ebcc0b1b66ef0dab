# TARGETS
# The specification's top floorplan. The signal layer limit is read from the
# top's limits file, the margins and pin groups from the flow's settings.
set spec_partitions 8
set spec_channel_max 12.0
set spec_spine_min 20.0
set plain_types {CORE_WELLTAP CORE_SPACER}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

if {[catch {
  set project_root $::env(PROJECT_ROOT)
  set design dessie_rrg
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set lib_corner SS
  if {![info exists ::env(PARTITION_VIEWS)]} {
    set ::env(PARTITION_VIEWS) $project_root/build/rrg_channel/views
  }
  source $project_root/flow/$design/settings.tcl
  set limits [read [open $project_root/signoff/$design.limits.toml]]
  if {![regexp {top_layer\s*=\s*"(M[0-9])"} $limits -> target_top_layer]} {
    error "no routing top_layer in signoff/$design.limits.toml"
  }
  if {![file readable $::env(CHECK_DB)]} {
    error "no database"
  }
  read_db $::env(CHECK_DB)
  if {[[ord::get_db_block] getName] ne $design} {
    error "the database holds [[ord::get_db_block] getName], not $design"
  }
} message]} {
  puts "FAIL cannot run on [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : {no database}}]: $message"
  exit 2
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# SETTINGS
if {$channel_width > $spec_channel_max} {
  fail "settings: channel width $channel_width um, limit $spec_channel_max um"
}
if {$max_routing_layer ne $target_top_layer} {
  fail "settings: top routing layer $max_routing_layer, limit $target_top_layer"
} else {
  pass "settings: top routing layer $max_routing_layer"
}

# PARTITIONS
# u_ch0 to u_ch3 form the north row in R0, u_ch4 to u_ch7 the south row in
# MX, west to east, each column holding u_chN and u_ch(N + 4).
set per_row [expr {$spec_partitions / 2}]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition} {
    continue
  }
  if {![regexp {^u_ch([0-9]+)$} [$inst getName] -> channel] || [dict exists $partitions $channel]} {
    fail "unexpected partition instance [$inst getName]"
    continue
  }
  dict set partitions $channel $inst
}
if {[dict size $partitions] != $spec_partitions} {
  fail "[dict size $partitions] instances of $partition, target $spec_partitions"
  puts "check_top_floorplan: $failures targets missed"
  exit 1
}
for {set channel 0} {$channel < $spec_partitions} {incr channel} {
  if {![dict exists $partitions $channel]} {
    fail "no u_ch$channel"
    puts "check_top_floorplan: $failures targets missed"
    exit 1
  }
}

set before $failures
set north_bottom [$die yMax]
set south_top [$die yMin]
set partition_boxes {}
dict for {channel inst} $partitions {
  set box [$inst getBBox]
  lappend partition_boxes [box_of $box]
  set north [expr {$channel < $per_row}]
  set orient [expr {$north ? "R0" : "MX"}]
  if {[$inst getOrient] ne $orient} {
    fail "u_ch$channel is [$inst getOrient], target $orient"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "u_ch$channel is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    fail "u_ch$channel reaches outside the die"
  }
  # The outer edge faces the die edge, no further away than the margin.
  if {$north} {
    set margin [um [expr {[$die yMax] - [$box yMax]}]]
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set margin [um [expr {[$box yMin] - [$die yMin]}]]
    set south_top [expr {max($south_top, [$box yMax])}]
  }
  if {$margin > $edge_margin + 0.01} {
    fail [format "u_ch%d is %.3f um from the %s die edge, margin %.2f um" $channel $margin \
      [expr {$north ? "north" : "south"}] $edge_margin]
  }
}
for {set column 0} {$column < $per_row} {incr column} {
  set upper [[dict get $partitions $column] getBBox]
  set lower [[dict get $partitions [expr {$column + $per_row}]] getBBox]
  if {[$upper xMin] != [$lower xMin]} {
    fail [format "u_ch%d at x = %.3f um and u_ch%d at x = %.3f um are not one column" \
      $column [um [$upper xMin]] [expr {$column + $per_row}] [um [$lower xMin]]]
  }
}
if {$failures == $before} {
  pass "8 partitions, u_ch0 to u_ch3 north in R0, u_ch4 to u_ch7 south in MX, outer edges at the die edge"
}

# SPINE
set spine [um [expr {$north_bottom - $south_top}]]
if {$spine < $spec_spine_min} {
  fail [format "the spine between the rows is %.2f um high, target %.0f um" $spine $spec_spine_min]
} else {
  set spine_rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
      incr spine_rows
    }
  }
  if {$spine_rows == 0} {
    fail "no cell rows in the spine"
  } else {
    pass [format "spine %.2f um high between the rows, %d row segments" $spine $spine_rows]
  }
}

# CHANNELS
# Each gap between neighbours in a row, over the height of the partitions.
set channels {}
for {set row 0} {$row < 2} {incr row} {
  for {set column 1} {$column < $per_row} {incr column} {
    set west [[dict get $partitions [expr {$row * $per_row + $column - 1}]] getBBox]
    set east [[dict get $partitions [expr {$row * $per_row + $column}]] getBBox]
    set width [um [expr {[$east xMin] - [$west xMax]}]]
    set name "u_ch[expr {$row * $per_row + $column - 1}]/u_ch[expr {$row * $per_row + $column}]"
    if {$width <= 0} {
      fail "$name overlap"
    } elseif {$width > $spec_channel_max} {
      fail [format "channel %s is %.3f um wide, limit %.0f um" $name $width $spec_channel_max]
    }
    lappend channels $name [list [$west xMax] [expr {min([$west yMin], [$east yMin])}] \
      [$east xMin] [expr {max([$west yMax], [$east yMax])}]] $width
  }
}

set in_channel [dict create]
set on_partition 0
set unplaced 0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr placed
  set box [box_of [$inst getBBox]]
  foreach {name rectangle width} $channels {
    if {[overlaps $box $rectangle] && [$master getType] ni $plain_types} {
      dict lappend in_channel $name "[$inst getName] ([$master getName])"
    }
  }
  foreach rectangle $partition_boxes {
    if {[overlaps $box $rectangle]} {
      incr on_partition
      if {$on_partition <= 5} {
        fail "[$inst getName] overlaps a partition"
      }
    }
  }
}
if {$on_partition > 5} {
  fail "[expr {$on_partition - 5}] more cells overlap partitions"
}
foreach {name rectangle width} $channels {
  if {[dict exists $in_channel $name]} {
    set cells [dict get $in_channel $name]
    fail [format "channel %s (%.3f um) holds logic: %d cells, first %s" $name $width [llength $cells] [lindex $cells 0]]
  } else {
    pass [format "channel %s (%.3f um) holds no logic" $name $width]
  }
}
if {$unplaced} {
  puts "note $unplaced of [expr {$placed + $unplaced}] cells are not placed yet, so the channels hold only what is placed"
}

# PIN SIDES
# West and east pins leave within the spine, channel pins on the outer die
# edge beside their own partition. A port outside every group fails.
set sides [dict create west 0 east 0 channel 0]
set highest_pin 0
set misplaced 0
set before $failures
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[matches_any $name $west_pins]} {
    set side west
  } elseif {[matches_any $name $east_pins]} {
    set side east
  } elseif {[regexp {^ch([0-9]+)_} $name -> channel] && [dict exists $partitions $channel]} {
    set side channel
    set owner [[dict get $partitions $channel] getBBox]
  } else {
    fail "port $name belongs to no pin group"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    fail "port $name has no pin"
    continue
  }
  foreach box $boxes {
    set highest_pin [expr {max($highest_pin, [[$box getTechLayer] getRoutingLevel])}]
    switch $side {
      west {
        set wrong [expr {[$box xMin] != [$die xMin] || [$box yMin] < $south_top || [$box yMax] > $north_bottom}]
      }
      east {
        set wrong [expr {[$box xMax] != [$die xMax] || [$box yMin] < $south_top || [$box yMax] > $north_bottom}]
      }
      channel {
        if {$channel < $per_row} {
          set edge [expr {[$box yMax] == [$die yMax]}]
        } else {
          set edge [expr {[$box yMin] == [$die yMin]}]
        }
        set wrong [expr {!$edge || [$box xMin] < [$owner xMin] || [$box xMax] > [$owner xMax]}]
      }
    }
    if {$wrong} {
      incr misplaced
      if {$misplaced <= 5} {
        fail [format "%s at (%.3f, %.3f) um is off its %s side" $name [um [$box xMin]] [um [$box yMin]] $side]
      }
      break
    }
  }
  dict incr sides $side
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more ports are off their sides"
}
if {$failures == $before} {
  pass "[dict get $sides west] west pins and [dict get $sides east] east pins within the spine,\
    [dict get $sides channel] channel pins beside their partitions"
}

# ROUTING LAYERS
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
if {$highest_pin > $top_level} {
  fail "a signal pin lies above $target_top_layer"
} else {
  pass "signal pins on $target_top_layer or below"
}
# The layer of every segment and via end, walked with the wire decoder.
set decoder [odb::dbWireDecoder]
proc highest_wire_level {wire} {
  global decoder
  $decoder begin $wire
  set highest 0
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
      set highest [$layer getRoutingLevel]
    }
  }
  return $highest
}
set routed 0
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  if {[highest_wire_level $wire] > $top_level} {
    incr above
    if {$above <= 5} {
      fail "net [$net getName] is routed above $target_top_layer"
    }
  }
}
if {$above > 5} {
  fail "[expr {$above - 5}] more nets are routed above $target_top_layer"
} elseif {$routed == 0} {
  puts "note no signal net is routed yet"
} elseif {$above == 0} {
  pass "$routed routed signal nets, none above $target_top_layer"
}

if {$failures} {
  puts "check_top_floorplan: $failures targets missed"
  exit 1
}
puts "check_top_floorplan: all targets met"
exit 0
