# The team's tools, one variable a step; tools/README.rst has their versions

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE = tools/equivalence.sh
SIMULATION = poppy sim

# laypnr's own report of what makes each late path late
export PLACED_REPORT_HOOK = tools/hooks/placed_report.tcl

# The clock tree call, with the skew bound that only laypnr takes
export CLOCK_TREE_HOOK = tools/hooks/clock_tree.tcl
