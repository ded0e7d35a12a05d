# a packet in progress left out of the sequencer gate's enable
s/assign enable_seq    = frame_waiting || input_busy || seq_busy || !rst_sync_n;/assign enable_seq    = frame_waiting || seq_busy || !rst_sync_n;/
