# reset left out of the input gate's enable
s/assign enable_input  = rx_valid || input_busy || !rst_sync_n;/assign enable_input  = rx_valid || input_busy;/
