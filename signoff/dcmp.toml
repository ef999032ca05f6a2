include = "signoff/dcmp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dcmp.v"
def = "build/flow/dcmp_final.def"
gds = "build/flow/dcmp_final.gds"

# MACROS
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x256"

[[macro]]
name = "fakeram7_128x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dcmp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcmp_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched by location after global placement, so the synthesized netlist has neither; scan_out is tied low in the RTL"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lite_n"]
modes = ["func"]
reason = "each reset port is registered once and piped through three stages of its own clock before any leaf logic sees it"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lite_n"]
modes = ["shift"]
reason = "in shift the reset stages are links of the scan chains, fed through the scan multiplexers"
