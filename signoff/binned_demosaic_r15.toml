# ----------------------------------------------------------------------------
# binned_demosaic_r15.toml
# Sign-off configuration of the release 1.5 layout
# ----------------------------------------------------------------------------

include = "signoff/binned_demosaic.limits.toml"
design  = "designs/binned_demosaic_r15.json"

related_clocks = [["clk", "axi_clk"]]

# The layout under sign-off. The power goals below are those of the layout it
# replaces on the same window, which make r15-peak-reference measures with
# -D layout=... (specification, section 14.4).
[vars]
layout = "grade_r15"

[files]
synth = "build/$layout/synth/binned_demosaic.v"
def   = "build/$layout/final/binned_demosaic.def"
gds   = "build/$layout/final/binned_demosaic.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "iso"
sdc  = ["constraints/iso.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Line-buffer macro
# ----------------------------------------------------------------------------

# Timing copy of the kit view with its placeholder power groups removed
[[macro]]
name  = "fakeram7_2048x39"
lib   = { typical = "build/$layout/lib/fakeram7_2048x39.lib" }
model = ["sim/fakeram7_2048x39.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func", "iso"]
reason = "asynchronously asserted resets, released through reset synchronizers"

# scan_en is free in shift, so the resets are searched there too
[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "the same reset synchronizers release both resets while shifting, and no scan path bypasses them"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "the register bank answers every transfer with OKAY"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
          "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are whole 32-bit words, and no field uses write data bits 31 to 29"

# ----------------------------------------------------------------------------
# Supply
# ----------------------------------------------------------------------------

# Bump feed points on the M9 straps. The lists below are written only by
# make r15-feed-points, from the drop run's list for this layout (flow/bumps.tcl),
# and the check of the feed points fails on any difference.
# Power and drop are taken over the peak frames of the workload, from the
# clk edge that samples their first pixel to the one that samples their last
# (a pixel in at least 88.5% of the cycles, a 4K120 stream).
[power]
mode    = "func"
from_ns = "peak_first_ns"
to_ns   = "peak_last_ns"
sources.VDD = [
    ["M9", 336.800, 34.965],
    ["M9", 336.800, 38.965],
    ["M9", 336.800, 42.965],
    ["M9", 336.800, 46.965],
    ["M9", 331.400, 34.965],
    ["M9", 331.400, 38.965],
    ["M9", 331.400, 42.965],
    ["M9", 331.400, 46.965],
    ["M9", 326.000, 34.965],
    ["M9", 326.000, 38.965],
    ["M9", 326.000, 42.965],
    ["M9", 326.000, 46.965],
    ["M9", 336.800, 84.965],
    ["M9", 336.800, 88.965],
    ["M9", 336.800, 92.965],
    ["M9", 336.800, 96.965],
    ["M9", 331.400, 84.965],
    ["M9", 331.400, 88.965],
    ["M9", 331.400, 92.965],
    ["M9", 331.400, 96.965],
    ["M9", 326.000, 84.965],
    ["M9", 326.000, 88.965],
    ["M9", 326.000, 92.965],
    ["M9", 326.000, 96.965],
    ["M9", 336.800, 134.965],
    ["M9", 336.800, 138.965],
    ["M9", 336.800, 142.965],
    ["M9", 336.800, 146.965],
    ["M9", 331.400, 134.965],
    ["M9", 331.400, 138.965],
    ["M9", 331.400, 142.965],
    ["M9", 331.400, 146.965],
    ["M9", 326.000, 134.965],
    ["M9", 326.000, 138.965],
    ["M9", 326.000, 142.965],
    ["M9", 326.000, 146.965],
    ["M9", 336.800, 184.965],
    ["M9", 336.800, 188.965],
    ["M9", 336.800, 192.965],
    ["M9", 336.800, 196.965],
    ["M9", 331.400, 184.965],
    ["M9", 331.400, 188.965],
    ["M9", 331.400, 192.965],
    ["M9", 331.400, 196.965],
    ["M9", 326.000, 184.965],
    ["M9", 326.000, 188.965],
    ["M9", 326.000, 192.965],
    ["M9", 326.000, 196.965]
]
sources.VSS = [
    ["M9", 290.900, 34.965],
    ["M9", 290.900, 38.965],
    ["M9", 290.900, 42.965],
    ["M9", 290.900, 46.965],
    ["M9", 285.500, 34.965],
    ["M9", 285.500, 38.965],
    ["M9", 285.500, 42.965],
    ["M9", 285.500, 46.965],
    ["M9", 280.100, 34.965],
    ["M9", 280.100, 38.965],
    ["M9", 280.100, 42.965],
    ["M9", 280.100, 46.965],
    ["M9", 274.700, 34.965],
    ["M9", 274.700, 38.965],
    ["M9", 274.700, 42.965],
    ["M9", 274.700, 46.965],
    ["M9", 290.900, 134.965],
    ["M9", 290.900, 138.965],
    ["M9", 290.900, 142.965],
    ["M9", 290.900, 146.965],
    ["M9", 285.500, 134.965],
    ["M9", 285.500, 138.965],
    ["M9", 285.500, 142.965],
    ["M9", 285.500, 146.965],
    ["M9", 280.100, 134.965],
    ["M9", 280.100, 138.965],
    ["M9", 280.100, 142.965],
    ["M9", 280.100, 146.965],
    ["M9", 274.700, 134.965],
    ["M9", 274.700, 138.965],
    ["M9", 274.700, 142.965],
    ["M9", 274.700, 146.965],
    ["M9", 236.900, 84.965],
    ["M9", 236.900, 88.965],
    ["M9", 236.900, 92.965],
    ["M9", 236.900, 96.965],
    ["M9", 231.500, 84.965],
    ["M9", 231.500, 88.965],
    ["M9", 231.500, 92.965],
    ["M9", 231.500, 96.965],
    ["M9", 226.100, 84.965],
    ["M9", 226.100, 88.965],
    ["M9", 226.100, 92.965],
    ["M9", 226.100, 96.965],
    ["M9", 236.900, 184.965],
    ["M9", 236.900, 188.965],
    ["M9", 236.900, 192.965],
    ["M9", 236.900, 196.965],
    ["M9", 231.500, 184.965],
    ["M9", 231.500, 188.965],
    ["M9", 231.500, 192.965],
    ["M9", 231.500, 196.965],
    ["M9", 226.100, 184.965],
    ["M9", 226.100, 188.965],
    ["M9", 226.100, 192.965],
    ["M9", 226.100, 196.965],
    ["M9", 188.300, 34.965],
    ["M9", 188.300, 38.965],
    ["M9", 188.300, 42.965],
    ["M9", 188.300, 46.965],
    ["M9", 182.900, 34.965],
    ["M9", 182.900, 38.965],
    ["M9", 182.900, 42.965],
    ["M9", 182.900, 46.965],
    ["M9", 177.500, 34.965],
    ["M9", 177.500, 38.965],
    ["M9", 177.500, 42.965],
    ["M9", 177.500, 46.965],
    ["M9", 188.300, 134.965],
    ["M9", 188.300, 138.965],
    ["M9", 188.300, 142.965],
    ["M9", 188.300, 146.965],
    ["M9", 182.900, 134.965],
    ["M9", 182.900, 138.965],
    ["M9", 182.900, 142.965],
    ["M9", 182.900, 146.965],
    ["M9", 177.500, 134.965],
    ["M9", 177.500, 138.965],
    ["M9", 177.500, 142.965],
    ["M9", 177.500, 146.965],
    ["M9", 139.700, 84.965],
    ["M9", 139.700, 88.965],
    ["M9", 139.700, 92.965],
    ["M9", 139.700, 96.965],
    ["M9", 134.300, 84.965],
    ["M9", 134.300, 88.965],
    ["M9", 134.300, 92.965],
    ["M9", 134.300, 96.965],
    ["M9", 128.900, 84.965],
    ["M9", 128.900, 88.965],
    ["M9", 128.900, 92.965],
    ["M9", 128.900, 96.965],
    ["M9", 139.700, 184.965],
    ["M9", 139.700, 188.965],
    ["M9", 139.700, 192.965],
    ["M9", 139.700, 196.965],
    ["M9", 134.300, 184.965],
    ["M9", 134.300, 188.965],
    ["M9", 134.300, 192.965],
    ["M9", 134.300, 196.965],
    ["M9", 128.900, 184.965],
    ["M9", 128.900, 188.965],
    ["M9", 128.900, 192.965],
    ["M9", 128.900, 196.965],
    ["M9", 91.100, 34.965],
    ["M9", 91.100, 38.965],
    ["M9", 91.100, 42.965],
    ["M9", 91.100, 46.965],
    ["M9", 85.700, 34.965],
    ["M9", 85.700, 38.965],
    ["M9", 85.700, 42.965],
    ["M9", 85.700, 46.965],
    ["M9", 80.300, 34.965],
    ["M9", 80.300, 38.965],
    ["M9", 80.300, 42.965],
    ["M9", 80.300, 46.965],
    ["M9", 74.900, 34.965],
    ["M9", 74.900, 38.965],
    ["M9", 74.900, 42.965],
    ["M9", 74.900, 46.965],
    ["M9", 91.100, 134.965],
    ["M9", 91.100, 138.965],
    ["M9", 91.100, 142.965],
    ["M9", 91.100, 146.965],
    ["M9", 85.700, 134.965],
    ["M9", 85.700, 138.965],
    ["M9", 85.700, 142.965],
    ["M9", 85.700, 146.965],
    ["M9", 80.300, 134.965],
    ["M9", 80.300, 138.965],
    ["M9", 80.300, 142.965],
    ["M9", 80.300, 146.965],
    ["M9", 74.900, 134.965],
    ["M9", 74.900, 138.965],
    ["M9", 74.900, 142.965],
    ["M9", 74.900, 146.965],
    ["M9", 37.100, 84.965],
    ["M9", 37.100, 88.965],
    ["M9", 37.100, 92.965],
    ["M9", 37.100, 96.965],
    ["M9", 31.700, 84.965],
    ["M9", 31.700, 88.965],
    ["M9", 31.700, 92.965],
    ["M9", 31.700, 96.965],
    ["M9", 26.300, 84.965],
    ["M9", 26.300, 88.965],
    ["M9", 26.300, 92.965],
    ["M9", 26.300, 96.965],
    ["M9", 37.100, 184.965],
    ["M9", 37.100, 188.965],
    ["M9", 37.100, 192.965],
    ["M9", 37.100, 196.965],
    ["M9", 31.700, 184.965],
    ["M9", 31.700, 188.965],
    ["M9", 31.700, 192.965],
    ["M9", 31.700, 196.965],
    ["M9", 26.300, 184.965],
    ["M9", 26.300, 188.965],
    ["M9", 26.300, 192.965],
    ["M9", 26.300, 196.965]
]
sources.VDD_PIX = [
    ["M9", 288.200, 84.965],
    ["M9", 288.200, 88.965],
    ["M9", 288.200, 92.965],
    ["M9", 288.200, 96.965],
    ["M9", 282.800, 84.965],
    ["M9", 282.800, 88.965],
    ["M9", 282.800, 92.965],
    ["M9", 282.800, 96.965],
    ["M9", 277.400, 84.965],
    ["M9", 277.400, 88.965],
    ["M9", 277.400, 92.965],
    ["M9", 277.400, 96.965],
    ["M9", 288.200, 184.965],
    ["M9", 288.200, 188.965],
    ["M9", 288.200, 192.965],
    ["M9", 288.200, 196.965],
    ["M9", 282.800, 184.965],
    ["M9", 282.800, 188.965],
    ["M9", 282.800, 192.965],
    ["M9", 282.800, 196.965],
    ["M9", 277.400, 184.965],
    ["M9", 277.400, 188.965],
    ["M9", 277.400, 192.965],
    ["M9", 277.400, 196.965],
    ["M9", 239.600, 34.965],
    ["M9", 239.600, 38.965],
    ["M9", 239.600, 42.965],
    ["M9", 239.600, 46.965],
    ["M9", 234.200, 34.965],
    ["M9", 234.200, 38.965],
    ["M9", 234.200, 42.965],
    ["M9", 234.200, 46.965],
    ["M9", 228.800, 34.965],
    ["M9", 228.800, 38.965],
    ["M9", 228.800, 42.965],
    ["M9", 228.800, 46.965],
    ["M9", 239.600, 134.965],
    ["M9", 239.600, 138.965],
    ["M9", 239.600, 142.965],
    ["M9", 239.600, 146.965],
    ["M9", 234.200, 134.965],
    ["M9", 234.200, 138.965],
    ["M9", 234.200, 142.965],
    ["M9", 234.200, 146.965],
    ["M9", 228.800, 134.965],
    ["M9", 228.800, 138.965],
    ["M9", 228.800, 142.965],
    ["M9", 228.800, 146.965],
    ["M9", 191.000, 84.965],
    ["M9", 191.000, 88.965],
    ["M9", 191.000, 92.965],
    ["M9", 191.000, 96.965],
    ["M9", 185.600, 84.965],
    ["M9", 185.600, 88.965],
    ["M9", 185.600, 92.965],
    ["M9", 185.600, 96.965],
    ["M9", 180.200, 84.965],
    ["M9", 180.200, 88.965],
    ["M9", 180.200, 92.965],
    ["M9", 180.200, 96.965],
    ["M9", 174.800, 84.965],
    ["M9", 174.800, 88.965],
    ["M9", 174.800, 92.965],
    ["M9", 174.800, 96.965],
    ["M9", 191.000, 184.965],
    ["M9", 191.000, 188.965],
    ["M9", 191.000, 192.965],
    ["M9", 191.000, 196.965],
    ["M9", 185.600, 184.965],
    ["M9", 185.600, 188.965],
    ["M9", 185.600, 192.965],
    ["M9", 185.600, 196.965],
    ["M9", 180.200, 184.965],
    ["M9", 180.200, 188.965],
    ["M9", 180.200, 192.965],
    ["M9", 180.200, 196.965],
    ["M9", 174.800, 184.965],
    ["M9", 174.800, 188.965],
    ["M9", 174.800, 192.965],
    ["M9", 174.800, 196.965],
    ["M9", 137.000, 34.965],
    ["M9", 137.000, 38.965],
    ["M9", 137.000, 42.965],
    ["M9", 137.000, 46.965],
    ["M9", 131.600, 34.965],
    ["M9", 131.600, 38.965],
    ["M9", 131.600, 42.965],
    ["M9", 131.600, 46.965],
    ["M9", 126.200, 34.965],
    ["M9", 126.200, 38.965],
    ["M9", 126.200, 42.965],
    ["M9", 126.200, 46.965],
    ["M9", 137.000, 134.965],
    ["M9", 137.000, 138.965],
    ["M9", 137.000, 142.965],
    ["M9", 137.000, 146.965],
    ["M9", 131.600, 134.965],
    ["M9", 131.600, 138.965],
    ["M9", 131.600, 142.965],
    ["M9", 131.600, 146.965],
    ["M9", 126.200, 134.965],
    ["M9", 126.200, 138.965],
    ["M9", 126.200, 142.965],
    ["M9", 126.200, 146.965],
    ["M9", 88.400, 84.965],
    ["M9", 88.400, 88.965],
    ["M9", 88.400, 92.965],
    ["M9", 88.400, 96.965],
    ["M9", 83.000, 84.965],
    ["M9", 83.000, 88.965],
    ["M9", 83.000, 92.965],
    ["M9", 83.000, 96.965],
    ["M9", 77.600, 84.965],
    ["M9", 77.600, 88.965],
    ["M9", 77.600, 92.965],
    ["M9", 77.600, 96.965],
    ["M9", 88.400, 184.965],
    ["M9", 88.400, 188.965],
    ["M9", 88.400, 192.965],
    ["M9", 88.400, 196.965],
    ["M9", 83.000, 184.965],
    ["M9", 83.000, 188.965],
    ["M9", 83.000, 192.965],
    ["M9", 83.000, 196.965],
    ["M9", 77.600, 184.965],
    ["M9", 77.600, 188.965],
    ["M9", 77.600, 192.965],
    ["M9", 77.600, 196.965],
    ["M9", 39.800, 34.965],
    ["M9", 39.800, 38.965],
    ["M9", 39.800, 42.965],
    ["M9", 39.800, 46.965],
    ["M9", 34.400, 34.965],
    ["M9", 34.400, 38.965],
    ["M9", 34.400, 42.965],
    ["M9", 34.400, 46.965],
    ["M9", 29.000, 34.965],
    ["M9", 29.000, 38.965],
    ["M9", 29.000, 42.965],
    ["M9", 29.000, 46.965],
    ["M9", 39.800, 134.965],
    ["M9", 39.800, 138.965],
    ["M9", 39.800, 142.965],
    ["M9", 39.800, 146.965],
    ["M9", 34.400, 134.965],
    ["M9", 34.400, 138.965],
    ["M9", 34.400, 142.965],
    ["M9", 34.400, 146.965],
    ["M9", 29.000, 134.965],
    ["M9", 29.000, 138.965],
    ["M9", 29.000, 142.965],
    ["M9", 29.000, 146.965]
]

# ----------------------------------------------------------------------------
# Targets of release 1.5
# ----------------------------------------------------------------------------

# The slack targets of release 1.3. Power and the clock network may not
# exceed what this layout gave on the peak window of its workload (56.040 and
# 5.636 mW, run r27), since the peak window has no earlier budget. Release
# 1.3's layout gives 55.572 and 5.467 mW on the same window (make
# r15-peak-reference; specification, section 14.4). The figures rest on the
# macro's typical-only view.
[[goal]]
figure = "setup_slack_ns"
min    = 0.020

[[goal]]
figure = "hold_slack_ns"
min    = 0.005

[[goal]]
figure = "clock_power_mw"
max    = 5.637

[[goal]]
figure = "power_mw"
max    = 56.040
