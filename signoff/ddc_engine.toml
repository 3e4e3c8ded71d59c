# ============================================================================
# ddc_engine.toml
# Sign-off configuration of the DDC engine partition
# ============================================================================

include = "signoff/ddc_engine.limits.toml"
design  = "design.json"
patience = 3

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/ddc_engine/synth/ddc_engine.synth.v"
def   = "build/ddc_engine/final/ddc_engine.final.def"
gds   = "build/ddc_engine/final/ddc_engine.final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/ddc_engine.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddc_engine.shift.sdc"]

# ----------------------------------------------------------------------------
# Clocks beyond the specification's list
# ----------------------------------------------------------------------------
[[timing.clock]]
name           = "adc_clk"
modes          = ["func"]
optional       = true
period_ns      = 0.714
uncertainty_ns = [0.008, 0.021]

# ----------------------------------------------------------------------------
# Scan added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after the floorplan"
