# ============================================================================
# ddc_engine_c4_lp.mk
# Layout settings of the power-recovered level
# ============================================================================

# The level's top module is ddc_engine_c4, so the common settings read the
# four-channel level's sizes, regions and trees; this file changes only what
# follows.
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The setup repair before legalization keeps the cells that it adds out of
# the unit regions
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_repair_regions.tcl

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# In r12 the chains ran in vertical slices across the channels, so most links
# joined flops whose clocks part at the root of their tree, and the derate
# on about 230 ps of separate clock path cost some 4,300 hold buffers. Each
# chain is kept within one clock branch instead.
export DDC_SCAN_ORDER         = branch

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each memory clock gate stands beside its memory's clock pin before the
# planned trees are built; after them the scan chains are reordered by clock
# leaf before the repair
export PRE_CTS_TCL            = $(FLOW_DIR)/cts/memory_gates.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts/scan_reorder.tcl

# Each memory clock pin stands this far ahead of its channel's flip-flops,
# so that the memory inputs meet their 50 ps of hold with fewer buffers,
# within the 60 ps skew limit of clk_div4
export DDC_MEMORY_CLOCK_LEAD  = 25.0

# The gate drives its 25 fF memory clock pin itself, and one root buffer at
# the centre of a channel's gates drives their inputs along the macro row
export DDC_MEMORY_GATE_CELL   = ICGx3_ASAP7_75t_SL
export DDC_MEMORY_ROOT_CELL   = BUFx16f_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# In the first trials of the level 27 scan-enable and repair-buffer pins
# reached 332 ps of slew at SS against the kit's 320 ps, so the repairs aim
# 10% under the limit.
export SLEW_MARGIN            = 10

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------

# On the routed layout, cells with setup slack at SS beyond each floor move
# one threshold up per round, with the worst slack kept at 15 ps, 5 ps more
# than the repairs' margin (flow/vt_recovery.tcl)
export DDC_VT_SLACK_FLOORS    = 150 80 40
export DDC_VT_SETUP_MARGIN    = 15
