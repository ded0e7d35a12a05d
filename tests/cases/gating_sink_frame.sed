# sink frames left out of the sink gates' enables, so a frame for an idle sink meets a closed gate
s/assign sink_active\[n\] = item_enabled/assign sink_active[n] = 1'b0/
