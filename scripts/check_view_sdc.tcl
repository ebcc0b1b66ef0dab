set design $::env(DESIGN)
set view_dir $::env(VIEW_DIR)
set sdc_file $::env(VIEW_SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The slow corner, as the hand-off SDC is timed there first.
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
if {[info exists ::env(PARTITION_VIEWS)]} {
  read_liberty $::env(PARTITION_VIEWS)/rrg_channel_slow.lib
}

# NETLIST AND CONSTRAINTS
read_verilog $view_dir/$design.v
link_design $design
read_sdc $sdc_file

# A mode file without a clock or its case analysis was not written from a mode.
if {[llength [all_clocks]] == 0} {
  error "check_view_sdc: $sdc_file defines no clock"
}
set channel [open $sdc_file]
set text [read $channel]
close $channel
if {![regexp {set_case_analysis} $text]} {
  error "check_view_sdc: $sdc_file holds no case analysis"
}
report_checks -path_delay max -group_path_count 1 -format end

# PORTS THAT THE MODE TIMES
# For the views' arc check: every port but the clock sources that the mode's
# case analysis leaves free (logic value X).
if {[info exists ::env(TIMED_PORTS)]} {
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set timed {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {$name in $clock_sources || [sta::pin_sim_logic_value $pin] ne "X"} {
      continue
    }
    lappend timed $name
  }
  if {[llength $timed] == 0} {
    error "check_view_sdc: $sdc_file times no port"
  }
  set channel [open $::env(TIMED_PORTS) w]
  puts $channel [join [lsort $timed] \n]
  close $channel
  puts "check_view_sdc: [llength $timed] ports timed, written to $::env(TIMED_PORTS)"
}
puts "check_view_sdc: $sdc_file read"
