# rx_valid left out of the input gate's enable, so the first beat of a packet meets a closed gate
s/assign enable_input  = rx_valid || input_busy || !rst_sync_n;/assign enable_input  = input_busy || !rst_sync_n;/
