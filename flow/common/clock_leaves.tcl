# CLOCK LEAVES
# The tree builder clusters some leaves over more than 100 um (the output
# stage's flops follow their pins along the edge). Sinks far from the leaf
# driver get a buffer of their own, placed at their centre, one for each
# group of at least two sinks in a square of side `group` um.
#
# A leaf is split when its worst sink slew exceeds `slew_limit` ps, or, with
# a limit of 0, when any sink lies more than `reach` um (Manhattan) from
# the driver; in that mode only leaves are split, nets whose every sink is
# a register clock pin, so that the trunk keeps its levels. Returns the number of buffers added; each split net is written
# to the channel `log`.

proc clock_leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc clock_leaf_is_leaf {net} {
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]] || [$master isBlock]} {
      return 0
    }
  }
  return 1
}

proc split_clock_leaves {block slew_limit reach group buffer_name prefix log} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "clock leaves: no cell $buffer_name"
  }
  set split_count 0
  foreach net [get_nets clknet_*] {
    set worst [clock_leaf_slew $net]
    if {$slew_limit > 0 && $worst <= $slew_limit} {
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      continue
    }
    if {$slew_limit <= 0 && ![clock_leaf_is_leaf $net]} {
      continue
    }
    set driver_location [[[sta::sta_to_db_pin $driver] getInst] getLocation]
    set groups [dict create]
    set farthest 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set location [[$iterm getInst] getLocation]
      set dx [expr {abs([lindex $location 0] - [lindex $driver_location 0])}]
      set dy [expr {abs([lindex $location 1] - [lindex $driver_location 1])}]
      if {$dx + $dy > $farthest} {
        set farthest [expr {$dx + $dy}]
      }
      if {$dx + $dy < $reach * $dbu} {
        continue
      }
      set key "[expr {[lindex $location 0] / ($group * $dbu)}] [expr {[lindex $location 1] / ($group * $dbu)}]"
      dict lappend groups $key $iterm
    }
    set leaf_net [sta::sta_to_db_net $net]
    set added 0
    dict for {key iterms} $groups {
      if {[llength $iterms] < 2} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        set location [[$iterm getInst] getLocation]
        incr sum_x [lindex $location 0]
        incr sum_y [lindex $location 1]
      }
      set buffer [odb::dbInst_create $block $master ${prefix}clkbuf_$split_count]
      set branch [odb::dbNet_create $block ${prefix}clknet_$split_count]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $leaf_net
      [$buffer findITerm Y] connect $branch
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      incr split_count
      incr added
    }
    if {$slew_limit > 0 || $added > 0} {
      puts $log [format "clock leaf %s: %.1f ps, farthest sink %.1f um, %d buffers" \
        [get_full_name $net] $worst [expr {double($farthest) / $dbu}] $added]
    }
  }
  return $split_count
}
