# ==============================================================================
# checks.mk        Tool commands of the project's own checks
# ==============================================================================

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Four states throughout. Timing checks are off because every model is
# functional, and the kit's SRAM models would otherwise flag hold on
# zero-delay edges.
# The configuration's include folders are given to every run.
SIM_RUN          = poppy sim --threads $(CHECK_THREADS) --timescale 1ns/1ps -nospecify $(addprefix +incdir+,$(RTL_INCLUDES))
SIM_SEED        ?= 1
SIM_WALL_S      ?= 900

# A simulation: $(1) file list, $(2) top module, $(3) further argument files.
# A run that passes the wall-clock limit ends with exit code 124.
simulation = timeout $(SIM_WALL_S) $(SIM_RUN) --seed $(SIM_SEED) --top $(2) -f $(1) $(addprefix -f ,$(3))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

LAYOUT_WALL_S   ?= 900
LAYOUT_CHECK_RUN = timeout $(LAYOUT_WALL_S) laypnr -threads $(CHECK_THREADS) -no_splash -exit
