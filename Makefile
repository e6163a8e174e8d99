# -----------------------------------------------------------------------------
# Makefile    Build, check and sign off the tl1 block
# -----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

export FLOW_HOME ?= /opt/orfs/flow
PYTHON  ?= python3
SIGNOFF ?= signoff

include tools/flow.mk
-include mk/model.mk
include mk/checks.mk
include mk/views.mk

ROOT    := $(CURDIR)
BUILD   := build/flow
STAMPS  := $(BUILD)/stamps
RESULTS := $(BUILD)/orfs/results/asap7/tl1/base
ORFS     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The RTL files of design.json, without the macros' simulation models: the
# macros are library cells in synthesis.
TL1_RTL ?= $(filter-out rtl/models/%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
CONSTRAINTS    := $(wildcard flow/constraints/*.sdc)
KIT_MACRO_LIBS := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeram_256x128.lib fakeregfile_128x64.lib)
MACRO_LIBS     := $(BUILD)/macros/fakeram_256x128.lib $(BUILD)/macros/fakeregfile_128x64.lib

# Scripts that each stage reads besides the flow settings.
OUTLINE_SCRIPT   ?= flow/scripts/outline.py
FLOORPLAN_HOOKS  ?= flow/scripts/pins.tcl flow/scripts/macros.tcl flow/scripts/pdn.tcl flow/scripts/scan_swap.tcl
PLACE_HOOKS      ?= flow/scripts/scan_stitch.tcl
CTS_HOOKS        := flow/hooks/post_cts.tcl
FINAL_HOOKS      := flow/hooks/pre_final_report.tcl

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes: the sum of
# their bytes is kept in build/flow/stamps/STAGE. Dates are not used, because
# the checkout is laid anew while build/ stays. Each stage reads the stamp of
# the one before, so a change runs everything after it.
#   $(call stage,NAME,INPUT FILES)
define stage
@mkdir -p $(STAMPS); \
cat -- $(2) > /dev/null; \
sum=$$({ echo '$(strip $(2))'; cat -- $(2); } | sha256sum | cut -d' ' -f1); \
if [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
  echo "$(1): inputs unchanged, kept"; \
else \
  rm -f $(STAMPS)/$(1); \
  $(MAKE) --no-print-directory do-$(1); \
  echo "$$sum" > $(STAMPS)/$(1); \
fi
endef

# The flow settings that a stage reads: flow/config.mk down to the title of
# the next stage's section, so that a later stage's setting reruns only that
# stage and those after it.
#   $(call settings,STAGE,TITLE OF THE NEXT SECTION)
define settings
mkdir -p $(STAMPS); awk -v stop='# $(2)' '$$0 == stop { exit } { print }' flow/config.mk > $(STAMPS)/$(1).settings
endef

# Each stage's database is also written as DEF and as a netlist, since
# OpenROAD and the sign-off command read DEF.
#   $(call save,ORFS DATABASE,STAGE)
define save
STAGE_ODB=$(RESULTS)/$(1) STAGE_DEF=$(BUILD)/tl1_$(2).def STAGE_NETLIST=$(BUILD)/tl1_$(2).v \
  $(PNR_RUN) flow/save_stage.tcl > $(BUILD)/tl1_$(2).save.log
endef

.PHONY: synth floorplan place cts route final
synth:
	$(call stage,synth,$(TL1_RTL) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk flow/macro_views.py)

floorplan: synth
	@$(call settings,floorplan,Placement)
	$(call stage,floorplan,$(STAMPS)/synth $(BUILD)/synth/tl1.v $(OUTLINE_SCRIPT) $(FLOORPLAN_HOOKS) $(STAMPS)/floorplan.settings tools/flow.mk)

place: floorplan
	@$(call settings,place,Clock tree)
	$(call stage,place,$(STAMPS)/floorplan $(PLACE_HOOKS) $(STAMPS)/place.settings tools/flow.mk)

cts: place
	@$(call settings,cts,Routing and finishing)
	$(call stage,cts,$(STAMPS)/place $(CTS_HOOKS) $(STAMPS)/cts.settings tools/flow.mk)

route: cts
	$(call stage,route,$(STAMPS)/cts flow/config.mk tools/flow.mk)

final: route
	$(call stage,final,$(STAMPS)/route $(FINAL_HOOKS) flow/config.mk tools/flow.mk)

.PHONY: do-synth do-floorplan do-place do-cts do-route do-final
do-synth:
	@test -n "$(TL1_RTL)" || { echo "synth: no RTL files (design.json missing?)"; exit 1; }
	mkdir -p $(BUILD)/synth $(RESULTS)
	$(PYTHON) flow/macro_views.py --out $(BUILD)/macros $(KIT_MACRO_LIBS)
	TL1_RTL='$(TL1_RTL)' TL1_SDC=flow/constraints/tl1_flow.sdc TL1_MACRO_LIBS='$(MACRO_LIBS)' NUM_CORES=4 \
	  $(SYNTH_RUN) $(BUILD)/synth 2>&1 | tee $(BUILD)/synth/tl1.log
	cp $(BUILD)/synth/tl1.v $(RESULTS)/1_2_yosys.v
	cp flow/constraints/tl1_flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

do-floorplan:
	$(PYTHON) $(OUTLINE_SCRIPT) --netlist $(BUILD)/synth/tl1.v -o $(BUILD)/outline.mk
	PIN_ORDER_FILE=$(ROOT)/$(BUILD)/pin_order.csv $(ORFS) do-floorplan
	$(call save,2_floorplan.odb,floorplan)

do-place:
	$(ORFS) do-place
	$(call save,3_place.odb,place)

do-cts:
	$(ORFS) do-cts
	$(call save,4_cts.odb,cts)

do-route:
	$(ORFS) do-route
	$(call save,5_route.odb,route)

do-final:
	rm -f $(RESULTS)/6_final.gds
	$(ORFS) do-finish
	$(ORFS) -o $(ROOT)/$(RESULTS)/6_final.def $(ROOT)/$(RESULTS)/6_final.gds
	$(call save,6_final.odb,final)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Synthesis through placement, held to the flow's own rules: every endpoint
# constrained, every constraint matching, macros legal, supplies connected.
.PHONY: ci-flow flow-check
ci-flow: place flow-check

# The timer only warns of a constraint that matches nothing or an endpoint
# left unconstrained, so its messages are counted here.
CONSTRAINT_FAULTS := not found|does nothing|missing set_(input|output)_delay|unclocked|unconstrained endpoint

flow-check:
	STAGE_ODB=$(RESULTS)/3_place.odb $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/check_flow.tcl 2>&1 | tee $(BUILD)/flow_check.log
	@! grep -E '$(CONSTRAINT_FAULTS)' $(BUILD)/flow_check.log || { echo "flow check: constraint faults above"; exit 1; }

# Slack and area of a saved stage (STAGE=place, cts, route or final).
STAGE ?= place
.PHONY: figures
figures:
	STAGE_ODB=$(RESULTS)/$(STAGE_FILE_$(STAGE)).odb STAGE_SDC=$(RESULTS)/$(STAGE_FILE_$(STAGE)).sdc \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/figures.tcl 2>&1 | tee $(BUILD)/tl1_$(STAGE).figures

STAGE_FILE_floorplan := 2_floorplan
STAGE_FILE_place     := 3_place
STAGE_FILE_cts       := 4_cts
STAGE_FILE_route     := 5_route
STAGE_FILE_final     := 6_final

.PHONY: eqcheck
eqcheck: place
	TL1_RTL='$(TL1_RTL)' $(EQUIV_RUN) $(BUILD)/tl1_place.v $(BUILD)/eqcheck

.PHONY: early
early: place
	$(SIGNOFF) run -j 4 signoff/tl1.toml --early $(BUILD)/tl1_place.def

.PHONY: floorplan-check
floorplan-check: place
	$(PYTHON) flow/scripts/check_floorplan.py --def $(BUILD)/tl1_place.def --config flow/config.mk
	$(PYTHON) tests/cases/floorplan_faults.py --def $(BUILD)/tl1_place.def

# The pin order that the floorplan placed, as handed to the neighbours.
.PHONY: pin-order
pin-order: floorplan
	cp $(BUILD)/pin_order.csv doc/pin_order.csv

.PHONY: bumps ir-floorplan
bumps: floorplan
	$(PYTHON) flow/scripts/bumps.py $(BUILD)/tl1_floorplan.def --vsrc-dir $(BUILD)/ir_floorplan

ir-floorplan: bumps
	$(PYTHON) flow/scripts/ir_floorplan.py --def $(BUILD)/tl1_floorplan.def --out $(BUILD)/ir_floorplan

.PHONY: bench
bench:
	$(SIM_RUN) design.json build/sim

.PHONY: ci
ci:
	$(SIGNOFF) run -j 4 signoff/tl1.toml --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory eqcheck
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory floorplan-check

.PHONY: signoff
# The sign-off command, then the project's own checks; a failure of the first
# does not keep the second from running.
SIGNOFF_ARGS ?=
signoff: final
	@status=0; \
	$(SIGNOFF) run -j 4 signoff/tl1.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

.PHONY: help
help:
	@echo "Stages:  make synth | floorplan | place | cts | route | final"
	@echo "Checks:  make ci | ci-flow | eqcheck | early | floorplan-check | bench | model | signoff"
	@echo "Hand-off: make views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bump map, IR) into build/views"
