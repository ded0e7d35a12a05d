# the first clear of tx_valid, which is the reset branch of the sink scheduler, removed
0,/tx_valid <= 1'b0;/{//d}
