# CLOCK TREE
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_ndr root_only
set designed_tree 1
set unit_gate_branches 1
set partition_branch 0
set gate_tree_fanout 0
set cts_extra_flags {}
set cts_max_wire_length 50
set other_clock_ports {}
set branch_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 26.5
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_buffer_delay 25
set macro_clock_lead 60
set macro_clock_window 20
set root_gate_at_pin 1
set trim_delay_chains 0
set clock_balance_window 10
set setup_margin 0
set hold_margin 10

# The tree builder left one output-stage leaf with sinks from x = 61 to
# 174 um (r17), far beyond its 40 um clusters. Sinks over 50 um from their
# leaf driver get a buffer of their own after the tree.
set cts_leaf_reach 50
set cts_leaf_group 20
set cts_leaf_buffer BUFx4_ASAP7_75t_L

# Port registers further than 20 ps from the mean at SS on the placement
# estimate move to leaves of their own (sign-off allows 62.5 ps; r20's
# routed output stage reached 95.9).
set port_leaf_window 20
set port_leaf_group 20
set port_leaf_buffer BUFx4_ASAP7_75t_L
set port_leaf_buffer_delay 25
set port_leaf_skip {clk test_mode scan_en mbist_en scan_in* scan_out*}

# ROUTING
# The top's east-west nets have only the spine band between the partition
# rows, about 750 tracks across a cut against up to 1,071 nets (r23). The
# partition leaves M6 to the top in a 60 um strip along its spine edge.
set top_layer_strip {M6 60.0}
# The tree is built and timed with M5's wires, but r20 routed 77% of its
# clock wire on M2 and M3 (42,000 of 54,000 um), whose resistance is 1.9 to
# 2.4 times M5's: the syndrome counter's trunk took 170 um of M3 and came
# out at 123 ps of slew at SS. Clock nets therefore stay on M4 to M6.
set clock_min_routing_layer M4
set routing_adjustment 0.25
# The first detailed route (r13) ended its first pass with 54,396
# violations, 44,000 of them on M2 and M3, where global routing had used
# 42% and 35% of the tracks, while M4 to M6 kept room. M2 is also where
# the cells' pins are reached. Global routing therefore leaves more of M2
# and M3 free and takes the long runs to M4 to M6.
set routing_layer_adjustments {M2 0.6 M3 0.45 M4 0.25 M5 0.2 M6 0.2}
set droute_end_iteration 64

# ROUTED ESTIMATE REPAIR
# The routed partition of r16 had 52 pins over the slew limit at SS (worst
# 390 ps against 320, on the scan enable of the delay lines and long scan
# hops) and 5 hold endpoints down to -5.6 ps that the global route's
# estimate had kept inside. Both are repaired before the detailed route,
# with a 20% electrical margin and a 10 ps hold margin. A 15 ps margin put
# 10,988 endpoints under it, most of them delay-line flops at 11 to 15 ps
# (r27), so the few routed misses are left to the ECO.
set gr_electrical_margin 20
set gr_hold_margin 10

# VIEWS
set early_abstract 1
