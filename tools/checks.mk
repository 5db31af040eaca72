# The team's tools in our own checks, which mk/checks.mk runs

# A gate-level run from X, with the kit's cell models and no delays:
#   $(call gate_simulation,TOP,CELL_MODELS,SOURCES_AND_PLUSARGS)
gate_simulation = poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --top $(1) $(addprefix -v ,$(2)) $(3)

# Placed netlist against the RTL: NETLIST STAGES WORK_FOLDER
PLACED_EQUIVALENCE = tools/placed_equivalence.sh
export EQUIVALENCE_BUDGET_S = 600
