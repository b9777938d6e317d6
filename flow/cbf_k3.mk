# ------------------------------------------------------------------
# cbf_k3.mk  Layout settings of the K = 3 derivative
# ------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ==================================================================
# Floorplan
# ==================================================================

# Core outline fixed at the derivative's freeze (um), sized at 56% by
# its first synthesis. The pins stay where the LEF of release 2.0 has
# them, by a plan generated from that LEF.
export CBF_FROZEN_CORE    = 191.700 128.250
export CBF_PIN_PLAN       = $(FLOW_SCRIPTS)/pin_plan_k3.tcl

# The register file stays east of Gram pair B, checked on the placement
export CBF_REGISTER_FILE_CENTRE = 1
