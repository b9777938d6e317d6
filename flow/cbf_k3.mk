# ------------------------------------------------------------------
# cbf_k3.mk  Layout settings of the K = 3 derivative
# ------------------------------------------------------------------

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk

# ==================================================================
# Floorplan
# ==================================================================

# Outline sized at 56% from the derivative's own synthesis, and pins
# placed in their edge spans, since no view of it has been released.
export CBF_FROZEN_CORE    =
export CBF_PIN_PLAN       =

# The register file stays east of Gram pair B, checked on the placement
export CBF_REGISTER_FILE_CENTRE = 1
