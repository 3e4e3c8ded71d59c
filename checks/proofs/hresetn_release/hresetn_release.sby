# ============================================================================
# hresetn_release.sby
# hresetn release seen early by its direct uses
# ============================================================================

# ----------------------------------------------------------------------------
# Tasks
# ----------------------------------------------------------------------------

# prove    k-induction of the equality of the two copies
# partial  the same, with each split use missing hold or not on its own
# pdr      the first by property-directed reachability
# reach    a release followed at once by a write that lands
# bad      a transfer in the last reset cycle, which must fail

[tasks]
prove
partial
pdr
reach
bad

[options]
prove: mode prove
prove: depth 12
partial: mode prove
partial: depth 12
pdr: mode prove
reach: mode cover
reach: depth 80
bad: mode bmc
bad: depth 72
multiclock on
timeout 300

[engines]
prove: smtbmc z3
partial: smtbmc z3
pdr: abc pdr
reach: smtbmc z3
bad: smtbmc z3

# ----------------------------------------------------------------------------
# Two copies, miter and bus
# ----------------------------------------------------------------------------

[script]
~partial: read_slang --threads 1 --top regs_copy -G CHANNELS=3 -G EARLY_VIEW=0 -F sources.f
partial: read_slang --threads 1 --top regs_copy -G CHANNELS=3 -G EARLY_VIEW=0 -G USE_BITS=4 -F sources.f
hierarchy -top regs_copy
flatten
rename regs_copy regs_copy_pin
design -stash pin_view

~partial: read_slang --threads 1 --top regs_copy -G CHANNELS=3 -G EARLY_VIEW=1 -F sources.f
partial: read_slang --threads 1 --top regs_copy -G CHANNELS=3 -G EARLY_VIEW=1 -G USE_BITS=4 -F sources.f
hierarchy -top regs_copy
flatten
rename regs_copy regs_copy_early
design -copy-from pin_view -as regs_copy_pin regs_copy_pin

expose -dff regs_copy_pin regs_copy_early
miter -equiv -flatten -make_assert -make_outputs regs_copy_pin regs_copy_early release_miter

prove: read_verilog -formal -sv release_env.sv
partial: read_verilog -formal -sv -DPARTIAL_MISS release_env.sv
pdr: read_verilog -formal -sv release_env.sv
reach: read_verilog -formal -sv release_env.sv
bad: read_verilog -formal -sv -DTRANSFER_AT_RELEASE release_env.sv
chparam -set CHANNELS 3 release_env
prep -top release_env

[files]
sources.f
ddc_regs_split.sv
ddc_sync.sv
ddc_reset_sync.sv
ddc_clock_gate.sv
ddc_bypass_mux.sv
cell_icg.sv
cell_ao22.sv
regs_copy.sv
release_env.sv
