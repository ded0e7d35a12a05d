include = "signoff/devonport_aud.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/devonport_aud.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/devonport_aud.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# full load for power and ir, and the bumps over the chip grid's crossings on M9, one feed point each
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [
  ["M9", 39.66, 39.66], ["M9", 89.66, 39.66], ["M9", 139.66, 39.66], ["M9", 189.66, 39.66],
  ["M9", 39.66, 89.66], ["M9", 89.66, 89.66], ["M9", 139.66, 89.66], ["M9", 189.66, 89.66],
  ["M9", 39.66, 139.66], ["M9", 89.66, 139.66], ["M9", 139.66, 139.66], ["M9", 189.66, 139.66],
]
sources.VSS = [
  ["M9", 14.66, 14.66], ["M9", 64.66, 14.66], ["M9", 114.66, 14.66], ["M9", 164.66, 14.66],
  ["M9", 14.66, 64.66], ["M9", 64.66, 64.66], ["M9", 114.66, 64.66], ["M9", 164.66, 64.66],
  ["M9", 14.66, 114.66], ["M9", 64.66, 114.66], ["M9", 114.66, 114.66], ["M9", 164.66, 114.66],
]

# register port handshake: request and acknowledge levels through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xreq", "u_regs.xack"]
reason = "four-phase request and acknowledge levels, each through aud_sync"

# fields held by the register port from the request until the acknowledge, and read data held by the
# register file from before its acknowledge until the request falls
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.we_q", "u_reg_port.wdata_q", "u_reg_port.addr_q"]
reason = "held while xreq is high; the clk side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xrdata"]
reason = "held from before xack rises until xreq falls; the reg_clk side loads it only on the synchronized acknowledge"

# asynchronous assertion is not used: each reset passes as data through two plain flops of its clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.sync_q"]
modes = ["func"]
reason = "rst_n into the two-flop reset synchronizer of clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.sync_q"]
modes = ["func"]
reason = "reg_rst_n into the two-flop reset synchronizer of reg_clk"
