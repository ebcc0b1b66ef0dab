# Chains of delay buffers that the tree builder put ahead of a branch, from
# the first buffer to the last: {first_input_net {buffer ...}}.
proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf_* [$driver getName]]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads [net_loads [[$current findITerm Y] getNet]]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain $current
    }
    lappend chains [list [[$inst findITerm A] getNet] $chain]
  }
  return $chains
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

# Late arrivals at the register clock pins below a net, through buffers and
# clock gates, without the branches below the nets in stops.
proc branch_arrivals {net {stops {}}} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ni $stops} {
          lappend pending $out
        }
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Shortens each chain whose branch is clocked late against the mean of all
# registers, upstream chains first. Returns the buffers removed.
proc trim_delay_chains {target window} {
  set removed 0
  set chains [delay_chains]
  set order {}
  foreach entry $chains {
    lassign $entry input chain
    lappend order [list [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise] $entry]
  }
  foreach item [lsort -real -index 0 $order] {
    lassign [lindex $item 1] input chain
    estimate_parasitics -placement
    set arrivals [branch_arrivals [[[lindex $chain end] findITerm Y] getNet]]
    if {![llength $arrivals]} {
      continue
    }
    set late [expr {[mean $arrivals] - $target}]
    set step [expr {([get_property [get_pins [[lindex $chain end] getName]/Y] arrival_max_rise] \
      - [get_property [get_pins [[lindex $chain 0] getName]/A] arrival_max_rise]) / [llength $chain]}]
    set count [expr {min([llength $chain], int(floor(($late - $window) / $step)) + 1)}]
    puts [format "chain of %d from %s: %d registers, %.1f ps late, %.1f ps a buffer, removing %d" \
      [llength $chain] [$input getName] [llength $arrivals] $late $step [expr {max(0, $count)}]]
    if {$late <= $window || $count <= 0} {
      continue
    }
    set keep [lindex $chain $count]
    set out [[[lindex $chain [expr {$count - 1}]] findITerm Y] getNet]
    if {$keep eq ""} {
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
    } else {
      [$keep findITerm A] disconnect
      [$keep findITerm A] connect $input
    }
    foreach inst [lrange $chain 0 [expr {$count - 1}]] {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed $count
  }
  return $removed
}
