# -----------------------------------------------------------------------------
# views.mk    Hand-off views of the final layout
# -----------------------------------------------------------------------------

# Included by the Makefile after tools/flow.mk. Every view is built from
# build/flow and written to build/views; each is then read back once. The pin
# order and the bump map are regenerated into doc/, where they are committed.

VIEWS        := build/views
VIEW_LOGS    := $(VIEWS)/logs
VIEW_WORK    := $(VIEWS)/work
VIEW_DEF     := build/flow/tl1_final.def
VIEW_NETLIST := build/flow/tl1_final.v
VIEW_GDS     := build/flow/orfs/results/asap7/tl1/base/6_final.gds
VIEW_MODES   := func shift mbist
VIEW_CORNERS := slow typ fast
VIEW_DOCS    := doc/pin_order.csv doc/bump_map.txt
VIEW_THREADS ?= 3

# The sign-off run of the final layout, or else that of its layout checks
IR_REPORTS   := build/signoff/tl1/report.json build/signoff/tl1_layout/report.json

# The sign-off run's extraction of the final layout, one file a corner
SIGNOFF_SPEFS := $(addprefix build/signoff/tl1/parasitics/,SS.spef TT.spef FF.spef)

# The platform's files as the flow's make sets them
platform = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

VIEW_LEFS       = $(call platform,TECH_LEF) $(call platform,SC_LEF) $(call platform,ADDITIONAL_LEFS)
VIEW_LIBS_slow  = $(call platform,WC_NLDM_LIB_FILES) $(MACRO_LIBS)
VIEW_LIBS_typ   = $(call platform,TC_NLDM_LIB_FILES) $(MACRO_LIBS)
VIEW_LIBS_fast  = $(call platform,BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# $(call corner_libs,CORNER) in a recipe's shell loop
corner_libs = $$(case $(1) in slow) echo "$(VIEW_LIBS_slow)";; typ) echo "$(VIEW_LIBS_typ)";; fast) echo "$(VIEW_LIBS_fast)";; esac)

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

.PHONY: views view-documents view-files view-abstract view-constraints view-models view-timing view-ir view-checks
views: final
	$(MAKE) --no-print-directory view-documents
	$(MAKE) --no-print-directory view-files view-abstract view-constraints view-models view-timing view-ir
	$(MAKE) --no-print-directory view-checks

# The pin order and bump map, written afresh from the floorplan by their own
# targets, so that the committed documents can be compared with them.
view-documents: pin-order bumps

view-files:
	rm -rf $(VIEWS)
	mkdir -p $(VIEW_LOGS) $(VIEW_WORK)
	cp $(VIEW_GDS) $(VIEWS)/tl1.gds
	cp $(VIEW_NETLIST) $(VIEWS)/tl1.v
	cp $(VIEW_DOCS) $(VIEWS)/
	$(PYTHON) flow/views/sdc_copy.py flow/constraints/tl1_func.sdc --drop set_driving_cell -o $(VIEW_WORK)/tl1_model.sdc

# The abstract comes from the router. The parasitics are OpenROAD's extraction
# with the platform's rules and cut resistances, which is the one that the
# sign-off run makes of the same layout; the router's own extraction read 10%
# more capacitance. The rules hold a single RC model, so one extraction is
# written for every corner, each file with a note that says so.
view-abstract:
	VIEW_THREADS=$(VIEW_THREADS) VIEW_LEFS='$(VIEW_LEFS)' VIEW_DEF=$(VIEW_DEF) VIEW_LEF=$(VIEWS)/tl1.lef \
	  $(PNR_RUN) flow/views/abstract.tcl > $(VIEW_LOGS)/abstract.log 2>&1
	VIEW_THREADS=$(VIEW_THREADS) VIEW_LEFS='$(VIEW_LEFS)' VIEW_DEF=$(VIEW_DEF) \
	VIEW_RC_RULES=$(call platform,RCX_RULES) VIEW_RC_SETTINGS=$(call platform,SET_RC_TCL) \
	VIEW_SPEF=$(VIEW_WORK)/tl1_extracted.spef \
	  openroad -no_splash -exit flow/views/parasitics.tcl > $(VIEW_LOGS)/parasitics.log 2>&1
	for corner in $(VIEW_CORNERS); do \
	  { echo "// Parasitics of tl1 for the $$corner corner, extracted by OpenROAD from $(VIEW_DEF)"; \
	    echo "// with the platform's extraction rules and cut resistances, as the sign-off run"; \
	    echo "// extracts the same layout. The kit's extraction rules hold one RC model, so the"; \
	    echo "// files of the slow, typ and fast corners hold the same extraction and differ only"; \
	    echo "// in these lines."; \
	    cat $(VIEW_WORK)/tl1_extracted.spef; } > $(VIEWS)/tl1_$$corner.spef; \
	done
	rm $(VIEW_WORK)/tl1_extracted.spef

