# CLOCK TREE
# A trunk reaches the eight partition clock pins, and the spine's tree is
# delayed to their arrival plus the partitions' insertion delay, which the
# partition's slow view gives.
set clock_port clk
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_ndr none
set macro_clock_pins {}
set root_gate_at_pin 0
set designed_tree 1
set unit_gate_branches 0
set partition_branch 1
set gate_tree_fanout 12
set cts_extra_flags {}
set trunk_spacing 120.0
set trunk_buffer_master BUFx16f_ASAP7_75t_L
set other_clock_ports {cfg_clk}
set branch_buffer BUFx12_ASAP7_75t_L
# The delay chains are LVT like the partition's tree. RVT delay falls more
# from SS to FF, so RVT chains balanced at SS clock the spine early against
# the partitions at FF.
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 26.5
set clock_balance_window 10
set trim_delay_chains 0
set setup_margin 0
set hold_margin 10

# ROUTING
set clock_min_routing_layer M2
set routing_adjustment 0.25
# M7 has no cell pins over the partitions, and the router already removes
# the straps from its capacity.
set routing_layer_adjustments {M7 0.1}
# With M7 as its top layer the global router blocked M7 over every
# partition, since the partitions obstruct M6, and three nets from the die
# edge to the spine overflowed by 629 there (r25). M8 is given to it with no
# capacity, and the detailed route stays on M2 to M7.
set gr_top_layer M8
# The partitions' two-gcell extension took about 4 of the band's 38 gcell
# rows on M2 and M4; one gcell cut a trial window's overflow from 1,610 to
# 1,146.
set gr_macro_extension 1
# After 30 iterations the flow's global route of the band (r28) leaves 3
# gcells over by one track each (M2 once, M6 twice), all in the register
# block band beside channel 6's column; the detailed router takes these.
set gr_max_overflow 3
# The router put long nets on M2 and M3, at 46 and 36 ohm/um against 19 on
# M5. On r30's route the register port's write data reached channel 4's
# registers through seven repeater stages of 90 to 190 ps each, and setup
# read -441.0 ps before repair. With resistance-aware layer assignment of
# the worst 10% of nets, the same placement read -26.1 ps.
set gr_critical_nets 10
# The incremental route after repair_design took longer than a full route
# and left setup at -321.4 ps, and a full route in its place -368.2 ps,
# as did one in a fresh session (r31). The route is left unrepaired, and
# the ECO after the detailed route resizes the slew misses.
set gr_full_reroute 1
set gr_repair 0
set gr_repair_antennas 0
set droute_end_iteration 64

# VIEWS
set early_abstract 0
