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
PLACE_HOOKS      ?= flow/hooks/pre_global_place.tcl flow/hooks/post_global_place.tcl flow/scripts/channels.tcl flow/scripts/gate_clones.tcl flow/scripts/scan_stitch.tcl
CTS_HOOKS        := flow/hooks/post_cts.tcl flow/scripts/clock_balance.tcl
ROUTE_HOOKS      := flow/hooks/post_global_route.tcl flow/hooks/post_detail_route.tcl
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
	$(call stage,route,$(STAMPS)/cts $(ROUTE_HOOKS) flow/config.mk tools/flow.mk)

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

# Worst setup paths at SS and hold paths at FF of a saved stage, grouped by
# start and end unit (flow/scripts/timing_triage.py); TRIAGE_SIGNOFF=1 reads
# the last sign-off run's reports instead.
.PHONY: triage
triage:
ifeq ($(TRIAGE_SIGNOFF),1)
	$(PYTHON) flow/scripts/timing_triage.py --signoff build/signoff/tl1/timing | tee build/triage_signoff.txt
else
	STAGE_ODB=$(RESULTS)/$(STAGE_FILE_$(STAGE)).odb STAGE_SDC=$(RESULTS)/$(STAGE_FILE_$(STAGE)).sdc TRIAGE_OUT=$(ROOT)/$(BUILD)/triage_$(STAGE) \
	  $(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/stage_paths.tcl > $(BUILD)/triage_$(STAGE).log 2>&1
	$(PYTHON) flow/scripts/timing_triage.py --setup $(BUILD)/triage_$(STAGE)/setup.rpt --hold $(BUILD)/triage_$(STAGE)/hold.rpt \
	  | tee $(BUILD)/triage_$(STAGE).txt
endif

STAGE_FILE_floorplan := 2_floorplan
STAGE_FILE_place     := 3_place
STAGE_FILE_cts       := 4_cts
STAGE_FILE_route     := 5_route
STAGE_FILE_final     := 6_final

.PHONY: equiv
equiv: place
	TL1_RTL='$(TL1_RTL)' $(EQUIV_RUN) $(BUILD)/tl1_place.v $(BUILD)/equiv

# The early sign-off run: its timing sessions, one a mode and corner, run
# EARLY_JOBS at a time.
EARLY_JOBS ?= 4
.PHONY: early
early: place
	$(SIGNOFF) run -j $(EARLY_JOBS) signoff/tl1.toml --early $(BUILD)/tl1_place.def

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

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------

# Pictures of a saved stage for the documents, into build/picture, drawn by
# OpenROAD's viewer without a screen. The place-and-route tool draws none, and
# OpenROAD cannot read its databases, so a stage goes over as DEF.
#   make picture             the floorplan as built: macros and keep-outs,
#                            placement density, pin groups, regions and groups
#   make congestion-picture  the router's congestion map after global routing,
#                            which the place-and-route tool writes out first
# PICTURE_STAGE names the stage's DEF; CONGESTION_ODB the database after
# global routing; the titles are the pictures' captions, which should name the
# run that made the stage; the names those of the files.
PICTURE_DIR      := build/picture
PICTURE_STAGE    ?= final
PICTURE_NAME     ?= layout_$(PICTURE_STAGE)
PICTURE_TITLE    ?= tl1, $(PICTURE_STAGE) stage
CONGESTION_ODB   ?= $(RESULTS)/5_1_grt.odb
CONGESTION_NAME  ?= congestion
CONGESTION_TITLE ?= tl1, global routing: gcells from 90% of capacity
PICTURE_RUN      := QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -threads 4 -exit

# $(call picture,MODE,DEF,NAME,TITLE,MORE SETTINGS)
define picture
mkdir -p $(PICTURE_DIR)
PICTURE_MODE=$(1) PICTURE_DEF=$(2) PICTURE_PNG=$(PICTURE_DIR)/$(3).png PICTURE_TITLE='$(4)' \
PICTURE_PIN_GROUPS=doc/pin_order.csv $(5) \
  $(PICTURE_RUN) flow/scripts/layout_picture.tcl > $(PICTURE_DIR)/$(3).log 2>&1 \
  || { grep '^picture:' $(PICTURE_DIR)/$(3).log; echo "picture: failed, see $(PICTURE_DIR)/$(3).log"; exit 1; }
grep '^picture:' $(PICTURE_DIR)/$(3).log
endef

.PHONY: picture congestion-picture
picture:
	$(call picture,layout,$(BUILD)/tl1_$(PICTURE_STAGE).def,$(PICTURE_NAME),$(PICTURE_TITLE))

congestion-picture:
	mkdir -p $(PICTURE_DIR)
	MAP_ODB=$(CONGESTION_ODB) MAP_DEF=$(PICTURE_DIR)/$(CONGESTION_NAME).def MAP_OUT=$(PICTURE_DIR)/$(CONGESTION_NAME).map \
	  $(PNR_RUN) -threads 4 flow/scripts/congestion_map.tcl > $(PICTURE_DIR)/$(CONGESTION_NAME).map.log 2>&1 \
	  || { tail -3 $(PICTURE_DIR)/$(CONGESTION_NAME).map.log; exit 1; }
	grep '^congestion map:' $(PICTURE_DIR)/$(CONGESTION_NAME).map.log
	$(call picture,congestion,$(PICTURE_DIR)/$(CONGESTION_NAME).def,$(CONGESTION_NAME),$(CONGESTION_TITLE),PICTURE_MAP=$(PICTURE_DIR)/$(CONGESTION_NAME).map)

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# make ci runs every check below in two branches side by side:
#   function  the sign-off command's lock, design, bench, coverage and mutant
#             checks, four jobs at a time
#   layout    the flow through placement and its flow check (four threads);
#             then the early sign-off run, the longest step, with
#             CI_EARLY_JOBS jobs: nine single-threaded timing sessions (in two
#             rounds with six jobs), then three audits, of which the sign-off
#             command ran two at a time with four jobs and with six;
#             once the function branch has ended, the equivalence proof (four
#             threads) and the floorplan and scan check (one) beside it
#   proofs    from the start, beside both: the proofs that a surviving
#             mutant of the memory BIST controller shows at no pin that is
#             read and that one of the pass planner shows at no port under
#             the reset rule, and their bad inputs (one thread, about nine
#             minutes)
# so that no more than ten threads run at once. Each step writes its output
# to build/ci/STEP.log, which is printed whole when the step ends, with its
# time; build/ci/times lists the steps. CI fails if any step fails, once
# every step that started has ended. A make started by a step has no job
# server, since the flow's own make must run its steps one at a time; the
# steps after placement pass -o place, so that none of them looks at the
# stages again while another runs.
CI_LOGS          := build/ci
CI_FUNCTION_JOBS := 4
CI_EARLY_JOBS    := 6

.PHONY: ci ci-function
ci-function:
	$(SIGNOFF) run -j $(CI_FUNCTION_JOBS) signoff/tl1.toml --only lock,design,bench,coverage,mutants

# $(call ci_step,NAME,MAKE ARGUMENTS)
define ci_step
( start=$$(date +%s); status=0; echo "ci: $(1) started at $$(date +%T)"; \
  $(MAKE) --no-print-directory $(2) > $(CI_LOGS)/$(1).log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  { flock 9; \
    echo "---- ci: $(1), $$seconds s, exit $$status ----"; \
    cat $(CI_LOGS)/$(1).log; \
    printf '%-10s %5d s  exit %d\n' $(1) $$seconds $$status >> $(CI_LOGS)/times; \
  } 9> $(CI_LOGS)/.print; \
  exit $$status )
endef

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); status=0; start=$$(date +%s); \
	$(call ci_step,function,ci-function) & function=$$!; \
	$(call ci_step,proofs,proofs proofs-bad) & proofs=$$!; \
	if $(call ci_step,flow,ci-flow); then \
	  $(call ci_step,early,-o place early EARLY_JOBS=$(CI_EARLY_JOBS)) & early=$$!; \
	  wait $$function || status=1; \
	  $(call ci_step,floorplan,-o place floorplan-check) & floorplan=$$!; \
	  $(call ci_step,equiv,-o place equiv) || status=1; \
	  wait $$floorplan || status=1; \
	  wait $$early || status=1; \
	else \
	  status=1; \
	  wait $$function || true; \
	fi; \
	wait $$proofs || status=1; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	cat $(CI_LOGS)/times; \
	exit $$status

.PHONY: signoff
# The sign-off command, then the project's own checks; a failure of the first
# does not keep the second from running.
# Eight checks at a time, so that the three timing audits at SS, about an
# hour each, run side by side: the release run r19 took 107 minutes at eight,
# the closing run r18 186 minutes at four. The thread count is pinned.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 8
signoff: final
	@status=0; \
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/tl1.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

.PHONY: help
help:
	@echo "Stages:  make synth | floorplan | place | cts | route | final"
	@echo "Checks:  make ci | ci-function | ci-flow | equiv | early | floorplan-check | bench | model | signoff"
	@echo "Timing:  make figures | triage STAGE=place|cts|route|final | triage TRIAGE_SIGNOFF=1"
	@echo "Hand-off: make views (GDS, LEF, Liberty, netlist, SPEF, SDC, pin order, bump map, IR) into build/views"
	@echo "          make view-timers (after views: the two timers' worst paths to the ports that the model comparison names)"
	@echo "Pictures: make picture | congestion-picture into build/picture"
