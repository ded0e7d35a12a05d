# the schedulers' activity left out of the sink gates' enables
s/assign enable_sink   = sink_active | sched_active | {8{!rst_sync_n}};/assign enable_sink   = sink_active | {8{!rst_sync_n}};/
