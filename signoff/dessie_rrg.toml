include = ["signoff/dessie_rrg.limits.toml", "signoff/dessie_rrg.coverage.toml", "signoff/dessie_rrg.$partition.toml"]
design = "designs/dessie_rrg.json"

# The partition as RTL alone, for the checks that need no layout, or as
# hardened with its views from build/rrg_channel/views (-D partition=hardened).
[vars]
partition = "rtl"

[files]
synth = "build/dessie_rrg/orfs/results/asap7/dessie_rrg/base/1_2_yosys.v"
odb = "build/dessie_rrg/13_final.odb"
gds = "build/dessie_rrg/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dessie_rrg_func.sdc", "constraints/dessie_rrg.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dessie_rrg_shift.sdc", "constraints/dessie_rrg.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dessie_rrg_mbist.sdc", "constraints/dessie_rrg.sdc"]

[[timing.port]]
name = "m_axis_*"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan chains pass a latch wherever they hop from one clock gate's flops to
# another's (flow/common/chains.tcl).
[[allow]]
what = "latch"
names = ["lockup_latch_*"]
reason = "lockup latches of the scan chains, open while the launching clock is low, so that a hop between two gated clocks holds for half a cycle"

# Scan chains and their lockup latches are stitched after synthesis, and
# the scan ports stand in the RTL with their outputs tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched into the placed netlist"

# CLOCK-DOMAIN CROSSINGS
# The register port's four-phase crossing and the reset synchronizers, as
# the plan's crossing table gives them (doc/plan.rst, clocks and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.ack_level"]
reason = "level request from cfg_clk into clk and level acknowledge from clk into cfg_clk, each through a two-flop synchronizer (u_request_sync, u_ack_sync)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reg_port.u_core_reset_sync.stage1", "g_spine[*].u_reset_sync.rst_out_n", "g_spine[*].u_reset_sync.stage1", "u_hub_reset_sync.rst_out_n", "u_hub_reset_sync.stage1"]
reason = "the core reset pin reaches only reset synchronizers: one on clk beside each partition, the hub's, and the core reset's synchronizer into cfg_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.rst_out_n", "u_cfg_reset_sync.stage1"]
reason = "the register port's reset pin reaches only its synchronizer on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "address, data and direction are held on cfg_clk from the request until the acknowledge, and the clk side takes them through a clock gate enabled by the synchronized request (u_access_gate)"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.access_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "read data are held on clk while the acknowledge is high, and the cfg_clk side takes them through a clock gate enabled by the synchronized acknowledge (u_rdata_gate)"
