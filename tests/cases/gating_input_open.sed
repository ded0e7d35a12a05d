# the input gate's enable held high, so the gate never closes
s/assign enable_input  = rx_valid || input_busy || !rst_sync_n;/assign enable_input  = 1'b1;/
