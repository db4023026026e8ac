# Testbench and reference model targets

.PHONY: random-start model-test bench-verilator bench-verilator-case

# The kit's cell models are found under the flow's platforms
export FLOW_HOME

# Four-state runs of every bench entry from random start states of the design
random-start:
	python3 tb/random_start.py --seeds 2

# Every bench entry in Verilator, with the kit's models of the cells that the RTL instantiates
bench-verilator:
	python3 tb/verilator_bench.py --threads $(THREADS) --out build/tb/verilator_$(DESIGN)

# The reset synchronizer's kit flip-flops simulated in place of its RTL, as before its stages
# became registers: their models race the registers, and each reset entry must fail
bench-verilator-case:
	python3 tb/verilator_bench.py --threads $(THREADS) --out build/tb/verilator_$(DESIGN)_case --only reset \
		--start zeros --replace mdc_reset_sync.sv=$(SYNTH_SYNCHRONIZER) \
		--expect-fail "+test=core_reset,reset_bypass +seed=8" --expect-fail "+test=ring_reset,ring_bypass +seed=9" \
		--expect-fail "+test=both_resets +seed=10"

# Reference model tests
model-test:
	python3 -m pytest -q model
