[[macro]]
name = "rrg_channel"
lef = "build/rrg_channel/views/rrg_channel.lef"
gds = "build/rrg_channel/views/rrg_channel.gds"
lib = { slow = "build/rrg_channel/views/rrg_channel_slow.lib", typical = "build/rrg_channel/views/rrg_channel_typical.lib", fast = "build/rrg_channel/views/rrg_channel_fast.lib" }
