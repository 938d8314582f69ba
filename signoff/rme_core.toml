# Oroblanco-RME ray core, hardened once and placed four times at the top
include = "signoff/rme_core.limits.toml"
design = "designs/rme_core.json"

[files]
synth = "build/rme_core/synth/rme_core.synth.v"
def = "build/rme_core/pnr/final.def"
gds = "build/rme_core/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rme_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rme_core.shift.sdc"]

# drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Link budgets: each port is registered on both sides, and the top keeps 60%
# of the period for its register and the route to the core's pins.
[[timing.port]]
name = ["rst_n", "ray_valid", "ray_data", "ray_half", "ray_tag", "ray_model", "load_valid", "load_data", "load_addr", "pix_credit", "cfg_*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["ray_credit", "load_credit", "pix_valid", "pix_data", "pix_tag", "pix_model", "stat_*"]
modes = ["func"]
output_ns = [0.0, 0.444]

# SRAMs: the kit's views; own models where the kit's are stubs or have other pins
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# Only the top uses this one; the core's bench simulates the whole top.
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# The core has no reset synchronizer of its own: its reset comes retimed
# from the top. test_mode stays a port so that the partition's ports match
# the top's scan ports at every level.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test mode only bypasses reset synchronizers, and the core has none"

# The core alone at its ports, with pixel credits held back until the MLP's
# result queue fills, which the top's links never do.
[[extra_bench]]
top = "rme_core_tb"
files = ["tb/rme_tb_pkg.sv", "tb/core/rme_core_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=credits", "+test=credits +seed=1", "+test=credits +case=retire"]
