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
#
# A new buffer is normally driven by the leaf net, one level below the
# leaf driver. On nets matching `parallel` it is driven by the net into
# the leaf driver instead, beside that driver, so that the sinks keep
# their depth in the tree (a port register leaf is balanced to the mean
# arrival, and r31's ECO, which put one level under port_clknet_4, made 11
# of its registers 77.7 ps late at SS).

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

proc split_clock_leaves {block slew_limit reach group buffer_name prefix log {max_sinks 0} {parallel ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "clock leaves: no cell $buffer_name"
  }
  set split_count 0
  foreach net [get_nets {clknet_* port_clknet_*}] {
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
    # A caller may cap the sinks of one new buffer (max_sinks): r30's port
    # leaf of 38 registers on one BUFx4 gave 127.5 ps of clock slew at TT.
    # Such a group is cut along x into nearly equal parts.
    if {$max_sinks > 0} {
      set capped [dict create]
      dict for {key iterms} $groups {
        set parts [expr {([llength $iterms] + $max_sinks - 1) / $max_sinks}]
        if {$parts < 2} {
          dict set capped $key $iterms
          continue
        }
        set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] 0] $iterm}]]
        set size [expr {([llength $sorted] + $parts - 1) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
          set chunk [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
          dict set capped "$key $part" [lmap entry $chunk {lindex $entry 1}]
        }
      }
      set groups $capped
    }
    set leaf_net [sta::sta_to_db_net $net]
    set feed_net $leaf_net
    if {$parallel ne "" && [string match $parallel [get_full_name $net]]} {
      set feed_pin [[[sta::sta_to_db_pin $driver] getInst] findITerm A]
      if {$feed_pin eq "NULL" || [$feed_pin getNet] eq "NULL"} {
        error "clock leaves: the driver of [get_full_name $net] has no input net on A"
      }
      set feed_net [$feed_pin getNet]
    }
    set added 0
    dict for {key iterms} $groups {
      # A lone far register stays on the net. A lone far clock buffer drives
      # a subtree, so it gets a repeater half-way from the driver (r24's
      # syndrome trunk ran 145 um to one buffer).
      set sum_x 0
      set sum_y 0
      if {[llength $iterms] < 2} {
        set lone [[[lindex $iterms 0] getInst] getMaster]
        if {![string match BUF* [$lone getName]]} {
          continue
        }
        set location [[[lindex $iterms 0] getInst] getLocation]
        set sum_x [expr {([lindex $location 0] + [lindex $driver_location 0]) / 2}]
        set sum_y [expr {([lindex $location 1] + [lindex $driver_location 1]) / 2}]
      } else {
        foreach iterm $iterms {
          set location [[$iterm getInst] getLocation]
          incr sum_x [lindex $location 0]
          incr sum_y [lindex $location 1]
        }
        set sum_x [expr {$sum_x / [llength $iterms]}]
        set sum_y [expr {$sum_y / [llength $iterms]}]
      }
      set buffer [odb::dbInst_create $block $master ${prefix}clkbuf_$split_count]
      set branch [odb::dbNet_create $block ${prefix}clknet_$split_count]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $feed_net
      [$buffer findITerm Y] connect $branch
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
      $buffer setLocation $sum_x $sum_y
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

# PORT REGISTER LEAVES
# Port budgets count from the mean register arrival, and sign-off holds the
# registers on port paths within 5% of the period of that mean at every
# corner. The tree builder clusters them with their neighbours, so a port
# register at the far end of a long leaf, or on a late branch, comes out
# late. Each port register further than `window` ps from the mean at any
# corner moves, with the port registers of the same gated branch in a
# square of side `group` um, to a buffer of its own at their centre. The
# buffer is fed from the net of that branch's tree whose arrival plus the
# buffer's delay comes nearest the mean at SS, nearness counting too.

# Registers that a port reaches through logic, or that reach one; ports
# matching a pattern in skip (static test inputs, the clocks) are left out.
# The cones are walked in the database: OpenSTA's get_fanin crashes here.
proc port_register_cone {net forward} {
  set found {}
  set seen [dict create $net 1]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          dict set found $inst 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        set next [$other getNet]
        if {$next ne "NULL" && ![dict exists $seen $next] && [$next getSigType] eq "SIGNAL"} {
          dict set seen $next 1
          lappend pending $next
        }
      }
    }
  }
  return [dict keys $found]
}

proc port_registers {block skip} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set skipped 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set skipped 1
      }
    }
    if {$skipped} {
      continue
    }
    foreach inst [port_register_cone $net [expr {[$bterm getIoType] eq "INPUT"}]] {
      dict set found $inst 1
    }
  }
  return [dict keys $found]
}

