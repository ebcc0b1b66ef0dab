# FANOUT TREES
# A net with thousands of loads across the die (the top's scan enable and
# hub reset) gets a buffer tree by recursive bisection of its loads: each leaf buffer
# drives at most fanout_tree_leaf loads that lie near each other, and each
# node above drives four buffers. repair_design, run after it, buffers the
# long wires between the levels. Without the tree, repair_design buffered
# the top's scan enable as a chain of about 60 buffers, each driving 50 to
# 150 loads and the next buffer (r28), and the hub reset as a chain of
# about 30 buffers, 2.1 ns long on the placement estimate (r29).

# Where a location falls inside a block or its halo, the nearest point
# outside it.
proc fanout_tree_outside {x y} {
  global fanout_tree_blocks
  foreach box $fanout_tree_blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

# {iterm x y} items split into two halves along their longer extent
proc fanout_tree_halves {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Builds the tree below one group of loads and returns {input_iterm x y}
# of the buffer that drives it.
proc fanout_tree_node {items depth} {
  global fanout_tree_block fanout_tree_leaf fanout_tree_leaf_master fanout_tree_node_master \
    fanout_tree_index fanout_tree_prefix fanout_tree_count
  if {[llength $items] <= $fanout_tree_leaf} {
    set children $items
    set master $fanout_tree_leaf_master
  } else {
    set children {}
    foreach half [fanout_tree_halves $items] {
      if {[llength $half] <= $fanout_tree_leaf} {
        lappend children [fanout_tree_node $half [expr {$depth + 1}]]
      } else {
        foreach quarter [fanout_tree_halves $half] {
          lappend children [fanout_tree_node $quarter [expr {$depth + 1}]]
        }
      }
    }
    set master $fanout_tree_node_master
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach child $children {
    set sum_x [expr {$sum_x + [lindex $child 1]}]
    set sum_y [expr {$sum_y + [lindex $child 2]}]
  }
  lassign [fanout_tree_outside [expr {int($sum_x / [llength $children])}] [expr {int($sum_y / [llength $children])}]] x y
  set name ${fanout_tree_prefix}_$fanout_tree_index
  incr fanout_tree_index
  set buffer [odb::dbInst_create $fanout_tree_block $master $name]
  set net [odb::dbNet_create $fanout_tree_block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach child $children {
    set iterm [lindex $child 0]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict incr fanout_tree_count $depth
  return [list [$buffer findITerm A] $x $y]
}

# Nets with more than min_loads loads, none of them a clock pin.
proc fanout_tree_nets {block min_loads} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
          set clock 1
        }
      }
    }
    if {$loads > $min_loads && !$clock} {
      lappend found $net
    }
  }
  return $found
}

proc fanout_tree {block net leaf leaf_master node_master log} {
  global fanout_tree_block fanout_tree_leaf fanout_tree_leaf_master fanout_tree_node_master \
    fanout_tree_index fanout_tree_prefix fanout_tree_blocks fanout_tree_count
  set fanout_tree_block $block
  set fanout_tree_leaf $leaf
  set fanout_tree_count {}
  foreach {variable name} [list fanout_tree_leaf_master $leaf_master fanout_tree_node_master $node_master] {
    set $variable [[ord::get_db] findMaster $name]
    if {[set $variable] eq "NULL"} {
      error "fanout tree: no cell $name"
    }
  }
  set halo [ord::microns_to_dbu 2.0]
  set fanout_tree_blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend fanout_tree_blocks [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend items [list $iterm $x $y]
    }
  }
  set name [string map {\\ {} [ _ ] _ / _ . _ $ _} [$net getName]]
  if {[llength $items] <= $leaf} {
    puts $log "[$net getName]: [llength $items] loads, no tree"
    return 0
  }
  set fanout_tree_prefix fanout_$name
  set fanout_tree_index 0
  set root [fanout_tree_node $items 0]
  [lindex $root 0] connect $net
  puts $log [format "%s: %d loads, %d buffers, by depth: %s" [$net getName] [llength $items] \
    $fanout_tree_index [lsort -integer -stride 2 -index 0 $fanout_tree_count]]
  return $fanout_tree_index
}
