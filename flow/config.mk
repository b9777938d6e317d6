# ------------------------------------------------------------------
# config.mk  Layout settings of the cbf block
# ------------------------------------------------------------------

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# ==================================================================
# Design and libraries
# ==================================================================

export DESIGN_NAME     = cbf_top
export DESIGN_NICKNAME = cbf
export PLATFORM        = asap7

export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export SDC_FILE        = $(PROJECT_ROOT)/constraints/cbf_func.sdc
export CBF_SDC         = $(SDC_FILE)

# ==================================================================
# Floorplan
# ==================================================================

# DIE_AREA and CORE_AREA come from flow/core_size.tcl at run time.
export CBF_UTILIZATION    = 0.56
export CBF_ASPECT         = 1.5
export CBF_CORE_MARGIN    = 2.16

# Core outline fixed at RTL freeze (um), sized at 56% by the run final1
export CBF_FROZEN_CORE    = 188.028 125.010

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export IO_PLACER_H           = M4 M6
export IO_PLACER_V           = M5 M7

export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS       = $(FLOW_SCRIPTS)/pins.tcl
export CBF_PIN_PLAN         = $(FLOW_SCRIPTS)/pin_plan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.08
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

export CBF_SCAN_EXCLUDE     = *u_reset_sync.*
export CBF_SCAN_CHAINS      = 8

# ==================================================================
# Placement
# ==================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/spares_and_scan.tcl

# Spare clusters on a square grid of this pitch (um), which puts every
# free site of the core within 25 um of a cluster in a straight line
export CBF_SPARE_PITCH = 25

# ==================================================================
# Clock tree and repair
# ==================================================================

export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/pre_cts.tcl

# Lead of the SRAM clocks over the registers, ps at the slow corner. The
# SRAM clock gates add about 80 ps between the tree and the SRAMs, and a
# lead of 80 put the registers at 265 ps before routing.
export CBF_SRAM_CLOCK_LEAD   = 60

# Port budgets follow the tree, so the constraints are read again once
# it is built and timing repair runs after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ==================================================================
# Reports
# ==================================================================

export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_rc.tcl
export SKIP_REPORT_METRICS  = 1
