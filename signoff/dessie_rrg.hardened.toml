# The supply enters at the bumps, listed by the grid stage (flow/dessie_rrg/pdn.tcl).
include = ["build/dessie_rrg/bumps.toml"]

[[macro]]
name = "rrg_channel"
lef = "build/rrg_channel/views/rrg_channel.lef"
gds = "build/rrg_channel/views/rrg_channel.gds"
lib = { slow = "build/rrg_channel/views/rrg_channel_slow.lib", typical = "build/rrg_channel/views/rrg_channel_typical.lib", fast = "build/rrg_channel/views/rrg_channel_fast.lib" }

# The top's hand-off LEF and Liberty are committed (make commit-views-top).
[[rebuilt]]
committed = "views/dessie_rrg/*.lef"
built = "build/dessie_rrg/views/*.lef"

[[rebuilt]]
committed = "views/dessie_rrg/*.lib"
built = "build/dessie_rrg/views/*.lib"
