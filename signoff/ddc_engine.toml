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

# ----------------------------------------------------------------------------
# Ports beyond the specification's list
# ----------------------------------------------------------------------------
[[timing.port]]
name   = "clk_core"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "hclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "rst_core_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "hresetn"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.05]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.05]
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 2.0]
load_ff   = 10

[[timing.port]]
name    = "clk_div4_out"
load_ff = 10

[[timing.port]]
name    = "adc_clk"
load_ff = 2

# Shift mode keeps the functional budgets on the functional ports
[[timing.port]]
name     = "adc_*"
modes    = ["shift"]
input_ns = [0.0, 0.290]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 2

[[timing.port]]
name      = "dac_*"
modes     = ["shift"]
output_ns = [0.0, 0.290]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 2

[[timing.port]]
name      = "frame_*"
modes     = ["shift"]
input_ns  = [0.0, 1.3]
output_ns = [0.0, 1.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10
