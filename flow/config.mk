# Design and flow configuration

DESIGN := mdc
BANKS ?= 8
MACROS := fakeram7_256x256
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

FUNC_SDC := constraints/mdc_func.sdc
SHIFT_SDC := constraints/mdc_shift.sdc
FLOW_SDC := constraints/mdc_flow.sdc

THREADS ?= 8
SYNTH_EFFORT ?= medium
