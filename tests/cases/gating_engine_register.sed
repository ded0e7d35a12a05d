# the synchronized register request left out of the engine gate, so the gate opens a cycle late for a write
s/\.enable      (engine_on_q || req_seen),/.enable      (engine_on_q),/
