# Each timing model of one level must carry an arc at every port that a
# signed-off mode times. The ports come from the view SDC check, one list a
# mode; a model passes where each of them is an end of one of its arcs
# (clock-to-output, setup or hold, or combinational).
# Environment: VIEW_MODELS (Liberty files), TIMED_PORTS (mode=list pairs).
set models $::env(VIEW_MODELS)
set timed_lists $::env(TIMED_PORTS)
if {[llength $models] == 0 || [llength $timed_lists] == 0} {
  error "check_view_arcs: no model or no list of timed ports"
}

# mode of each timed port
set timed {}
foreach item $timed_lists {
  lassign [split $item =] mode path
  set channel [open $path]
  set names [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $names] == 0} {
    error "check_view_arcs: $path lists no port"
  }
  foreach name $names {
    dict lappend timed $name $mode
  }
}

set missing 0
foreach model $models {
  set channel [open $model]
  set head [gets $channel]
  close $channel
  if {![regexp {^library \((\S+)\) \{$} $head -> library]} {
    error "check_view_arcs: $model does not start with a library group"
  }
  read_liberty $model
  set cells [get_lib_cells $library/*]
  if {[llength $cells] != 1} {
    error "check_view_arcs: $model holds [llength $cells] cells, not one"
  }
  set ends {}
  foreach arc_set [lindex [get_timing_edges -of_objects $cells] 0] {
    foreach end [list [$arc_set from] [$arc_set to]] {
      if {$end ne "NULL"} {
        dict set ends [$end name] 1
      }
    }
  }
  set pins {}
  foreach pin [get_lib_pins -of_objects $cells] {
    dict set pins [get_name $pin] 1
  }
  set model_missing 0
  dict for {name modes} $timed {
    if {![dict exists $pins $name]} {
      puts "$model: no pin $name"
      incr model_missing
    } elseif {![dict exists $ends $name]} {
      puts "$model: no arc at $name, which mode [join [lsort -unique $modes] {, }] times"
      incr model_missing
    }
  }
  puts "check_view_arcs: $model, [dict size $timed] timed ports, $model_missing without an arc"
  incr missing $model_missing
}
if {$missing} {
  puts "check_view_arcs: FAIL, $missing ports without an arc"
} else {
  puts "check_view_arcs: pass"
}
