set partition rrg_channel
set partition_views $::env(PARTITION_VIEWS)
set extra_lefs [list $partition_views/$partition.lef]
set extra_libs {}
dict set corner_libs SS [list $partition_views/${partition}_slow.lib]
dict set corner_libs FF [list $partition_views/${partition}_fast.lib]
# The typical corner serves the typical hand-off view only.
dict set corner_libs TT [list $partition_views/${partition}_typical.lib]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# FLOORPLAN
# Partition u_chN sits in the north row for N = 0 to 3 and in the mirrored
# south row for N = 4 to 7, west to east.
set die_width 1117.152
set die_height 384.480
set channel_width 12.0
set spine_height 20.0
set edge_margin 2.16
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set partition_halo 0.54

# PINS
set west_pins {clk rst_n test_mode scan_en mbist_en scan_in* scan_out* mbist_done mbist_fail}
set east_pins {m_axis_* reg_* cfg_clk cfg_rst_n}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# ROUTING
# M8 and M9 carry only the supply. The partitions obstruct M1 to M6 and M7
# runs north and south, so every east-west net stays in the spine's band.
set min_routing_layer M2
set max_routing_layer M7

# SCAN
# Each chain: input port, output port, clock.
set scan_enable_port scan_en
set lockup_latch DLLx1_ASAP7_75t_L
set clock_gate_test_port scan_en
set scan_ports {{scan_in[32] scan_out[32] clk} {scan_in[33] scan_out[33] cfg_clk}}

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 1.5
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 4.32
set m6_offset 1.504
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m8_spacing 3.4
set m8_pitch 10.0
set m8_offset 1.0
set m9_width 1.6
set m9_spacing 3.4
set m9_pitch 10.0
set m9_offset 1.0
set bump_pitch 50.0
set bump_size 16.0

# PLACEMENT
set place_density 0.6
# Nets with more than 1,000 loads get a buffer tree after global placement
# (flow/common/fanout_tree.tcl): the scan enable (12,114 loads) and the hub
# reset (2,188). repair_design alone made chains of them: about 60 buffers
# on the scan enable, which missed the flow's 10 ns bound on the global
# route's estimate (r28), and about 30 on the hub reset, 2.1 ns long on the
# placement estimate (r29).
set fanout_tree_min_loads 1000
set fanout_tree_leaf 48
set fanout_tree_leaf_buffer BUFx8_ASAP7_75t_R
set fanout_tree_node_buffer BUFx8_ASAP7_75t_R
# Each channel reset register sits beside its partition's rst_n pin: placed
# among its spine loads, the west columns' missed setup at the partition by
# up to 109.8 ps after the clock tree repair (r28).
set partition_pin_registers {channel_reset_n[}
set partition_pin_register_count 8
set place_timing_driven 0
set place_repair_utilization 100
