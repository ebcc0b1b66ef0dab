set project_root $::env(PROJECT_ROOT)
set design $::env(DESIGN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(IR_DIR)
set partition rrg_channel
file mkdir $out_dir

# The load step takes each instance's power at TT from the virus activity and
# writes it to loads.csv. The solve step reads no Liberty, so that the grid
# analysis draws exactly the listed load: with Liberty loaded it would add
# the timing engine's own power to every instance given one.
set step $::env(IR_STEP)

# LOAD FACTOR AND MACRO POWER
# The limit applies at 1.25 times the virus load. The SRAM models carry no
# usable power, so each macro draws its figure at 800 MHz.
set scale 1.25
set macro_mw [dict create fakeram_256x64 2.4 fakeram7_128x64 1.6 fakeregfile_128x64 2.6]

if {$step eq "load"} {
  # LIBRARIES
  source $platform_dir/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
    }
  }
  dict for {macro mw} $macro_mw {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
  foreach lib $::env(IR_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]

# A diagnostic run joins floating supply pins to their nets for the session,
# to show what the grid would give once the flow connects them. It never
# passes.
set reconnected [expr {[info exists ::env(IR_CONNECT_SUPPLY)] && $::env(IR_CONNECT_SUPPLY) eq "1"}]
if {$reconnected} {
  global_connect
}

# The solve step still needs the kit's units for the layer values, so it
# reads a library that holds those units and no cell.
if {$step ne "load"} {
  set units [open $out_dir/units.lib w]
  puts $units "library (units) {
  time_unit : \"1ps\";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : \"1kohm\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  leakage_power_unit : \"1pW\";
}"
  close $units
  read_liberty $out_dir/units.lib
}
source $platform_dir/setRC.tcl

if {$step eq "load"} {
  # PARASITICS
  read_sdc $project_root/constraints/$design.sdc
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  } else {
    estimate_parasitics -placement
  }

  # ACTIVITY
  read_saif -scope $::env(IR_SCOPE) $::env(IR_SAIF)
  report_activity_annotation > $out_dir/annotation.txt
  set annotated 0
  set unannotated 0
  set file [open $out_dir/annotation.txt]
  while {[gets $file line] >= 0} {
    regexp {^saif\s+(\d+)} $line -> annotated
    regexp {^unannotated\s+(\d+)} $line -> unannotated
  }
  close $file
  set annotated_pct [expr {$annotated == 0 ? 0.0 : 100.0 * $annotated / ($annotated + $unannotated)}]
  if {$annotated_pct < 95.0} {
    error [format "activity on %.1f%% of the pins only, from $::env(IR_SAIF)" $annotated_pct]
  }

  # VIRUS LOAD
  # A partition at the top draws its own run's cell power and its macros.
  set partition_mw 0.0
  if {$::env(IR_PARTITION_LOAD) ne ""} {
    set file [open $::env(IR_PARTITION_LOAD)]
    while {[gets $file line] >= 0} {
      regexp {^load_mw\s+(\S+)} $line -> partition_mw
    }
    close $file
    if {$partition_mw <= 0.0} {
      error "no partition load in $::env(IR_PARTITION_LOAD)"
    }
  }
  # An instance whose supply pin is on no net draws nothing from the grid in
  # the analysis, so every one with a load must be connected.
  set scene [sta::cmd_scene]
  foreach kind {cells macros partitions} {
    set total($kind) 0.0
    set count($kind) 0
  }
  set floating {}
  set floating_mw 0.0
  set loads [open $out_dir/loads.csv w]
  puts $loads "instance,master,kind,mw"
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set supplied 1
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL"
          || [[$iterm getNet] getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}])} {
        set supplied 0
      }
    }
    if {[dict exists $macro_mw $master]} {
      set kind macros
      set mw [dict get $macro_mw $master]
    } elseif {$master eq $partition} {
      if {$partition_mw <= 0.0} {
        error "partition $name has no load: IR_PARTITION_LOAD is not set"
      }
      set kind partitions
      set mw $partition_mw
    } else {
      if {![info exists has_liberty($master)]} {
        set has_liberty($master) [expr {[get_lib_cells -quiet */$master] ne ""}]
      }
      if {!$has_liberty($master)} {
        continue
      }
      set kind cells
      set mw [expr {1000.0 * [lindex [sta::instance_power [get_cells $name] $scene] 3]}]
    }
    set total($kind) [expr {$total($kind) + $mw}]
    incr count($kind)
    puts $loads "$name,$master,$kind,[format %.6g $mw]"
    if {!$supplied} {
      dict incr floating $master
      set floating_mw [expr {$floating_mw + $mw}]
    }
  }
  close $loads
  if {$count(cells) == 0} {
    error "no standard cell with power"
  }

  # PARTITION PLACES
  # For the map of the drop in place, the partitions' outlines at the top.
  set places [open $out_dir/places.csv w]
  puts $places "instance,x,y,width,height,orient"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
      set box [$inst getBBox]
      puts $places [format "%s,%.4f,%.4f,%.4f,%.4f,%s" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]] [$inst getOrient]]
    }
  }
  close $places

  set die [$block getDieArea]
  set report [open $out_dir/figures.txt w]
  puts $report "design $design"
  puts $report "scale $scale"
  puts $report "routed $routed"
  puts $report "reconnected $reconnected"
  puts $report [format "annotated_pct %.2f" $annotated_pct]
  foreach kind {cells macros partitions} {
    puts $report [format "%s %d %.6f" $kind $count($kind) $total($kind)]
  }
  puts $report [format "load_mw %.6f" [expr {$total(cells) + $total(macros) + $total(partitions)}]]
  puts $report [format "die_um %.3f %.3f" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  puts $report [format "unsupplied %d %.6f" [tcl::mathop::+ 0 {*}[dict values $floating]] $floating_mw]
  close $report
  puts [exec cat $out_dir/figures.txt]
  if {[dict size $floating] > 0} {
    set masters [lrange [lsort -stride 2 -index 1 -integer -decreasing $floating] 0 9]
    error [format "%d instances with %.3f mW of load have a supply pin off VDD or VSS: %s" \
      [tcl::mathop::+ 0 {*}[dict values $floating]] $floating_mw $masters]
  }
  exit
}

