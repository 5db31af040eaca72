# poppy's activity file for the power report, which mk/power.mk runs

# A gate-level run as in tools/checks.mk that also writes the activity of one
# instance as SAIF, from a start time in ps to the end of the run:
#   $(call activity_simulation,TOP,CELL_MODELS,SAIF,SCOPE,FROM_PS,SOURCES_AND_PLUSARGS)
# --activity-from counts time steps, which --timescale 1ns/1ps makes 1 ps.
# poppy writes one entry a net of the scope and none for the pins of cells
# with specify blocks, so the power script spreads each net's figures over its
# pins.
activity_simulation = poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --top $(1) \
  $(addprefix -v ,$(2)) --activity $(3) --activity-scope $(4) --activity-from $(5) $(6)
