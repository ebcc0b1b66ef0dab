[[macro]]
name = "rrg_channel"
