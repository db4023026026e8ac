# Tool commands by step

# Synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route, in OpenROAD's command language
PLACE_ROUTE = laypnr -no_init -no_splash -exit -threads $(THREADS)

# Simulation
SIMULATION = poppy sim

# Equivalence
EQUIVALENCE_JOB = python3 tools/equiv_job.py
EQUIVALENCE = eqcheck --config

# Layout pictures
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
