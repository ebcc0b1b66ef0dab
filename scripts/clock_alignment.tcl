set lib_corner $::env(ALIGN_CORNER)
set input_db $::env(ALIGN_SOURCE)
set result_file $::env(ALIGN_RESULT)
set clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/common/open.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set result [open $result_file w]

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# PARTITION PORT REGISTERS
# Registers joined to a port through buffers and inverters alone.
proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc registers_from {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {$depth > 0 && [single_input $inst]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[registers_from [$out getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

proc register_to {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list [$inst getName]]
    } elseif {$depth > 0 && [single_input $inst]} {
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          return [register_to [$in getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return {}
}

if {$design eq "rrg_channel"} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set port [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [regexp {^(clk|rst_n|test_mode|scan_en|mbist_en|scan_in|scan_out)} $port]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend registers {*}[registers_from $net 4]
    } else {
      lappend registers {*}[register_to $net 4]
    }
  }
  set clock_pins {}
  foreach inst [lsort -unique $registers] {
    set pin [get_pins -quiet $inst/CLK]
    if {[llength $pin]} {
      lappend clock_pins [get_full_name $pin]
    }
  }
  set port_mean [mean_arrival [get_pins $clock_pins]]
  puts $result [format "port_registers %s %d %.1f" $lib_corner [llength $clock_pins] $port_mean]
  close $result
  puts [format "port registers at %s: %d, mean clock arrival %.1f ps" $lib_corner [llength $clock_pins] $port_mean]
  exit
}

# TOP
# The partition's port registers sit at its clk pin's arrival plus their own
# mean latency at the same corner, from the partition's run of this script.
set partition_file $::env(ALIGN_PARTITION)
set channel [open $partition_file]
set partition_latency {}
while {[gets $channel line] >= 0} {
  if {[regexp {^port_registers (\S+) \d+ (\S+)$} $line -> corner value]} {
    dict set partition_latency $corner $value
  }
}
close $channel
if {![dict exists $partition_latency $lib_corner]} {
  error "clock_alignment: no port register latency at $lib_corner in $partition_file"
}
set spine_pins [all_registers -clock clk -edge_triggered -clock_pins]
set spine_mean [mean_arrival $spine_pins]
set partition_pins [get_pins u_ch*/clk]
set pin_mean [mean_arrival $partition_pins]
set port_mean [expr {$pin_mean + [dict get $partition_latency $lib_corner]}]
set offset [expr {$spine_mean - $port_mean}]

# BOUNDARY HOLD
# Functional ports only: the test ports are static in func and mbist.
set test_pins {scan_in scan_en test_mode mbist_en}
set into {}
foreach pin [names [get_pins -filter "direction == input" u_ch*/*]] {
  if {[lindex [split $pin /] end] ni [concat clk $test_pins] && ![string match */scan_in* $pin]} {
    lappend into $pin
  }
}
set out_of {}
foreach pin [names [get_pins -filter "direction == output" u_ch*/*]] {
  if {![string match */scan_out* $pin] && ![string match */mbist_* $pin]} {
    lappend out_of $pin
  }
}
# A path end lives only until the next search, so its slack is read at once.
proc worst_hold {args} {
  set path [lindex [find_timing_paths -path_delay min {*}$args -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "clock_alignment: no hold path across the partition boundary"
  }
  return [get_property $path slack]
}
set into_slack [worst_hold -to [get_pins $into]]
set out_slack [worst_hold -through [get_pins $out_of]]

puts $result [format "corner %s spine_registers %d spine_mean %.1f partition_pins %.1f partition_port_registers %.1f offset %.1f hold_into_partitions %.1f hold_from_partitions %.1f" \
  $lib_corner [llength $spine_pins] $spine_mean $pin_mean $port_mean $offset $into_slack $out_slack]
close $result
puts [format "%s: spine registers %.1f ps, partition clk pins %.1f ps, partition port registers %.1f ps, spine - partition %.1f ps" \
  $lib_corner $spine_mean $pin_mean $port_mean $offset]
puts [format "%s: hold into the partitions %.1f ps, out of them %.1f ps" $lib_corner $into_slack $out_slack]
