# the gate of sink 7 held open, enabled or not
s/assign enable_sink   = sink_active | sched_active | {8{!rst_sync_n}};/assign enable_sink   = sink_active | sched_active | {8{!rst_sync_n}} | 8'h80;/
