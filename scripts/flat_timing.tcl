set top dessie_rrg
set partition rrg_channel
set partition_count 8
set macros {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64}
# The kit ships a second SIMPLE RVT FF file, so each group's file is named by
# its date, as sign-off names them.
set vt_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}
proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$name: no file $path"
  }
  return $path
}
# Exit 1 for a timing miss, 2 when the session cannot run, and 3 for a run
# without parasitics, which is never a sign-off figure.
proc stop {code message} {
  puts "flat_timing: $message"
  if {[info exists ::summary]} {
    puts $::summary "verdict $message"
    close $::summary
  }
  exit $code
}

if {[catch {
  set project_root [file normalize [setting PROJECT_ROOT]]
  set platform_dir [setting FLOW_HOME]/platforms/asap7
  set corner [setting FLAT_CORNER]
  set mode [setting FLAT_MODE]
  set out_dir [file normalize [setting FLAT_OUT]]
  set unannotated_max [setting FLAT_UNANNOTATED_MAX]
  set threads [setting FLAT_THREADS]
  if {$corner ni {SS FF}} {
    error "FLAT_CORNER is $corner, not SS or FF"
  }
  set mode_sdc $project_root/constraints/${top}_$mode.sdc
  set sdc_files [list $mode_sdc $project_root/constraints/$top.sdc]
  foreach file $sdc_files {
    if {![file readable $file]} {
      error "no constraint file $file for mode $mode"
    }
  }
  set top_netlist [input_file FLAT_TOP_NETLIST]
  set partition_netlist [input_file FLAT_PARTITION_NETLIST]
  if {[setting FLAT_TOP_SPEF] eq "none" && [setting FLAT_PARTITION_SPEF] eq "none"} {
    set top_spef ""
    set partition_spef ""
  } else {
    set top_spef [input_file FLAT_TOP_SPEF]
    set partition_spef [input_file FLAT_PARTITION_SPEF]
  }
  file mkdir $out_dir
} message]} {
  stop 2 "FAIL cannot run: $message"
}
proc progress {step} {
  puts [format "flat_timing: %s, %.0f s" $step [expr {[clock milliseconds] / 1000.0 - $::start}]]
}
set start [expr {[clock milliseconds] / 1000.0}]
set summary [open $out_dir/summary.txt w]
puts $summary "corner $corner"
puts $summary "mode $mode"
sta::set_thread_count $threads

# LIBRARIES
# The clock gates' arc condition is dropped in a run-time copy, because a
# gate whose ENA or SE is held at 1 would otherwise pass no rising edge and
# leave its registers untimed (shift mode holds SE at 1).
suppress_msg 1212
if {[catch {
  set liberty_dir $out_dir/liberty
  file mkdir $liberty_dir
  foreach vt {LVT RVT SLVT} {
    foreach {group ending} $vt_groups {
      set lib $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$ending
      if {![file readable $lib]} {
        error "no Liberty file $lib"
      }
      if {$group eq "SEQ"} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set fixed [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$fixed == 0} {
          error "no clock gate arc to mend in $lib"
        }
        set lib $liberty_dir/[file tail $lib]
        set channel [open $lib w]
        puts -nonewline $channel $text
        close $channel
      }
      read_liberty $lib
    }
  }
  foreach macro $macros {
    set lib $platform_dir/lib/NLDM/$macro.lib
    if {![file readable $lib]} {
      error "no Liberty file $lib"
    }
    read_liberty $lib
  }
} message]} {
  stop 2 "FAIL cannot read the Liberty: $message"
}

# NETLISTS
# The partition's netlist defines rrg_channel as a module, so the copies are
# linked through to their cells and no Liberty view of the partition is read.
if {[catch {
  read_verilog $partition_netlist
  read_verilog $top_netlist
  if {![link_design -no_black_boxes $top]} {
    error "a module or cell is missing (the warnings above name it)"
  }
} message]} {
  stop 2 "FAIL cannot link $top: $message"
}
set instances {}
for {set index 0} {$index < $partition_count} {incr index} {
  set cell [get_cells -quiet u_ch$index]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    stop 2 "FAIL u_ch$index is not a linked $partition module"
  }
  if {[get_property $cell ref_name] ne $partition} {
    stop 2 "FAIL u_ch$index is a [get_property $cell ref_name], not $partition"
  }
  lappend instances u_ch$index
}
progress "$top linked, $partition_count copies of $partition"

