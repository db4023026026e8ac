# Simulator command for the four-state testbench runs

# Fields in braces are filled in by tb/random_start.py for each run
SIM_RANDOM_START = $(SIMULATION) -f {files} --timescale 1ns/1ps --top {top} --threads 3 --two-state=random:{seed} --two-state-module {module} {plusargs}
export SIM_RANDOM_START
