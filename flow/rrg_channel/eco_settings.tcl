# The reset pin into the root gate's enable (rtl/rrg_clock_ctrl.sv).
set eco_reset_gate u_clock.u_root_gate.u_icg

# Clock leaves over 65 ps at SS (about 54 ps at TT, against the 60 ps
# limit) are split.
set eco_clock_slew 65
set eco_clock_reach 25
set eco_clock_group 20
set eco_clock_buffer BUFx4_ASAP7_75t_L
set eco_clock_max_sinks 20
# Port register leaves are split beside their driver, so that the port
# registers stay at the mean arrival.
set eco_clock_parallel port_clknet_*

# Drivers over 288 ps of slew at SS are resized, a tenth under the 320 ps
# limit, since the full route moved r27's read rotator pins by up to 3%
# (r28).
set eco_slew_limit 288

# Hold is repaired to 5 ps, about what the top's flat timing loses inside a
# block.
set eco_hold_margin 5

# Hold into the SRAMs is repaired against 40 ps of uncertainty instead of
# the constraints' 8 ps, since the full route moved those paths by 29.6 ps
# at FF (r30).
set eco_macro_hold_uncertainty 40

# Nets of cells this close to a changed cell are routed again.
set eco_neighbour_reach 2.0

# Routes run again after a pin without an access point (DRT-1231).
set eco_access_retries 2

# Every net is routed again when the ECO routes (flow/common/eco.tcl).
set eco_full_route 1

# The hold buffers at the SRAMs' write data pins left the stock incremental
# global route over capacity (GRT-0116, r33: 756 buffers). The full route
# after it takes a few gcells over, so the route runs with the global route
# stage's options and a bound on the overflow.
set eco_gr_stage_options 1
set eco_gr_max_overflow 50

# A second pass (ECO_PASS=2) repairs what the first pass's full route left,
# timed on that route's extraction: r31's left hold at FF of -0.2 ps into
# u_post4/u_mem, whose paths the first pass had timed on placement
# estimates, and one M4 spacing at u_post5/u_mem's pins. Its few changes are
# routed incrementally, against the constraints' own uncertainty.
if {$eco_pass == 2} {
  unset eco_macro_hold_uncertainty
  set eco_full_route 0
}
