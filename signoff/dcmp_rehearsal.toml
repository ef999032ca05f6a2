include = "signoff/dcmp.limits.toml"
design = "design.json"

[files]
synth = "build/synth/dcmp.v"
def = "build/flow/dcmp_rehearsal.def"
gds = "build/flow/dcmp_rehearsal.gds"

# METAL-ONLY CHANGE
# The rehearsal connects spare cells in two groups and routes only the changed nets, so the base
# layers, the ports and pins, the outline and the clock tree equal the release's.
[frozen]
start = "build/flow/dcmp_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only ECO keeps every mask below the first metal"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement and again after the clock tree, so the synthesized netlist has neither; scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has a writable field in bits 31:24, so the top data byte and its strobe are read by nothing"

# POWER
# The controller feeds the M9 supply pins from bumps in a checkerboard, about 43 um apart in
# each direction and 48 for each net. A bump's 16 um pad lands along one strap of its net, so
# each bump feeds five points 3.6 um apart under its pad.
[power]
sources.VDD = [
  ["M9", 30.36, 16.56], ["M9", 30.36, 20.16], ["M9", 30.36, 23.76], ["M9", 30.36, 27.36], ["M9", 30.36, 30.96],
  ["M9", 73.56, 16.56], ["M9", 73.56, 20.16], ["M9", 73.56, 23.76], ["M9", 73.56, 27.36], ["M9", 73.56, 30.96],
  ["M9", 116.76, 16.56], ["M9", 116.76, 20.16], ["M9", 116.76, 23.76], ["M9", 116.76, 27.36], ["M9", 116.76, 30.96],
  ["M9", 159.96, 16.56], ["M9", 159.96, 20.16], ["M9", 159.96, 23.76], ["M9", 159.96, 27.36], ["M9", 159.96, 30.96],
  ["M9", 203.16, 16.56], ["M9", 203.16, 20.16], ["M9", 203.16, 23.76], ["M9", 203.16, 27.36], ["M9", 203.16, 30.96],
  ["M9", 246.36, 16.56], ["M9", 246.36, 20.16], ["M9", 246.36, 23.76], ["M9", 246.36, 27.36], ["M9", 246.36, 30.96],
  ["M9", 289.56, 16.56], ["M9", 289.56, 20.16], ["M9", 289.56, 23.76], ["M9", 289.56, 27.36], ["M9", 289.56, 30.96],
  ["M9", 332.76, 16.56], ["M9", 332.76, 20.16], ["M9", 332.76, 23.76], ["M9", 332.76, 27.36], ["M9", 332.76, 30.96],
  ["M9", 8.76, 59.76], ["M9", 8.76, 63.36], ["M9", 8.76, 66.96], ["M9", 8.76, 70.56], ["M9", 8.76, 74.16],
  ["M9", 51.96, 59.76], ["M9", 51.96, 63.36], ["M9", 51.96, 66.96], ["M9", 51.96, 70.56], ["M9", 51.96, 74.16],
  ["M9", 95.16, 59.76], ["M9", 95.16, 63.36], ["M9", 95.16, 66.96], ["M9", 95.16, 70.56], ["M9", 95.16, 74.16],
  ["M9", 138.36, 59.76], ["M9", 138.36, 63.36], ["M9", 138.36, 66.96], ["M9", 138.36, 70.56], ["M9", 138.36, 74.16],
  ["M9", 181.56, 59.76], ["M9", 181.56, 63.36], ["M9", 181.56, 66.96], ["M9", 181.56, 70.56], ["M9", 181.56, 74.16],
  ["M9", 224.76, 59.76], ["M9", 224.76, 63.36], ["M9", 224.76, 66.96], ["M9", 224.76, 70.56], ["M9", 224.76, 74.16],
  ["M9", 267.96, 59.76], ["M9", 267.96, 63.36], ["M9", 267.96, 66.96], ["M9", 267.96, 70.56], ["M9", 267.96, 74.16],
  ["M9", 311.16, 59.76], ["M9", 311.16, 63.36], ["M9", 311.16, 66.96], ["M9", 311.16, 70.56], ["M9", 311.16, 74.16],
  ["M9", 30.36, 102.96], ["M9", 30.36, 106.56], ["M9", 30.36, 110.16], ["M9", 30.36, 113.76], ["M9", 30.36, 117.36],
  ["M9", 73.56, 102.96], ["M9", 73.56, 106.56], ["M9", 73.56, 110.16], ["M9", 73.56, 113.76], ["M9", 73.56, 117.36],
  ["M9", 116.76, 102.96], ["M9", 116.76, 106.56], ["M9", 116.76, 110.16], ["M9", 116.76, 113.76], ["M9", 116.76, 117.36],
  ["M9", 159.96, 102.96], ["M9", 159.96, 106.56], ["M9", 159.96, 110.16], ["M9", 159.96, 113.76], ["M9", 159.96, 117.36],
  ["M9", 203.16, 102.96], ["M9", 203.16, 106.56], ["M9", 203.16, 110.16], ["M9", 203.16, 113.76], ["M9", 203.16, 117.36],
  ["M9", 246.36, 102.96], ["M9", 246.36, 106.56], ["M9", 246.36, 110.16], ["M9", 246.36, 113.76], ["M9", 246.36, 117.36],
  ["M9", 289.56, 102.96], ["M9", 289.56, 106.56], ["M9", 289.56, 110.16], ["M9", 289.56, 113.76], ["M9", 289.56, 117.36],
  ["M9", 332.76, 102.96], ["M9", 332.76, 106.56], ["M9", 332.76, 110.16], ["M9", 332.76, 113.76], ["M9", 332.76, 117.36],
  ["M9", 8.76, 146.16], ["M9", 8.76, 149.76], ["M9", 8.76, 153.36], ["M9", 8.76, 156.96], ["M9", 8.76, 160.56],
  ["M9", 51.96, 146.16], ["M9", 51.96, 149.76], ["M9", 51.96, 153.36], ["M9", 51.96, 156.96], ["M9", 51.96, 160.56],
  ["M9", 95.16, 146.16], ["M9", 95.16, 149.76], ["M9", 95.16, 153.36], ["M9", 95.16, 156.96], ["M9", 95.16, 160.56],
  ["M9", 138.36, 146.16], ["M9", 138.36, 149.76], ["M9", 138.36, 153.36], ["M9", 138.36, 156.96], ["M9", 138.36, 160.56],
  ["M9", 181.56, 146.16], ["M9", 181.56, 149.76], ["M9", 181.56, 153.36], ["M9", 181.56, 156.96], ["M9", 181.56, 160.56],
  ["M9", 224.76, 146.16], ["M9", 224.76, 149.76], ["M9", 224.76, 153.36], ["M9", 224.76, 156.96], ["M9", 224.76, 160.56],
  ["M9", 267.96, 146.16], ["M9", 267.96, 149.76], ["M9", 267.96, 153.36], ["M9", 267.96, 156.96], ["M9", 267.96, 160.56],
  ["M9", 311.16, 146.16], ["M9", 311.16, 149.76], ["M9", 311.16, 153.36], ["M9", 311.16, 156.96], ["M9", 311.16, 160.56],
  ["M9", 30.36, 189.36], ["M9", 30.36, 192.96], ["M9", 30.36, 196.56], ["M9", 30.36, 200.16], ["M9", 30.36, 203.76],
  ["M9", 73.56, 189.36], ["M9", 73.56, 192.96], ["M9", 73.56, 196.56], ["M9", 73.56, 200.16], ["M9", 73.56, 203.76],
  ["M9", 116.76, 189.36], ["M9", 116.76, 192.96], ["M9", 116.76, 196.56], ["M9", 116.76, 200.16], ["M9", 116.76, 203.76],
  ["M9", 159.96, 189.36], ["M9", 159.96, 192.96], ["M9", 159.96, 196.56], ["M9", 159.96, 200.16], ["M9", 159.96, 203.76],
  ["M9", 203.16, 189.36], ["M9", 203.16, 192.96], ["M9", 203.16, 196.56], ["M9", 203.16, 200.16], ["M9", 203.16, 203.76],
  ["M9", 246.36, 189.36], ["M9", 246.36, 192.96], ["M9", 246.36, 196.56], ["M9", 246.36, 200.16], ["M9", 246.36, 203.76],
  ["M9", 289.56, 189.36], ["M9", 289.56, 192.96], ["M9", 289.56, 196.56], ["M9", 289.56, 200.16], ["M9", 289.56, 203.76],
  ["M9", 332.76, 189.36], ["M9", 332.76, 192.96], ["M9", 332.76, 196.56], ["M9", 332.76, 200.16], ["M9", 332.76, 203.76],
  ["M9", 8.76, 232.56], ["M9", 8.76, 236.16], ["M9", 8.76, 239.76], ["M9", 8.76, 243.36], ["M9", 8.76, 246.96],
  ["M9", 51.96, 232.56], ["M9", 51.96, 236.16], ["M9", 51.96, 239.76], ["M9", 51.96, 243.36], ["M9", 51.96, 246.96],
  ["M9", 95.16, 232.56], ["M9", 95.16, 236.16], ["M9", 95.16, 239.76], ["M9", 95.16, 243.36], ["M9", 95.16, 246.96],
  ["M9", 138.36, 232.56], ["M9", 138.36, 236.16], ["M9", 138.36, 239.76], ["M9", 138.36, 243.36], ["M9", 138.36, 246.96],
  ["M9", 181.56, 232.56], ["M9", 181.56, 236.16], ["M9", 181.56, 239.76], ["M9", 181.56, 243.36], ["M9", 181.56, 246.96],
  ["M9", 224.76, 232.56], ["M9", 224.76, 236.16], ["M9", 224.76, 239.76], ["M9", 224.76, 243.36], ["M9", 224.76, 246.96],
  ["M9", 267.96, 232.56], ["M9", 267.96, 236.16], ["M9", 267.96, 239.76], ["M9", 267.96, 243.36], ["M9", 267.96, 246.96],
  ["M9", 311.16, 232.56], ["M9", 311.16, 236.16], ["M9", 311.16, 239.76], ["M9", 311.16, 243.36], ["M9", 311.16, 246.96],
]
sources.VSS = [
  ["M9", 6.16, 16.56], ["M9", 6.16, 20.16], ["M9", 6.16, 23.76], ["M9", 6.16, 27.36], ["M9", 6.16, 30.96],
  ["M9", 49.36, 16.56], ["M9", 49.36, 20.16], ["M9", 49.36, 23.76], ["M9", 49.36, 27.36], ["M9", 49.36, 30.96],
  ["M9", 92.56, 16.56], ["M9", 92.56, 20.16], ["M9", 92.56, 23.76], ["M9", 92.56, 27.36], ["M9", 92.56, 30.96],
  ["M9", 135.76, 16.56], ["M9", 135.76, 20.16], ["M9", 135.76, 23.76], ["M9", 135.76, 27.36], ["M9", 135.76, 30.96],
  ["M9", 178.96, 16.56], ["M9", 178.96, 20.16], ["M9", 178.96, 23.76], ["M9", 178.96, 27.36], ["M9", 178.96, 30.96],
  ["M9", 222.16, 16.56], ["M9", 222.16, 20.16], ["M9", 222.16, 23.76], ["M9", 222.16, 27.36], ["M9", 222.16, 30.96],
  ["M9", 265.36, 16.56], ["M9", 265.36, 20.16], ["M9", 265.36, 23.76], ["M9", 265.36, 27.36], ["M9", 265.36, 30.96],
  ["M9", 308.56, 16.56], ["M9", 308.56, 20.16], ["M9", 308.56, 23.76], ["M9", 308.56, 27.36], ["M9", 308.56, 30.96],
  ["M9", 27.76, 59.76], ["M9", 27.76, 63.36], ["M9", 27.76, 66.96], ["M9", 27.76, 70.56], ["M9", 27.76, 74.16],
  ["M9", 70.96, 59.76], ["M9", 70.96, 63.36], ["M9", 70.96, 66.96], ["M9", 70.96, 70.56], ["M9", 70.96, 74.16],
  ["M9", 114.16, 59.76], ["M9", 114.16, 63.36], ["M9", 114.16, 66.96], ["M9", 114.16, 70.56], ["M9", 114.16, 74.16],
  ["M9", 157.36, 59.76], ["M9", 157.36, 63.36], ["M9", 157.36, 66.96], ["M9", 157.36, 70.56], ["M9", 157.36, 74.16],
  ["M9", 200.56, 59.76], ["M9", 200.56, 63.36], ["M9", 200.56, 66.96], ["M9", 200.56, 70.56], ["M9", 200.56, 74.16],
  ["M9", 243.76, 59.76], ["M9", 243.76, 63.36], ["M9", 243.76, 66.96], ["M9", 243.76, 70.56], ["M9", 243.76, 74.16],
  ["M9", 286.96, 59.76], ["M9", 286.96, 63.36], ["M9", 286.96, 66.96], ["M9", 286.96, 70.56], ["M9", 286.96, 74.16],
  ["M9", 330.16, 59.76], ["M9", 330.16, 63.36], ["M9", 330.16, 66.96], ["M9", 330.16, 70.56], ["M9", 330.16, 74.16],
  ["M9", 6.16, 102.96], ["M9", 6.16, 106.56], ["M9", 6.16, 110.16], ["M9", 6.16, 113.76], ["M9", 6.16, 117.36],
  ["M9", 49.36, 102.96], ["M9", 49.36, 106.56], ["M9", 49.36, 110.16], ["M9", 49.36, 113.76], ["M9", 49.36, 117.36],
  ["M9", 92.56, 102.96], ["M9", 92.56, 106.56], ["M9", 92.56, 110.16], ["M9", 92.56, 113.76], ["M9", 92.56, 117.36],
  ["M9", 135.76, 102.96], ["M9", 135.76, 106.56], ["M9", 135.76, 110.16], ["M9", 135.76, 113.76], ["M9", 135.76, 117.36],
  ["M9", 178.96, 102.96], ["M9", 178.96, 106.56], ["M9", 178.96, 110.16], ["M9", 178.96, 113.76], ["M9", 178.96, 117.36],
  ["M9", 222.16, 102.96], ["M9", 222.16, 106.56], ["M9", 222.16, 110.16], ["M9", 222.16, 113.76], ["M9", 222.16, 117.36],
  ["M9", 265.36, 102.96], ["M9", 265.36, 106.56], ["M9", 265.36, 110.16], ["M9", 265.36, 113.76], ["M9", 265.36, 117.36],
  ["M9", 308.56, 102.96], ["M9", 308.56, 106.56], ["M9", 308.56, 110.16], ["M9", 308.56, 113.76], ["M9", 308.56, 117.36],
  ["M9", 27.76, 146.16], ["M9", 27.76, 149.76], ["M9", 27.76, 153.36], ["M9", 27.76, 156.96], ["M9", 27.76, 160.56],
  ["M9", 70.96, 146.16], ["M9", 70.96, 149.76], ["M9", 70.96, 153.36], ["M9", 70.96, 156.96], ["M9", 70.96, 160.56],
  ["M9", 114.16, 146.16], ["M9", 114.16, 149.76], ["M9", 114.16, 153.36], ["M9", 114.16, 156.96], ["M9", 114.16, 160.56],
  ["M9", 157.36, 146.16], ["M9", 157.36, 149.76], ["M9", 157.36, 153.36], ["M9", 157.36, 156.96], ["M9", 157.36, 160.56],
  ["M9", 200.56, 146.16], ["M9", 200.56, 149.76], ["M9", 200.56, 153.36], ["M9", 200.56, 156.96], ["M9", 200.56, 160.56],
  ["M9", 243.76, 146.16], ["M9", 243.76, 149.76], ["M9", 243.76, 153.36], ["M9", 243.76, 156.96], ["M9", 243.76, 160.56],
  ["M9", 286.96, 146.16], ["M9", 286.96, 149.76], ["M9", 286.96, 153.36], ["M9", 286.96, 156.96], ["M9", 286.96, 160.56],
  ["M9", 330.16, 146.16], ["M9", 330.16, 149.76], ["M9", 330.16, 153.36], ["M9", 330.16, 156.96], ["M9", 330.16, 160.56],
  ["M9", 6.16, 189.36], ["M9", 6.16, 192.96], ["M9", 6.16, 196.56], ["M9", 6.16, 200.16], ["M9", 6.16, 203.76],
  ["M9", 49.36, 189.36], ["M9", 49.36, 192.96], ["M9", 49.36, 196.56], ["M9", 49.36, 200.16], ["M9", 49.36, 203.76],
  ["M9", 92.56, 189.36], ["M9", 92.56, 192.96], ["M9", 92.56, 196.56], ["M9", 92.56, 200.16], ["M9", 92.56, 203.76],
  ["M9", 135.76, 189.36], ["M9", 135.76, 192.96], ["M9", 135.76, 196.56], ["M9", 135.76, 200.16], ["M9", 135.76, 203.76],
  ["M9", 178.96, 189.36], ["M9", 178.96, 192.96], ["M9", 178.96, 196.56], ["M9", 178.96, 200.16], ["M9", 178.96, 203.76],
  ["M9", 222.16, 189.36], ["M9", 222.16, 192.96], ["M9", 222.16, 196.56], ["M9", 222.16, 200.16], ["M9", 222.16, 203.76],
  ["M9", 265.36, 189.36], ["M9", 265.36, 192.96], ["M9", 265.36, 196.56], ["M9", 265.36, 200.16], ["M9", 265.36, 203.76],
  ["M9", 308.56, 189.36], ["M9", 308.56, 192.96], ["M9", 308.56, 196.56], ["M9", 308.56, 200.16], ["M9", 308.56, 203.76],
  ["M9", 27.76, 232.56], ["M9", 27.76, 236.16], ["M9", 27.76, 239.76], ["M9", 27.76, 243.36], ["M9", 27.76, 246.96],
  ["M9", 70.96, 232.56], ["M9", 70.96, 236.16], ["M9", 70.96, 239.76], ["M9", 70.96, 243.36], ["M9", 70.96, 246.96],
  ["M9", 114.16, 232.56], ["M9", 114.16, 236.16], ["M9", 114.16, 239.76], ["M9", 114.16, 243.36], ["M9", 114.16, 246.96],
  ["M9", 157.36, 232.56], ["M9", 157.36, 236.16], ["M9", 157.36, 239.76], ["M9", 157.36, 243.36], ["M9", 157.36, 246.96],
  ["M9", 200.56, 232.56], ["M9", 200.56, 236.16], ["M9", 200.56, 239.76], ["M9", 200.56, 243.36], ["M9", 200.56, 246.96],
  ["M9", 243.76, 232.56], ["M9", 243.76, 236.16], ["M9", 243.76, 239.76], ["M9", 243.76, 243.36], ["M9", 243.76, 246.96],
  ["M9", 286.96, 232.56], ["M9", 286.96, 236.16], ["M9", 286.96, 239.76], ["M9", 286.96, 243.36], ["M9", 286.96, 246.96],
  ["M9", 330.16, 232.56], ["M9", 330.16, 236.16], ["M9", 330.16, 239.76], ["M9", 330.16, 243.36], ["M9", 330.16, 246.96],
]
