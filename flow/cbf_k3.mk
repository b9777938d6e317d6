# ------------------------------------------------------------------
# cbf_k3.mk  Layout settings of the K = 3 derivative
# ------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ==================================================================
# Floorplan
# ==================================================================

# Core outline fixed at the derivative's freeze (um), sized at 56% by
# its first synthesis. The pins are placed in their edge spans until a
# view of the derivative has been released.
export CBF_FROZEN_CORE    = 191.700 128.250
export CBF_PIN_PLAN       =

# The register file stays east of Gram pair B, checked on the placement
export CBF_REGISTER_FILE_CENTRE = 1
