include = "signoff/ulsc_tile.limits.toml"
design = "designs/ulsc_tile.json"
patience = 4

# A run of another build folder: -D build=build/r51
[vars]
build = "build"

[files]
synth = "$build/flow/ulsc_tile/results/asap7/ulsc_tile/base/1_2_yosys.v"
odb = "$build/flow/ulsc_tile/results/asap7/ulsc_tile/eco/6_final.odb"
gds = "$build/flow/ulsc_tile/results/asap7/ulsc_tile/eco/6_final.gds"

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

# PORT BUDGETS
# A tile port reaches or leaves a pair-station register in the spine across a channel of at most
# 12 um, so the station's clock-to-output and the wire take at most 300 ps of the period. The
# same register and channel take at least 30 ps before a live input changes (the tile SDC's
# -min); scan and static test pins keep 0 ps.
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.030, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after synthesis and stitched after placement"

# The tile has no asynchronous reset and no test clock: its clock gates open on scan_en, and the
# SRAM wrappers take mbist_mode. test_mode reaches the tile so that every tile and the spine share
# one test interface, and nothing in the tile reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile's clock gates open on scan_en and it has no asynchronous reset, so no tile logic needs test_mode"

# COVERAGE
[[coverage.exclude]]
module = "job_controller"
text = ["default: begin"]
reason = "the step register holds one of seven codes, and no input leads to the eighth"

[[coverage.exclude]]
module = "job_controller"
text = ["if (match_ready) begin"]
reason = "a descriptor sweep starts only with a match and ends 34 cycles later, while the next match waits for a whole FFT, so match_ready is always high in the match step"

[[coverage.exclude]]
module = "message_decoder"
text = ["default: bad = 1'b1;"]
reason = "the spine drops every control message of unknown type before it reaches a tile"
