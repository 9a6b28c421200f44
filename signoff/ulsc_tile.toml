include = "signoff/ulsc_tile.limits.toml"
design = "designs/ulsc_tile.json"
patience = 4

[files]
synth = "build/flow/ulsc_tile/results/asap7/ulsc_tile/base/1_synth.v"
odb = "build/flow/ulsc_tile/results/asap7/ulsc_tile/base/6_final.odb"
gds = "build/flow/ulsc_tile/results/asap7/ulsc_tile/base/6_final.gds"

# MACROS
# Our own models: a write replaces the word, and faults are injected from the bench's package.
[[macro]]
name = "fakeram_256x64"
model = ["tb/ulsc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ulsc_tile.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ulsc_tile.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulsc_tile.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and stitched after placement"
