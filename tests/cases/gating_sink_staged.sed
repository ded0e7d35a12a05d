# the assembler's stage valid stuck at 1 in its sink activity, so the gate of the last sink staged stays open
s/| (stage_valid \& (stage_sink == 3'(n)))/| (1'b1 \& (stage_sink == 3'(n)))/
