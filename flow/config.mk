# Design and flow configuration

# Level to build: release 1.0 (mdc), the ten-bank derivative (mdc10) or the spare-cell base
# (mdc_spares), by the same flow
LEVEL ?= mdc
DESIGN := $(LEVEL)
TOP_NAME := $(LEVEL)
ifeq ($(LEVEL),mdc10)
BANKS := 10
DESIGN_JSON := mdc10/design.json
LEVEL_SETTINGS := flow/settings_mdc10.tcl
CHECKS := build/checks/mdc10
CORRELATION := build/correlation/mdc10
PICTURE_PREFIX := mdc10-
else ifeq ($(LEVEL),mdc)
BANKS := 8
DESIGN_JSON := design.json
LEVEL_SETTINGS :=
PICTURE_PREFIX :=
else ifeq ($(LEVEL),mdc_spares)
BANKS := 8
DESIGN_JSON := spares/design.json
LEVEL_SETTINGS := flow/settings_mdc_spares.tcl
CHECKS := build/checks/mdc_spares
CORRELATION := build/correlation/mdc_spares
PICTURE_PREFIX := spares-
TOP_NAME := mdc
SPARE_STAGE := yes
else
$(error unknown level $(LEVEL))
endif
MACROS := fakeram7_256x256
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

FUNC_SDC := constraints/mdc_func.sdc
SHIFT_SDC := constraints/mdc_shift.sdc
FLOW_SDC := constraints/mdc_flow.sdc

THREADS ?= 8
SYNTH_EFFORT ?= medium