# LAYERS
# The platform gives M8 and M9 no resistance. They take the kit's 0.401
# ohm a square, the figure of signoff's ir check and of the platform's M7
# (1.25311e-2 kohm per um at 0.032 um), in kohm per um at their minimum
# width of 0.04 um. The extraction rules' 8.4e-3 and 8.9e-3 read 13% to
# 19% lower (r32).
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1.0e-1

# PARTITION PINS
# OpenROAD feeds an instance's current into the middle of each of its supply
# pin shapes, which would pour a partition's current into the middle of its
# M6 straps. Each strap is given a pin shape per 10.8 um instead, as in the
# grid trial, so the current spreads along the straps. The change lives in
# this session only.
set partition_master [[ord::get_db] findMaster $partition]
if {$design ne $partition && $partition_master ne "NULL"} {
  set piece [ord::microns_to_dbu 10.8]
  foreach mterm [$partition_master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set mpin [odb::dbMPin_create $mterm]
    foreach entry $boxes {
      lassign $entry layer x0 y0 x1 y1
      for {set x $x0} {$x + $piece <= $x1} {incr x $piece} {
        odb::dbBox_create $mpin $layer $x $y0 [expr {$x + $piece}] $y1
      }
    }
  }
}

# LOAD
set file [open $out_dir/loads.csv]
gets $file
set loaded 0.0
while {[gets $file line] >= 0} {
  lassign [split $line ,] name master kind mw
  if {$mw > 0.0} {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $mw * 1e-3}]
    set loaded [expr {$loaded + $scale * $mw}]
  }
}
close $file
if {$loaded <= 0.0} {
  error "no load in $out_dir/loads.csv"
}

# SOLVE
# The partition is fed over its M6 pins, the top at its bumps.
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  if {$::env(IR_BUMPS) ne ""} {
    set bumps [format $::env(IR_BUMPS) $net]
    if {![file exists $bumps]} {
      error "no bump file $bumps"
    }
    analyze_power_grid -net $net -vsrc $bumps \
      -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt
  } else {
    analyze_power_grid -net $net \
      -voltage_file $out_dir/$net.voltage.csv -error_file $out_dir/$net.errors.txt
  }
}
set report [open $out_dir/figures.txt a]
puts $report [format "solved_mw %.6f" $loaded]
close $report
