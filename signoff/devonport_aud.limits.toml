# devonport_aud, flat block in asap7 with eleven sram macros
kind = "block"
kit = "asap7"

# planned size is 48,000 cells; the size check allows 1.5 times this figure, twice the plan
cells = 64000

[limits]
# 3% per rail at 1.25 times full-load power, and static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for ir, at an access on every cycle
[power.macro_mw]
fakeram_256x64 = 1.2
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 2.0

# core clock and register port clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# packet input
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# sinks 0 to 7
[[timing.port]]
name = ["tx*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# video bus
[[timing.port]]
name = ["vid_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# register port, on reg_clk
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports in any mode, and every port in shift: half the period outside
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# neighbouring blocks drive and load every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# frame latency over every run that prints it; the worst frame has sixteen input channels and every sink at eight channels and 4:1
[[goal]]
figure = "bench_max_frame_latency_cycles"
max = 1300

# outline fixed at rtl freeze: 53% starting utilization of the frozen synthesis with its scan flops and the eleven
# macros, 1.3 times as wide as tall (36,317 um2 on the second full pass)
[[goal]]
figure = "die_area_um2"
min = 35950
max = 36700
