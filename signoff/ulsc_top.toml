include = "signoff/ulsc_top.limits.toml"
design = "designs/ulsc_top.json"
patience = 8

[files]
synth = "build/flow/ulsc_top/results/asap7/ulsc_top/base/1_2_yosys.v"
odb = "build/flow/ulsc_top/results/asap7/ulsc_top/base/6_final.odb"
gds = "build/flow/ulsc_top/results/asap7/ulsc_top/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/ulsc_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The tile is a hardened block, simulated as its RTL.
[[macro]]
name = "ulsc_tile"
lef = "build/flow/ulsc_tile/abstract/ulsc_tile.lef"
gds = "build/flow/ulsc_tile/results/asap7/ulsc_tile/base/6_final.gds"
lib = { slow = "build/flow/ulsc_tile/abstract/ulsc_tile_slow.lib", typical = "build/flow/ulsc_tile/abstract/ulsc_tile_typ.lib", fast = "build/flow/ulsc_tile/abstract/ulsc_tile_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ulsc_top.func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ulsc_top.mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ulsc_top.shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and stitched after placement"