# Each mode's constraints as the timer holds them on the final netlist, with
# every corner and its parasitics loaded, one session a mode
view-constraints:
	for mode in $(VIEW_MODES); do \
	  VIEW_THREADS=$(VIEW_THREADS) VIEW_LEFS='$(VIEW_LEFS)' VIEW_CORNERS='$(VIEW_CORNERS)' \
	  VIEW_LIBS_slow='$(VIEW_LIBS_slow)' VIEW_LIBS_typ='$(VIEW_LIBS_typ)' VIEW_LIBS_fast='$(VIEW_LIBS_fast)' \
	  VIEW_NETLIST=$(VIEWS)/tl1.v VIEW_SPEF=$(VIEWS)/tl1_CORNER.spef \
	  VIEW_MODE_SDC=flow/constraints/tl1_$$mode.sdc VIEW_SDC=$(VIEWS)/tl1_$$mode.sdc \
	    openroad -no_splash -exit flow/views/constraints.tcl > $(VIEW_LOGS)/constraints_$$mode.log 2>&1 \
	    || { tail -3 $(VIEW_LOGS)/constraints_$$mode.log; exit 1; }; \
	done

# One session a corner, with the timer's settings of PNR_MODEL_SETTINGS. The
# model as the router's timer writes it stays in the work folder; the view is
# that model with the margins of flow/views/model_margins.csv on the arcs that
# the timer makes easier than the block (Adamant-TL1 Integration Notes,
# section 8.1).
VIEW_MARGINS := flow/views/model_margins.csv
view-models:
	for corner in $(VIEW_CORNERS); do \
	  VIEW_THREADS=$(VIEW_THREADS) VIEW_LIBS="$(call corner_libs,$$corner)" VIEW_NETLIST=$(VIEW_NETLIST) \
	  VIEW_SPEF=$(VIEWS)/tl1_$$corner.spef VIEW_SDC=$(VIEW_WORK)/tl1_model.sdc VIEW_CORNER=$$corner \
	  VIEW_LIBERTY=$(VIEW_WORK)/tl1_$${corner}_written.lib VIEW_TIMER_SETTINGS=$(PNR_MODEL_SETTINGS) \
	    $(PNR_RUN) flow/views/timing_model.tcl > $(VIEW_LOGS)/timing_model_$$corner.log 2>&1 \
	    || { tail -3 $(VIEW_LOGS)/timing_model_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/views/model_margin.py apply $(VIEW_WORK)/tl1_$${corner}_written.lib --margins $(VIEW_MARGINS) \
	    --corner $$corner -o $(VIEWS)/tl1_$$corner.lib > $(VIEW_LOGS)/model_margin_$$corner.log 2>&1 \
	    || { cat $(VIEW_LOGS)/model_margin_$$corner.log; exit 1; }; \
	done

# After `make views`: the models as written compared with the block, every
# arc listed, and the margins table measured from them afresh. The table is
# committed; regenerate it only after a change of the layout or the tools,
# and name the run in VIEW_MARGIN_RUN.
VIEW_MARGIN_RUN ?= make view-margins on the layout of the build
.PHONY: view-margins
view-margins:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(PYTHON) flow/views/compare_model.py --corner $$corner --liberty $(VIEW_WORK)/tl1_$${corner}_written.lib \
	    --flat $(VIEW_WORK)/flat_$$corner.tsv --sdc $(VIEW_WORK)/tl1_model.sdc \
	    -o $(VIEW_WORK)/written_arcs_$$corner.txt --arcs $(VIEW_WORK)/written_arcs_$$corner.tsv \
	    > $(VIEW_LOGS)/written_model_$$corner.log 2>&1 || :; \
	  grep -h -e '^MODEL' -e '^Arcs easier' $(VIEW_WORK)/written_arcs_$$corner.txt || status=1; \
	  test -s $(VIEW_WORK)/written_arcs_$$corner.tsv || status=1; \
	done; \
	$(PYTHON) flow/views/model_margin.py measure --source '$(VIEW_MARGIN_RUN)' -o $(VIEW_MARGINS) \
	  $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_WORK)/written_arcs_$(corner).tsv) || status=1; \
	exit $$status

