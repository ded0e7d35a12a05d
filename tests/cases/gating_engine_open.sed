# the engine gate's enable held high
s/\.enable      (engine_on_q || req_seen),/.enable      (1'b1),/
