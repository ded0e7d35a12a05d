# the sink gates left out of the engine gate's enable, so a sink gate can open under a closed engine gate
s/ || (enable_sink != 8'd0)//