# {corner ps}: the latency of the pin midway between early and late, as the
# sign-off mean counts it.
proc pin_latency {pin_name} {
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $times]} {
    return {}
  }
  set result {}
  dict for {corner seconds} [lindex [dict values $times] 0] {
    dict set result $corner [expr {[sta::time_sta_ui $seconds]}]
  }
  return $result
}

# The first net above a leaf whose driver is no buffer: the gated branch
# (clock gate output) or the root of the register tree.
proc clock_branch_net {net} {
  while 1 {
    if {$net eq "NULL"} {
      error "port register leaves: a clock buffer's input is on no net"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Every buffered net below a branch net, with its driver: {net driver ...}
proc clock_branch_taps {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend found $out $inst
      lappend found {*}[clock_branch_taps $out]
    }
  }
  return $found
}

proc port_register_leaves {block registers window group buffer_name buffer_delay log {move 1}} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_name]
  if {$master eq "NULL"} {
    error "port register leaves: no cell $buffer_name"
  }
  set clock [get_name [lindex [all_clocks] 0]]
  lassign [::clock_arrival::measure $clock] name pins means
  set means [dict map {corner seconds} $means {sta::time_sta_ui $seconds}]
  puts $log "mean register latency: $means"

  # Port registers off the mean, grouped by branch and square
  set groups {}
  set branches {}
  set worst 0.0
  foreach inst $registers {
    set latency [pin_latency [$inst getName]/CLK]
    if {![dict size $latency]} {
      continue
    }
    set off 0.0
    dict for {corner time} $latency {
      if {[dict exists $means $corner] && abs($time - [dict get $means $corner]) > abs($off)} {
        set off [expr {$time - [dict get $means $corner]}]
      }
    }
    set worst [expr {max($worst, abs($off))}]
    if {abs($off) <= $window} {
      continue
    }
    set iterm [$inst findITerm CLK]
    set branch [clock_branch_net [$iterm getNet]]
    lassign [$inst getLocation] x y
    set key [list [$branch getName] [expr {$x / ($group * $dbu)}] [expr {$y / ($group * $dbu)}]]
    dict lappend groups $key $iterm
    dict set branches [$branch getName] $branch
    puts $log [format "%-60s %7.1f ps off the mean, branch %s" [$inst getName] $off [$branch getName]]
  }
  puts $log [format "port registers: %d, worst %.1f ps off the mean, %d groups beyond %.0f ps" \
    [llength $registers] $worst [dict size $groups] $window]
  if {!$move} {
    return 0
  }

  # Taps by branch: {net driver latency_SS}
  set target [expr {[dict get $means SS] - $buffer_delay}]
  set taps {}
  set moved {}
  set added 0
  dict for {key iterms} $groups {
    set branch_name [lindex $key 0]
    if {![dict exists $taps $branch_name]} {
      set branch [dict get $branches $branch_name]
      set candidates {}
      set branch_driver ""
      foreach iterm [$branch getITerms] {
        if {[$iterm isOutputSignal]} {
          set branch_driver [$iterm getInst]
        }
      }
      set list [clock_branch_taps $branch]
      if {$branch_driver ne ""} {
        set list [linsert $list 0 $branch $branch_driver]
      }
      foreach {net driver} $list {
        set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
        set latency [pin_latency [$driver getName]/$output]
        set feeds_block 0
        foreach sink [$net getITerms] {
          if {[[[$sink getInst] getMaster] isBlock]} {
            set feeds_block 1
          }
        }
        if {[dict exists $latency SS] && !$feeds_block} {
          lappend candidates [list $net $driver [dict get $latency SS]]
        }
      }
      dict set taps $branch_name $candidates
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $iterms]}]
    set centre_y [expr {$sum_y / [llength $iterms]}]
    # The taps near a port register at the die edge can all lie behind the
    # repeaters that the clock tree stage puts on long clock wires, which
    # left r29's port leaves up to 106 ps late with taps within
    # cts_max_wire_length; with twice that reach (and the buffer halfway
    # when the tap is further than cts_max_wire_length) the worst port
    # register came to 47.9 ps off the mean on the same tree (r29). A block
    # may set port_leaf_reach, in cts_max_wire_length.
    set reach [expr {[info exists ::port_leaf_reach] ? $::port_leaf_reach : 2}]
    set best [best_clock_tap [dict get $taps $branch_name] $centre_x $centre_y $target $window $dbu 0.3 $reach]
    if {$best eq ""} {
      puts $log "no tap for [llength $iterms] registers on $branch_name"
      continue
    }
    lassign $best tap driver latency
    set buffer [odb::dbInst_create $block $master port_clkbuf_$added]
    set net [odb::dbNet_create $block port_clknet_$added]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    set buffer_x $centre_x
    set buffer_y $centre_y
    lassign [$driver getLocation] tap_x tap_y
    if {[info exists ::cts_max_wire_length] &&
        double(abs($tap_x - $centre_x) + abs($tap_y - $centre_y)) / $dbu > $::cts_max_wire_length} {
      set buffer_x [expr {($tap_x + $centre_x) / 2}]
      set buffer_y [expr {($tap_y + $centre_y) / 2}]
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    lappend moved [list $buffer $iterms $branch_name]
    puts $log [format "port_clkbuf_%d: %d registers of %s fed from %s (%.1f ps at SS, target %.1f)" \
      $added [llength $iterms] $branch_name [$tap getName] $latency $target]
    incr added
  }

  # The buffer's delay depends on its registers, their spread and the tap's
  # wire, so each buffer is measured and fed again from an untried tap that
  # its measured delay asks for. The taps' latencies come in steps, so each
  # buffer ends on the best tap tried.
  set tried {}
  for {set pass 1} {$pass <= 3 && [llength $moved]} {incr pass} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set mean_ss [sta::time_sta_ui [dict get $means SS]]
    set changed 0
    foreach entry $moved {
      lassign $entry buffer iterms branch_name
      set sum 0.0
      foreach iterm $iterms {
        set sum [expr {$sum + [dict get [pin_latency [[$iterm getInst] getName]/CLK] SS]}]
      }
      set latency [expr {$sum / [llength $iterms]}]
      set tap [[$buffer findITerm A] getNet]
      set tap_driver [net_driver_inst $tap]
      set output [expr {[string match ICG* [[$tap_driver getMaster] getName]] ? "GCLK" : "Y"}]
      set tap_latency [dict get [pin_latency [$tap_driver getName]/$output] SS]
      set delay [expr {$latency - $tap_latency}]
      dict set tried $buffer $tap [expr {$latency - $mean_ss}]
      if {abs($latency - $mean_ss) <= $window / 2.0 || $pass == 3} {
        continue
      }
      set untried {}
      foreach candidate [dict get $taps $branch_name] {
        if {![dict exists $tried $buffer [lindex $candidate 0]]} {
          lappend untried $candidate
        }
      }
      lassign [$buffer getLocation] x y
      set best [best_clock_tap $untried $x $y [expr {$mean_ss - $delay}] $window $dbu 0.0]
      if {$best eq ""} {
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $best 0]
      incr changed
      puts $log [format "pass %d: %s at %.1f ps (mean %.1f, own delay %.1f) now fed from %s (%.1f ps)" \
        $pass [$buffer getName] $latency $mean_ss $delay [[lindex $best 0] getName] [lindex $best 2]]
    }
    if {!$changed} {
      break
    }
  }
  dict for {buffer offs} $tried {
    set best_tap ""
    dict for {tap off} $offs {
      if {$best_tap eq "" || abs($off) < abs([dict get $offs $best_tap])} {
        set best_tap $tap
      }
    }
    if {[[$buffer findITerm A] getNet] ne $best_tap} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best_tap
    }
    puts $log [format "%s: fed from %s, %.1f ps off the mean at SS" [$buffer getName] [$best_tap getName] [dict get $offs $best_tap]]
  }
  return $added
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# {net driver latency} of the tap whose latency plus the buffer's comes
# nearest the target, a um of new wire counting as `wire` ps and as a um
# of cost.
proc best_clock_tap {candidates x0 y0 target window dbu {wire 0.3} {reach 1}} {
  # A far tap matched on the placement estimate comes out slow once routed
  # (r24: 145 um at 158.7 ps of slew), so taps within reach times
  # cts_max_wire_length are taken when there are any. A new leaf buffer
  # whose tap lies beyond cts_max_wire_length stands halfway between them
  # (port_register_leaves), so that neither wire is longer.
  if {[info exists ::cts_max_wire_length]} {
    set near {}
    foreach candidate $candidates {
      lassign [[lindex $candidate 1] getLocation] x y
      if {double(abs($x - $x0) + abs($y - $y0)) / $dbu <= $reach * $::cts_max_wire_length} {
        lappend near $candidate
      }
    }
    if {[llength $near] > 0} {
      set candidates $near
    }
  }
  set best ""
  set best_cost 0
  foreach candidate $candidates {
    lassign $candidate net driver latency
    lassign [$driver getLocation] x y
    set distance [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]
    set miss [expr {abs($latency + $wire * $distance - $target)}]
    set cost [expr {$distance + 10.0 * max(0.0, $miss - $window / 4.0)}]
    if {$best eq "" || $cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}