# PARASITICS
# A flat layout's SPEF may name its divider '|', because its names hold
# slashes. The reader takes that from the header. The session's own divider
# stays '/', since in sta a '|' there stops those names from being found.
proc read_parasitics {} {
  global top_spef partition_spef instances
  read_spef $top_spef
  foreach instance $instances {
    read_spef -path $instance $partition_spef
  }
}
if {$top_spef ne ""} {
  if {[catch read_parasitics message]} {
    stop 2 "FAIL cannot read the parasitics: $message"
  }
  progress "parasitics read"
}

# DERATES
# Set ahead of the SDC, so that the full timing update inside its mean
# arrival measurement is the only one. The SDC sets the same 5% again.
# The macros have a typical view only, so they take 10%, as in the
# partition's constraints.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
foreach macro $macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# CONSTRAINTS
# The SDC is read from the project's root, as sign-off reads it. With the
# tree built, the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
if {[catch {
  set here [pwd]
  cd $project_root
  foreach file $sdc_files {
    uplevel #0 [list source $file]
  }
  cd $here
} message]} {
  stop 2 "FAIL cannot read the constraints of $mode: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual] && ![$clock is_propagated]} {
    set_propagated_clock $clock
  }
}
progress "constraints of $mode read"

# A port load set after the parasitics is timed wrongly until they are read
# again. Every file is read again, in the same order, because the top's file
# alone would drop the partition side of each net that crosses a partition
# edge.
if {$top_spef ne ""} {
  if {[catch read_parasitics message]} {
    stop 2 "FAIL cannot read the parasitics again: $message"
  }
  progress "parasitics read again"
}

# ANNOTATION
# The report also lists drivers whose net has no load (tie cells and spare
# buffers left open by the flow). Those have nothing to annotate, so they are
# counted apart and only loaded drivers are held to the limit. Loads are
# found by connectivity across the partition edges, because a timing trace
# would miss constant nets such as tie cells on macro pins.
proc has_load {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set others 0
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && ([$other is_leaf] || [$other is_top_level_port])} {
      incr others
    }
  }
  $connected finish
  return [expr {$others > 0}]
}
if {$top_spef ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set channel [open $out_dir/unannotated.txt w]
  puts -nonewline $channel $annotation
  close $channel
  set counts {}
  set listed [dict create unannotated {} partial {}]
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      lappend counts $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      lappend counts $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && [info exists section]} {
      dict lappend listed $section $name
    } elseif {![regexp {^(  \S+)?$} $line]} {
      stop 2 "FAIL unparsed line in the parasitic annotation report: $line"
    }
  }
  if {[llength $counts] != 2 || [lindex $counts 0] != [llength [dict get $listed unannotated]] ||
      [lindex $counts 1] != [llength [dict get $listed partial]]} {
    stop 2 "FAIL the parasitic annotation report does not list what it counts"
  }
  set unloaded 0
  set missing {}
  dict for {section names} $listed {
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 1} {
        set loaded [has_load $pin]
      } elseif {[llength [get_ports -quiet $name]] == 1} {
        set loaded 1
      } else {
        stop 2 "FAIL the annotation report names $name, which is neither pin nor port"
      }
      if {$section eq "unannotated" && !$loaded} {
        incr unloaded
      } else {
        lappend missing "$section $name"
      }
    }
  }
  puts $summary "unannotated_unloaded $unloaded"
  puts $summary "unannotated_loaded [llength $missing]"
  puts "flat_timing: [llength $missing] loaded drivers without full parasitics, $unloaded drivers without a load"
  if {[llength $missing] > $unannotated_max} {
    foreach entry [lrange $missing 0 9] {
      puts "  $entry"
    }
    stop 2 "FAIL [llength $missing] loaded drivers without full parasitics, limit $unannotated_max (see unannotated.txt)"
  }
}

# CHECKS
set constrained [check_setup -verbose]
progress "check_setup done"

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
progress "slack found"
foreach {name value} [list setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns] {
  puts $summary [format "%s %.1f" $name $value]
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/setup.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out_dir/hold.txt
progress "paths reported"
set figures [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
puts "flat_timing: $corner $mode $figures"

if {!$constrained} {
  stop 2 "FAIL $corner $mode: check_setup found the problems listed above"
}
if {abs($setup_wns) > 1e20 || abs($hold_wns) > 1e20} {
  stop 2 "FAIL $corner $mode: no timed path, $figures"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  stop 1 "FAIL $corner $mode: $figures"
}
if {$top_spef eq ""} {
  stop 3 "INCOMPLETE $corner $mode: no parasitics read, $figures"
}
stop 0 "PASS $corner $mode: $figures"