# The block's own timing at its ports, from the same netlist, parasitics and
# constraints as the model, one session a corner
view-timing:
	for corner in $(VIEW_CORNERS); do \
	  VIEW_LIBS="$(call corner_libs,$$corner)" VIEW_NETLIST=$(VIEWS)/tl1.v VIEW_SPEF=$(VIEWS)/tl1_$$corner.spef \
	  VIEW_SDC=$(VIEW_WORK)/tl1_model.sdc VIEW_CORNER=$$corner VIEW_FLAT=$(VIEW_WORK)/flat_$$corner.tsv \
	    sta -no_splash -threads $(VIEW_THREADS) -exit flow/views/port_timing.tcl > $(VIEW_LOGS)/port_timing_$$corner.log 2>&1 \
	    || { tail -3 $(VIEW_LOGS)/port_timing_$$corner.log; exit 1; }; \
	done

# The worst paths to the ports that the model comparison names, in the
# sign-off timer and in the router's timer that writes the models, side by
# side; a diagnosis after `make views`, not one of its checks. VIEW_RESIZE,
# pairs of instance and cell, resizes cells in both sessions on the same
# parasitics, to judge a change of drive before it is made in the layout.
VIEW_PROBE_PORTS ?= tex_valid fill_ready
VIEW_RESIZE      ?=
.PHONY: view-timers
view-timers:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  export VIEW_LIBS="$(call corner_libs,$$corner)" VIEW_NETLIST=$(VIEWS)/tl1.v VIEW_SPEF=$(VIEWS)/tl1_$$corner.spef \
	    VIEW_SDC=$(VIEW_WORK)/tl1_model.sdc VIEW_CORNER=$$corner VIEW_PROBE_PORTS='$(VIEW_PROBE_PORTS)' VIEW_RESIZE='$(VIEW_RESIZE)'; \
	  VIEW_TIMER=sign-off VIEW_PATHS=$(VIEW_WORK)/paths_signoff_$$corner.txt \
	    sta -no_splash -threads 1 -exit flow/views/timer_paths.tcl > $(VIEW_LOGS)/paths_signoff_$$corner.log 2>&1 & signoff=$$!; \
	  VIEW_TIMER=router VIEW_PATHS=$(VIEW_WORK)/paths_router_$$corner.txt VIEW_TIMER_SETTINGS=$(PNR_MODEL_SETTINGS) \
	    $(PNR_RUN) flow/views/timer_paths.tcl > $(VIEW_LOGS)/paths_router_$$corner.log 2>&1 & router=$$!; \
	  wait $$signoff || status=1; wait $$router || status=1; \
	  $(PYTHON) flow/views/timer_paths.py $(VIEW_WORK)/paths_signoff_$$corner.txt $(VIEW_WORK)/paths_router_$$corner.txt \
	    -o $(VIEWS)/timer_paths_$$corner.txt || status=1; \
	done; \
	exit $$status

