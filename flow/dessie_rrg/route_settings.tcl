# CLOCK TREE
# The partitions' clock pins are sinks whose latency comes from their
# timing views, so the spine's registers are balanced to the partitions'.
set clock_port clk
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
# The root's double-width rule leaves the 48 nm partition clock pins
# without an access point (DRT-0073), so the top's tree has none.
set cts_ndr none
set macro_clock_pins {}
set root_gate_at_pin 0
set trim_delay_chains 0
set setup_margin 0
set hold_margin 10
# The first top tree spreads its registers over 760 ps, which no number of
# hold buffers mends; the repair stops at 5% of the cells.
set hold_buffer_percent 5

# ROUTING
set clock_min_routing_layer M2
set routing_adjustment 0.25
set droute_end_iteration 64

# VIEWS
set early_abstract 0
