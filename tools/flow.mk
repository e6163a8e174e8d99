# -----------------------------------------------------------------------------
# flow.mk    Tool commands of the tl1 flow
# -----------------------------------------------------------------------------

# Synthesis, place and route, simulation and equivalence. The rest of the
# make files reach the tools only through these variables.
SYNTH_EXE := gatesyn
PNR_EXE   := laypnr
SIM_EXE   := poppy
EQUIV_EXE := eqcheck

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR, with TL1_RTL, TL1_SDC and TL1_MACRO_LIBS.
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

# The stock flow runs on laypnr, which takes OpenROAD's commands. OpenROAD
# itself cannot read laypnr's databases, so stages are also saved as DEF.
export OPENROAD_EXE := $(shell command -v $(PNR_EXE))
PNR_RUN = $(PNR_EXE) -no_splash -exit

# The timer's settings for the hand-off Liberty models and their diagnosis
# (flow/views/timing_model.tcl, flow/views/timer_paths.tcl).
PNR_MODEL_SETTINGS := tools/model_timer.tcl

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# tools/eqcheck.py NETLIST WORK_DIR writes the reference and job, then runs
# eqcheck in WORK_DIR.
EQUIV_RUN = $(PYTHON) tools/eqcheck.py

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

SIM_RUN = $(PYTHON) tools/bench.py

# -----------------------------------------------------------------------------
# Presence
# -----------------------------------------------------------------------------

.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
