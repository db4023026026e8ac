# Tool commands by step

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route, in OpenROAD's command language, with the tool's own options
PLACE_ROUTE_OPTIONS := tools/place_route.tcl
PLACE_ROUTE = PLACE_ROUTE_OPTIONS=$(PLACE_ROUTE_OPTIONS) laypnr -no_init -no_splash -exit -threads $(THREADS)

# Simulation
SIMULATION = poppy sim

# Equivalence
EQUIVALENCE_JOB = python3 tools/equiv_job.py
EQUIVALENCE = eqcheck --config
EQUIVALENCE_RESULT = python3 tools/equiv_result.py

# Generic gates of the RTL, for finding a functional ECO's edit
REFERENCE_GATES = yosys -q -c

# Layout pictures
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Registers that a functional ECO changes, by comparing two syntheses in the equivalence checker
ECO_POINTS_TOOL := tools/eco_points.py
ECO_POINTS = python3 $(ECO_POINTS_TOOL)
# The paired comparison of release 1.1's two syntheses ends INCONCLUSIVE, with the peak registers
# unmatched, when the checker runs on 4 threads, and NOT-EQUIVALENT with the changed registers
# listed on 8, so the thread count is pinned whatever the flow's is.
ECO_POINTS_THREADS := 8
