# SUPPLY STRAPS AT BLOCK PINS
# A hard block's pin on a layer that the top's straps also use must be able
# to leave the block on that layer. Where a top strap starts within `reach`
# of such a pin, in line with it (its span on the pin's axis within
# `clearance` of the pin), the router has no room for the via that turns the
# wire onto the next layer: r31's first detailed route of the top ended at 19
# violations, all on M5 where the VDD stubs between the north partitions'
# outer edge and the die edge start 0.124 um above the partitions' M5 pins.
# Each such strap piece is removed with the cuts that lie within it; the
# rails that it joined stay fed by the straps beside it. Returns the pins'
# nets, whose wires the caller routes again, and writes each removal to log.
proc clear_straps_at_block_pins {block layer_names clearance reach log} {
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {int(round($clearance * $dbu))}]
  set reach [expr {int(round($reach * $dbu))}]
  set tech [[ord::get_db] getTech]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      # The pin's box in the top (one shape per block pin on these layers).
      set layer_name ""
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in $layer_names} {
            set layer_name [$layer getName]
            set direction [$layer getDirection]
          }
        }
      }
      if {$layer_name eq ""} {
        continue
      }
      set box [$iterm getBBox]
      lappend pins [list $iterm $layer_name $direction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $pins]} {
    error "clear_straps_at_block_pins: no block pin on $layer_names"
  }
  set nets [dict create]
  set removed 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      set boxes [$swire getWires]
      set gone [dict create]
      foreach sbox $boxes {
        if {[dict exists $gone $sbox] || [$sbox isVia] || [[$sbox getTechLayer] getName] ni $layer_names} {
          continue
        }
        set sx0 [$sbox xMin]; set sy0 [$sbox yMin]; set sx1 [$sbox xMax]; set sy1 [$sbox yMax]
        set hits {}
        foreach pin $pins {
          lassign $pin iterm layer_name direction px0 py0 px1 py1
          if {$layer_name ne [[$sbox getTechLayer] getName]} {
            continue
          }
          if {$direction eq "VERTICAL"} {
            set in_line [expr {$sx0 < $px1 + $clearance && $sx1 > $px0 - $clearance}]
            set gap [expr {max($sy0 - $py1, $py0 - $sy1)}]
          } else {
            set in_line [expr {$sy0 < $py1 + $clearance && $sy1 > $py0 - $clearance}]
            set gap [expr {max($sx0 - $px1, $px0 - $sx1)}]
          }
          if {$in_line && $gap >= 0 && $gap < $reach} {
            lappend hits $iterm
          }
        }
        if {![llength $hits]} {
          continue
        }
        # The cuts and stack fill within the strap's footprint go with it.
        set inside {}
        foreach other $boxes {
          if {$other ne $sbox && ![dict exists $gone $other] && [$other xMin] >= $sx0 && [$other xMax] <= $sx1
              && [$other yMin] >= $sy0 && [$other yMax] <= $sy1} {
            lappend inside $other
          }
        }
        set pin_names {}
        foreach iterm $hits {
          set pin_net [$iterm getNet]
          dict set nets [$pin_net getName] $pin_net
          lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        puts $log [format "strap removed: %s %s (%.3f %.3f %.3f %.3f) and %d shapes within it, at %s" \
          $net_name [[$sbox getTechLayer] getName] [expr {$sx0 / double($dbu)}] [expr {$sy0 / double($dbu)}] \
          [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}] [llength $inside] [join $pin_names ", "]]
        foreach other $inside {
          dict set gone $other 1
          odb::dbSBox_destroy $other
        }
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts $log "straps removed at block pins: $removed, nets of [dict size $nets] pins routed again"
  return [dict values $nets]
}
