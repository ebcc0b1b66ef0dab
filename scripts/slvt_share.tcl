# LIMIT
set slvt_max 0.28

if {[catch {
  set database $::env(SLVT_DB)
  if {![file readable $database]} {
    error "no database $database"
  }
  read_db $database
} message]} {
  puts "FAIL slvt_share cannot run: $message"
  exit 2
}

# COUNT
# Logic cells only: macros, hardened partitions, taps, fill and decap are left
# out, as in the flow's placement reports. At the top the partitions are
# blocks, so only the top's own cells count.
set block [ord::get_db_block]
set design [$block getName]
set counts [dict create SLVT 0 RVT 0 LVT 0]
set unknown {}
set skipped [dict create macros 0 taps 0 spacers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr skipped macros
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    dict incr skipped taps
    continue
  }
  # Fill and decap cells are both CORE SPACER in the kit's LEF.
  if {$type eq "CORE_SPACER"} {
    dict incr skipped spacers
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    {_ASAP7_75t_R$}  { dict incr counts RVT }
    {_ASAP7_75t_L$}  { dict incr counts LVT }
    default          { lappend unknown "[$inst getName] ([$master getName], $type)" }
  }
}

# REPORT
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "slvt_share: $design from $database"
puts [format "  %-8s %8s %7s" Vt cells share]
dict for {vt count} $counts {
  puts [format "  %-8s %8d %6.2f%%" $vt $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "  %-8s %8d" total $total]
puts "  left out: [dict get $skipped macros] macros and partitions, [dict get $skipped taps] taps,\
  [dict get $skipped spacers] fill and decap"

if {[llength $unknown]} {
  foreach entry [lrange $unknown 0 9] {
    puts "  no Vt: $entry"
  }
  puts "FAIL slvt_share: [llength $unknown] cells of no known Vt flavour"
  exit 2
}
if {$total == 0} {
  puts "FAIL slvt_share: no standard cells in $design"
  exit 2
}
set share [expr {double([dict get $counts SLVT]) / $total}]
if {$share > $slvt_max} {
  puts [format "FAIL slvt_share: SLVT %.2f%% of %d cells in %s, limit %.0f%%" \
    [expr {100 * $share}] $total $design [expr {100 * $slvt_max}]]
  exit 1
}
puts [format "PASS slvt_share: SLVT %.2f%% of %d cells in %s, limit %.0f%%" \
  [expr {100 * $share}] $total $design [expr {100 * $slvt_max}]]
exit 0
