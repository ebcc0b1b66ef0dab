# Clock leaves over 65 ps at SS (about 54 ps at TT, against the 60 ps
# limit) are split.
set eco_clock_slew 65
set eco_clock_reach 25
set eco_clock_group 20
set eco_clock_buffer BUFx4_ASAP7_75t_L

# Hold is repaired to 5 ps, about what the top's flat timing loses inside a
# block.
set eco_hold_margin 5

# Nets of cells this close to a changed cell are routed again.
set eco_neighbour_reach 2.0

# Routes run again after a pin without an access point (DRT-1231).
set eco_access_retries 2

# The VDD stubs in the strip between the north partitions and the die edge
# start 0.124 um above the partitions' M5 pins, too close for the via that
# turns a pin's wire onto M4: r31's detailed route ended at 19 violations
# there. Stubs within 0.4 um of such a pin and within 0.1 um of its column
# are removed (flow/common/pin_straps.tcl); the spine's straps, 0.787 um
# from the partitions' inner edges, stay.
set eco_pin_strap_layers {M5}
set eco_pin_strap_clearance 0.1
set eco_pin_strap_reach 0.4

# The incremental global route takes the global route stage's options
# (resistance-aware layers for the worst 10% of nets, 30 congestion
# iterations, overflow allowed): with the stock ones it stopped on overflow
# (GRT-0116) after the 2,509 cells that r32's ECO changed.
set eco_gr_stage_options 1
# That route ended 14 gcells over (M2 4, M3 2, M4 6, M6 2) among the
# 2,695 nets it routed again, and the detailed route then ended clean in
# 54 minutes (r32). The ECO allows up to 20.
set eco_gr_max_overflow 20
