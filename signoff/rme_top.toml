# Oroblanco-RME top level with four hardened cores
# the bump array's feed points (make bump-sources)
include = ["signoff/rme_top.limits.toml", "signoff/rme_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rme_top/synth/rme_top.synth.v"
def = "build/rme_top/pnr/final.def"
gds = "build/rme_top/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rme_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rme_top.shift.sdc"]

# SRAMs: the kit's views; own models where the kit's are stubs or have other pins
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"

# the hardened core, as the core's flow writes it
[[macro]]
name = "rme_core"
lef = "build/rme_core/views/rme_core.lef"
gds = "build/rme_core/pnr/final.gds"
lib = { slow = "build/rme_core/views/rme_core_ss.lib", typical = "build/rme_core/views/rme_core_tt.lib", fast = "build/rme_core/views/rme_core_ff.lib" }
report = "build/signoff/rme_core/report.json"

# scan ports in functional use, where scan_in is held at 0 and scan_out ignored
[[timing.port]]
name = ["scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# Structure
[[allow]]
what = "constant_output"
names = ["pready"]
reason = "every APB access completes in its access phase, so pready is tied high"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word-aligned, so the two low address bits are not decoded, and no register is wider than 13 bits"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and go through three-stage reset synchronizers into each domain"

# In shift mode test mode bypasses the reset synchronizers so that scan
# controls the reset; the crossing check does not search that mode, since it
# only shifts the chains, so the bypass has no entry of its own.

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.send_toggle*", "u_cfg_cdc.ack_toggle*", "u_stat_cdc.send_toggle*", "u_stat_cdc.ack_toggle*"]
gated_by = ["u_reset_ctrl.cross_rst", "u_reset_ctrl.pcross_rst"]
reason = "request and acknowledge toggles of the configuration and status crossings; both ends are cleared by the crossing reset, which is held while either domain's reset is asserted"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.bus*", "u_stat_cdc.snapshot*"]
reason = "held buses, copied only after the synchronized request toggle has changed"

# The core's timing views carry setup and hold arcs on its scan inputs for
# shift mode, so in functional mode, where scan_in is false, the cores'
# scan_in pins read as clocked endpoints of an asynchronous input.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_core*.scan_in"]
modes = ["func"]
reason = "scan_in is held at 0 in functional use, and inside each core it reaches only the scan inputs of its chain heads, whose scan enable is held at 0"

# DROPS1 past bit 14 needs over 262,144 cycles of core 1, longer than the
# design's own runs may take.
[[extra_bench]]
top = "rme_tb"
files = ["tb/rme_tb_pkg.sv", "tb/rme_tb_apb.sv", "tb/rme_tb_protocol.sv", "tb/rme_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drops"]
