# ============================================================================
# sim_checks.mk
# Tool command lines of the simulation checks
# ============================================================================

# One thread and a fixed seed, so every run repeats exactly. Registers start
# unknown, since the simulator runs in four states by default. The RTL has
# no time unit of its own and takes the benches' picoseconds.
SIM_CHECK_THREADS := 1
SIM_CHECK         := poppy sim --threads $(SIM_CHECK_THREADS) --seed 1 --timescale 1ps/1ps

# Followed by the bench's top module
SIM_CHECK_TOP     := --top

# Kit cell models run untimed
SIM_CHECK_UNTIMED := -nospecify

# Followed by a folder, and by NAME=VALUE, without a space
SIM_CHECK_INCLUDE := +incdir+
SIM_CHECK_DEFINE  := +define+

export SIM_CHECK SIM_CHECK_TOP SIM_CHECK_UNTIMED SIM_CHECK_INCLUDE SIM_CHECK_DEFINE

# Netlist of the stitched layout for the scan shift check, on one thread
# Arguments: script, log
define write_scan_netlist
	laypnr -no_init -threads 1 -exit $(1) > $(2) 2>&1
endef
