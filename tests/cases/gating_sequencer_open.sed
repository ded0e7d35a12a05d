# the sequencer gate's enable held high
s/\.enable      (seq_on_q),/.enable      (1'b1),/
