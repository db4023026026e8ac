# Simulator command for the project's own checks

# Four-state run of a file list, with the kit cells' timing blocks left out
# $(call check_simulation,TOP,FILE_LIST)
check_simulation = $(SIMULATION) -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --seed 1 --top $(1) -f $(2)