view-ir:
	$(PYTHON) flow/views/ir_report.py $(IR_REPORTS) --def $(VIEW_DEF) -o $(VIEWS)/tl1_ir.txt

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Every check runs, and any failure fails the target. Each read-back prints
# its VIEW CHECK lines, which also go into the views' README.
view-checks:
	@status=0; \
	VIEW_TECH_LEF=$(call platform,TECH_LEF) VIEW_LEF=$(VIEWS)/tl1.lef VIEW_DEF=$(VIEW_DEF) \
	VIEW_PIN_ORDER=$(VIEWS)/pin_order.csv VIEW_BUMP_MAP=$(VIEWS)/bump_map.txt \
	  openroad -no_splash -exit flow/views/check_abstract.tcl > $(VIEW_LOGS)/check_abstract.log 2>&1 || status=1; \
	$(PYTHON) flow/views/check_gds.py $(VIEWS)/tl1.gds --def $(VIEW_DEF) > $(VIEW_LOGS)/check_gds.log 2>&1 || status=1; \
	VIEW_LIBS='$(VIEW_LIBS_typ)' VIEW_NETLIST=$(VIEWS)/tl1.v VIEW_SPEF=$(VIEWS)/tl1_typ.spef VIEW_PORTS=$(VIEW_WORK)/ports.txt \
	  sta -no_splash -threads $(VIEW_THREADS) -exit flow/views/check_parasitics.tcl > $(VIEW_LOGS)/check_parasitics.log 2>&1 || status=1; \
	$(PYTHON) flow/views/check_spef_corners.py $(addprefix $(VIEWS)/tl1_,$(addsuffix .spef,$(VIEW_CORNERS))) \
	  $(addprefix --reference ,$(SIGNOFF_SPEFS)) \
	  > $(VIEW_LOGS)/check_spef_corners.log 2>&1 || status=1; \
	for mode in $(VIEW_MODES); do \
	  VIEW_LIBS='$(VIEW_LIBS_typ)' VIEW_NETLIST=$(VIEWS)/tl1.v VIEW_SPEF=$(VIEWS)/tl1_typ.spef \
	  VIEW_SDC=$(VIEWS)/tl1_$$mode.sdc VIEW_MODE=$$mode VIEW_ROUND_TRIP=$(VIEW_WORK)/round_trip_$$mode.sdc \
	    sta -no_splash -threads $(VIEW_THREADS) -exit flow/views/check_sdc.tcl > $(VIEW_LOGS)/check_sdc_$$mode.log 2>&1 || status=1; \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  VIEW_LIBERTY=$(VIEWS)/tl1_$$corner.lib VIEW_CORNER=$$corner VIEW_PORTS=$(VIEW_WORK)/ports.txt \
	    sta -no_splash -exit flow/views/check_liberty.tcl > $(VIEW_LOGS)/check_liberty_$$corner.log 2>&1 || status=1; \
	  $(PYTHON) flow/views/compare_model.py --corner $$corner --liberty $(VIEWS)/tl1_$$corner.lib \
	    --flat $(VIEW_WORK)/flat_$$corner.tsv --sdc $(VIEW_WORK)/tl1_model.sdc -o $(VIEWS)/model_arcs_$$corner.txt \
	    --arcs $(VIEW_WORK)/model_arcs_$$corner.tsv > $(VIEW_LOGS)/check_model_$$corner.log 2>&1 || status=1; \
	done; \
	$(PYTHON) flow/views/ir_report.py --check $(VIEWS)/tl1_ir.txt --def $(VIEW_DEF) > $(VIEW_LOGS)/check_ir.log 2>&1 || status=1; \
	{ git diff --quiet -- $(VIEW_DOCS) && echo "VIEW CHECK documents: $(VIEW_DOCS) as generated equal the committed ones"; } \
	  > $(VIEW_LOGS)/check_documents.log 2>&1 \
	  || { echo "VIEW CHECK documents: FAIL $(VIEW_DOCS) as generated differ from the committed ones" >> $(VIEW_LOGS)/check_documents.log; status=1; }; \
	for document in $(VIEW_DOCS); do \
	  head -1 $$document | grep -qi 'generated by flow/' \
	    || { echo "VIEW CHECK documents: FAIL $$document does not name its generator" >> $(VIEW_LOGS)/check_documents.log; status=1; }; \
	done; \
	grep -h -e 'VIEW CHECK' -e '^MODEL ' $(VIEW_LOGS)/check_*.log || status=1; \
	for log in $(VIEW_LOGS)/check_*.log; do \
	  grep -q -e 'VIEW CHECK' -e '^MODEL ' $$log || { echo "VIEW CHECK: FAIL $$log has no verdict"; status=1; }; \
	done; \
	$(PYTHON) flow/views/readme.py $(VIEWS) --logs $(VIEW_LOGS) -o $(VIEWS)/README.txt || status=1; \
	ls -l $(VIEWS); \
	exit $$status
