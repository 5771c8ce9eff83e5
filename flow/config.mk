# ==============================================================================
# config.mk : layout settings of the cxlsa block
# ==============================================================================

PROJECT_FLOW_DIR              := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT                  := $(abspath $(PROJECT_FLOW_DIR)/..)
export PROJECT_FLOW_DIR PROJECT_ROOT

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------
export DESIGN_NAME            = cxlsa
export DESIGN_NICKNAME        = cxlsa
export PLATFORM               = asap7
export WORK_HOME              ?= $(PROJECT_ROOT)/build/pnr

export SYNTH_NETLIST_FILES    ?= $(PROJECT_ROOT)/build/synth/cxlsa.v
export SDC_FILE               ?= $(PROJECT_ROOT)/flow/sdc/func32.sdc
# Repair reads every mode from here, the main one first
export MODE_SDC_DIR           = $(PROJECT_ROOT)/flow/sdc
export MODES                  = func32 func16 shift

export NUM_CORES              ?= 8
export SKIP_REPORT_METRICS    = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export CORNERS                = slow fast

MACRO_NAMES                   = fakeram_256x128 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS        = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS        = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so override it.
# Its *xp* pattern is spelt out by family to free the HB delay cells, which
# meet the SRAMs' 50 ps input hold with far fewer cells than BUFx2. DFFHQx4
# has no scan twin; SDF* and ICG* stay out of repair as on the platform.
override DONT_USE_CELLS       = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* \
                                NAND*xp*_ASAP7* NOR*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
                                SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export START_UTILIZATION      = 52
export CORE_MARGIN_UM         = 1.08
export PRE_FLOORPLAN_TCL      = $(PROJECT_FLOW_DIR)/scripts/floorplan.tcl
export FOOTPRINT_TCL          = $(PROJECT_FLOW_DIR)/scripts/notch.tcl
export POST_FLOORPLAN_TCL     = $(PROJECT_FLOW_DIR)/scripts/scan_swap.tcl
export IO_CONSTRAINTS         = $(PROJECT_FLOW_DIR)/scripts/pins.tcl

export MACRO_PLACEMENT_TCL    = $(PROJECT_FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO       = 2 2
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export POST_TAPCELL_TCL       = $(PROJECT_FLOW_DIR)/scripts/clock_root.tcl

export PDN_TCL                = $(PROJECT_FLOW_DIR)/scripts/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# At 0.62 the bands between the macro rows and under the notch filled to 65
# to 70% of cell area in 8 um windows, against 31% over all windows with cells,
# and global routing overflowed at the retry macro corners there.
export PLACE_DENSITY          = 0.56
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(PROJECT_FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS            = 16
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# The constraints already hold 10 ps of hold uncertainty. A 15 ps margin on
# top padded 14,000 scan shift paths that had 0 to 15 ps of slack.
export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export PRE_CTS_TCL            = $(PROJECT_FLOW_DIR)/scripts/cts.tcl
# SLVT buffers and 40-pin leaf clusters keep insertion under 350 ps over the
# 270 um from the notch corner to the far corners of the L; the skew bound
# leaves 30 ps of the 80 ps budget to routing.
export CTS_ARGS               = -max_skew 50 -sink_clustering_size 40 -sink_clustering_max_diameter 60 \
                                -apply_ndr none -root_buf BUFx24_ASAP7_75t_SL \
                                -buf_list "BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_FLOW_DIR)/scripts/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M1 carries cell pins and rails only, so signals start on M2.
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(PROJECT_FLOW_DIR)/scripts/route_layers.tcl
# With the stock 30 rounds the first route stopped with one edge over while
# it was still clearing edges.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL  = $(PROJECT_FLOW_DIR)/scripts/route_repair.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(PROJECT_FLOW_DIR)/scripts/grid_rc.tcl
export GDS_ALLOW_EMPTY        = fake.*
