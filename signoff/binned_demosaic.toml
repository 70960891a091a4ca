# ----------------------------------------------------------------------------
# binned_demosaic.toml
# Sign-off configuration of the binned demosaic block
# ----------------------------------------------------------------------------

include = "signoff/binned_demosaic.limits.toml"
design  = "design.json"

related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/binned_demosaic.v"
def   = "build/final/binned_demosaic.def"
gds   = "build/final/binned_demosaic.gds"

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
lib   = { typical = "build/lib/fakeram7_2048x39.lib" }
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
