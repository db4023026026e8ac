# Testbench and reference model targets

.PHONY: random-start model-test

# The kit's cell models are found under the flow's platforms
export FLOW_HOME

# Four-state runs of every bench entry from random start states of the design
random-start:
	python3 tb/random_start.py --seeds 2

# Reference model tests
model-test:
	python3 -m pytest -q model
