# the pending change of rx_ready left out of the input gate's enable, so rx_ready stays low with slots free
s/ || (rst_sync_n \&\& (ready_idle != rx_ready_q));/;/
