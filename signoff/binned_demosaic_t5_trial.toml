# ----------------------------------------------------------------------------
# binned_demosaic_t5_trial.toml
# Sign-off configuration of the derivative's spare-cell trial
# ----------------------------------------------------------------------------

include = "signoff/binned_demosaic_t5.limits.toml"
design  = "designs/binned_demosaic_t5.json"

related_clocks = [["clk", "axi_clk"]]

# The fault test gives a broken copy of the trial here (-D trial_def=...).
[vars]
trial_def = "build/grade_t5/spare_trial/binned_demosaic.def"

[files]
synth = "build/grade_t5/synth/binned_demosaic.v"
def   = "$trial_def"
gds   = "build/grade_t5/final/binned_demosaic.gds"

# ----------------------------------------------------------------------------
# Line-buffer macro
# ----------------------------------------------------------------------------

# Timing copy of the kit view with its placeholder power groups removed
[[macro]]
name  = "fakeram7_2048x39"
lib   = { typical = "build/grade_t5/lib/fakeram7_2048x39.lib" }
model = ["sim/fakeram7_2048x39.v"]

# ----------------------------------------------------------------------------
# Routed layout of record
# ----------------------------------------------------------------------------

# Start is the derivative's routed layout of record. The trial moves one load
# pin of a pixel net and one of an always-on net to a spare buffer of the
# nearest cluster and takes the buffer's input off its tie. A metal-only
# change leaves every cell, fill cell, port, pin shape and the outline where
# it is, and inserts only buffers, so the logic and the clock tree hold as
# well.
[frozen]
start  = "build/grade_t5/final/binned_demosaic.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
reason = "a metal-only fix rewires the spare cells already on the die and must leave the base layers, the ports and the outline of the derivative's layout of record as they are"
