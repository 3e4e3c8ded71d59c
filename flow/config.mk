# ============================================================================
# config.mk
# Layout flow settings of the engine levels on ASAP7
# ============================================================================

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# The level's own settings stand in flow/LEVEL.mk, read at the end
DDC_LEVEL                    ?= ddc_engine

export PLATFORM               = asap7
export DESIGN_NAME            = $(DDC_LEVEL)
export DESIGN_NICKNAME        = $(DDC_LEVEL)
export FLOW_VARIANT           = base

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# RVT comes first, so taps, ties and fill are RVT; LVT and SLVT are loaded for
# sizing and threshold swaps.
export ASAP7_USE_VT           = RVT LVT SLVT
export CORNER                 = WC

export SRAM_LEFS              = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export SRAM_LIBS              = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

export ADDITIONAL_LEFS        += $(SRAM_LEFS)
export ADDITIONAL_LIBS        += $(SRAM_LIBS)

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)

# The platform sets this list later, so the override is needed. DFFHQx4 has
# no scan twin, and scan flops and clock gates come only from the scan swap
# and the RTL.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SDC_FILE               = $(PROJECT_DIR)/constraints/$(DDC_LEVEL).func.sdc
export DDC_SDC_FILE           = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline, macro row and region sizes are the level's
export PLACE_SITE             = asap7sc7p5t

export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL            = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/save_floorplan.tcl

export MACRO_PLACE_HALO       = 1 1
export MACRO_ROWS_HALO_X      = 0.5
export MACRO_ROWS_HALO_Y      = 0.54

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Clock sources by port or instance, as the chains' domain split needs them
export DDC_CLOCK_SOURCES      = clk_core clk_core hclk hclk \
                                u_clkgen.u_mux_div2.u_cell clk_div2 \
                                u_clkgen.u_mux_div4.u_cell clk_div4

# Reset synchronizers, synchronizer first stages and the dividers stay plain
# flops. The dividers hang on the root tap, 340 ps ahead of the balanced tree
# at the slow corner: a scan link to a later flop took a chain of hold buffers
# that left 14 ps of functional setup (trial x11), and at a chain's end the
# divider became a scan_out port register 310 ps off its clock's mean, which
# sign-off's port skew check refuses (run s9).
export DDC_SCAN_EXCLUDE       = *u_reset_sync.* *sync_stage1* u_clkgen.divider2* u_clkgen.divider4*

# ----------------------------------------------------------------------------
# Pins and routing layers
# ----------------------------------------------------------------------------

export IO_PLACER_H            = M4 M6
export IO_PLACER_V            = M5

# Every pin takes its layer, place and shape from the level's released
# layout (flow/pins, written by make pin-record), so that a new layout
# keeps the level's slot in the SoC. pins.tcl placed those pins.
export DDC_BASE_DEF          ?= $(FLOW_DIR)/pins/$(DDC_LEVEL).pins.def
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins_from_def.tcl
export POST_IO_PLACEMENT_TCL  = $(FLOW_DIR)/pins_from_def.tcl

export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL   = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/save_place.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SKIP_LAST_GASP         = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The hook builds the planned trees, so the stock call only keeps them and
# propagates the clocks.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts/clock_trees.tcl
export CTS_ARGS               = -keep_tree -apply_ndr none

# The stock repair after the tree would run on constraints read before it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_timing.tcl
export HOLD_SLACK_MARGIN      = 10

# Sign-off read the CIC integrators' carry paths 2 ps from the clk_core
# period on a layout that the flow had repaired to 0 ps, so each repair
# aims 10 ps beyond it.
export SETUP_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Routing, fill and GDS
# ----------------------------------------------------------------------------

# The kit's technology LEF gives no density rule, so fill is the filler cells
# that close every row; the memories' layouts are abstracts with no shapes.
export GDS_ALLOW_EMPTY        = fake.*

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

include $(FLOW_DIR)/$(DDC_LEVEL).mk
