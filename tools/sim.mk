# ------------------------------------------------------------------
# sim.mk  Simulator command line
# ------------------------------------------------------------------

SIM_EXE     ?= poppy
SIM_THREADS ?= 4

# Compile and run one testbench in four states:
# $(call SIM_CMD,FILE_LIST,TOP,SEED), plusargs may follow.
SIM_CMD = $(SIM_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
          --timescale 1ps/1ps $(SLOTS_DEFINE) -f $(1) --top $(2) --seed $(3)

# ==================================================================
# Netlist runs of the own checks
# ==================================================================

# Netlists run with the kit's cell models, untimed, from unknown state.
SIM_NETLIST_FLAGS = -nospecify
