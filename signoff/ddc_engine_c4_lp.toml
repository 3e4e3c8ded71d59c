# ============================================================================
# ddc_engine_c4_lp.toml
# Sign-off configuration of the power-recovered four-channel level
# ============================================================================

include = "signoff/ddc_engine_c4_lp.limits.toml"
design  = "designs/ddc_engine_c4_lp.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The build folder may be named for a trial layout (-D build=...)
[vars]
build = "build/ddc_engine_c4_lp"

[files]
synth = "$build/synth/ddc_engine_c4.synth.v"
def   = "$build/final/ddc_engine_c4.final.def"
gds   = "$build/final/ddc_engine_c4.final.gds"

# ----------------------------------------------------------------------------
# Frozen against r12
# ----------------------------------------------------------------------------

# The level takes r12's place in the SoC, so its ports, pins, pin order and
# outline are r12's. Its cells, placement, wiring and clock trees are its own
# layout, and its netlist carries the memory clock gates and engineering
# change 1, so those are left out; the equivalence with the level's RTL
# covers the logic.
[frozen]
start  = "build/ddc_engine_c4/final/ddc_engine_c4.final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "ddc_engine_c4_lp drops into the SoC slot of ddc_engine_c4 layout r12, so ports, pins, their order and the outline stay as r12 has them; placement, base layers, wiring and clock trees are the level's own layout, laid anew for power, and its netlist and logic differ from r12 by design (memory clock gates, offset-binary lanes, ID version 0x02), which the equivalence with the level's RTL covers"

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
sdc  = ["constraints/ddc_engine_c4.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ddc_engine_c4.shift.sdc"]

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

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells an active transfer from IDLE and BUSY by htrans[1] alone; SEQ and NONSEQ are served alike"

# ----------------------------------------------------------------------------
# Crossings, functional mode
# ----------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "core reset pin, released through the clock generator's two-stage reset synchronizer (specification, section 2.2)"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_regs.u_reset_sync.sync_stage1", "u_regs.u_reset_sync.sync_stage2"]
modes  = ["func"]
reason = "AHB reset pin into the register file's two-stage reset synchronizer (specification, section 2.4)"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
modes  = ["func"]
reason = "the AHB-Lite bus releases hresetn on an hclk edge, so the register file gates its transfer accept, write commit and ERROR response with the pin as a synchronous input and serves a transfer in the first cycle after the release; while the pin is low these registers are discarded, and the 32-cycle minimum reset clears them (specification, section 2.4)"

# hclk and clk_core handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_q"]
to     = ["u_cfg_xfer.u_req_sync.sync_stage1"]
reason = "apply request into clk_core (interface, section 3)"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_cfg_xfer.ack_q", "u_clkgen.u_reset_sync.sync_stage2"]
to       = ["u_regs.u_ack_sync.sync_stage1"]
gated_by = ["u_clkgen.u_reset_sync.sync_stage2"]
reason   = "apply acknowledge into hclk; the synchronized core reset clears it, so a stopped core shows none"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clkgen.core_in_reset"]
to     = ["u_regs.u_core_reset_sync.sync_stage1"]
reason = "core reset status into hclk for STATUS.CORE_RESET"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["u_regs.channel_bank[*].*", "u_regs.coef_bank[*].*", "u_regs.apply_mask_q", "u_regs.apply_coef_q"]
reason = "staging registers, held while the apply request is up, loaded into the active banks through the clock gates that the synchronized request opens at the output boundary (interface, section 3)"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_xfer.apply_time"]
to     = ["u_regs.apply_time_q"]
reason = "APPLY_TIME, held by the core while its acknowledge is up and copied through the hclk clock gate that the synchronized acknowledge opens (interface, section 3)"
