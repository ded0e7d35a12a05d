# a change of the ENABLE copy left out of the sink gates' enables, in the assembler lanes and the schedulers
s/^\( *\)| (sink_enable\[n\] ^ enable_q);/\1| 1'b0;/
s/ | (enable ^ enable_q);/;/
