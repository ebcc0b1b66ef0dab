set project_root $::env(PROJECT_ROOT)
set design $::env(DESIGN)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set out_dir $::env(POWER_DIR)
file mkdir $out_dir

# LIBRARIES
# Power is taken at TT, the sign-off power corner.
source $platform_dir/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}

read_db $::env(POWER_DB)

# NETLIST
# Taps, fill and decaps have supply pins only and no model, so they are left out.
if {$::env(POWER_STEP) eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out_dir/netlist.v
  exit
}

# PARASITICS
# A routed database is extracted, and a placed one is estimated from its placement.
read_sdc $project_root/constraints/$design.sdc
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out_dir/annotation.txt
set annotated 0
set unannotated 0
set file [open $out_dir/annotation.txt]
while {[gets $file line] >= 0} {
  if {[regexp {^saif\s+(\d+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  }
}
close $file
if {$annotated == 0} {
  error "no pin took its activity from $::env(POWER_SAIF)"
}

# POWER
# Groups in the order design_power returns them, four figures each.
report_power > $out_dir/power.txt
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] != 24} {
  error "design_power returned [llength $figures] figures"
}
set groups {total sequential combinational clock macro pad}
foreach group $groups index {0 1 2 3 4 5} {
  set group_mw($group) [expr {1000.0 * [lindex $figures [expr {4 * $index + 3}]]}]
}
regexp {DURATION\s+(\d+)} [exec grep -m1 DURATION $::env(POWER_SAIF)] -> duration_ps

set report [open $out_dir/figures.txt w]
puts $report [format "cells_mw %.6f" [expr {$group_mw(total) - $group_mw(macro) - $group_mw(pad)}]]
puts $report [format "macros_mw %.6f" $group_mw(macro)]
foreach group {sequential combinational clock} {
  puts $report [format "%s_mw %.6f" $group $group_mw($group)]
}
puts $report [format "annotated_pct %.2f" [expr {100.0 * $annotated / ($annotated + $unannotated)}]]
puts $report [format "window_ns %.1f" [expr {$duration_ps / 1000.0}]]
puts $report "routed $routed"
close $report
puts "parasitics: $parasitics"
puts [exec cat $out_dir/figures.txt]
