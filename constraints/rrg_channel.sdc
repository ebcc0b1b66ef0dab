# Without a mode file in front, this is the flow's constraint: func timing
# with scan_en, test_mode and mbist_en left free, so that shift and BIST paths
# are repaired too.
if {![info exists ::rrg_mode]} {
  set ::rrg_mode flow
}

# CLOCK
if {$::rrg_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macros have a typical view only, so they take 10% instead of 5%.
foreach macro {fakeram7_128x64 fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
# The partition's timing model is written without a driver on clk, because
# write_timing_model would count that driver into every arc.
set data_inputs [all_inputs -no_clocks]
if {[info exists ::rrg_view]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
} else {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {$clk_period / 2.0}]

# CHANNEL EDGE
# The top's budgets plus 50 ps for the top-level wire. In shift the channel
# ports carry no traffic and take half the shift period like every other port.
if {$::rrg_mode eq "shift"} {
  set stream_budget $half_period
  set offset_budget $half_period
} else {
  set stream_budget 550
  set offset_budget 675
}
set channel_inputs [get_ports {ch_in_valid ch_in_data[*] ch_in_last}]
set_input_delay {*}$outside -max $stream_budget $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max $stream_budget [get_ports ch_in_ready]
set_output_delay {*}$outside -min 0 [get_ports ch_in_ready]

set offset_outputs [get_ports {ch_ofs_valid ch_ofs_read[*] ch_ofs_offset[*]}]
set_output_delay {*}$outside -max $offset_budget $offset_outputs
set_output_delay {*}$outside -min 0 $offset_outputs

# SPINE EDGE
set spine_inputs [get_ports {sp_cfg_* sp_ofs_* sp_dec_ready}]
set_input_delay {*}$outside -max $half_period $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# rst_n also opens the root gate, which stands at the clk pin about 500 ps
# ahead of the registers. Half the period would leave its enable nothing,
# so the spine's reset register gets 450 ps to the pin.
if {$::rrg_mode eq "shift"} {
  set reset_budget $half_period
} else {
  set reset_budget 450
}
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set spine_outputs [get_ports {sp_dec_valid sp_dec_data[*] sp_dec_last sp_stat_* sp_sw_* sp_bin_*}]
set_output_delay {*}$outside -max $half_period $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# TEST
set test_inputs [get_ports {test_mode scan_en mbist_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs

set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_output_delay {*}$outside -max $half_period $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# FLOW ONLY
# The test inputs are static in every mode that is signed off, and the scan
# ports matter only under the 10 ns shift clock. The flow leaves them all
# free, so it gives their paths the shift period instead of a core cycle.
# A bound from the ports, not a multicycle, because it must also outrank
# any clock-to-clock bound.
if {$::rrg_mode eq "flow"} {
  set_max_delay 10000 -from [get_ports {test_mode scan_en mbist_en scan_in[*]}]
  set_max_delay 10000 -to [get_ports {scan_out[*]}]
}
