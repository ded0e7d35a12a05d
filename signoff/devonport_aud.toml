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
