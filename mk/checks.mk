# -----------------------------------------------------------------------------
# checks.mk    Project checks beside the sign-off command
# -----------------------------------------------------------------------------

# Included by the Makefile after tools/flow.mk, whose PNR_RUN runs the
# layout tool. Every check reads build/flow (the proofs read only rtl/) and
# writes only build/checks.

PYTHON        ?= python3
CHECKS_BUILD  := build/checks
FLOW_REPORTS  := build/flow/orfs/reports/asap7/tl1/base

SCAN_NETLIST  ?= build/flow/tl1_final.v
SCAN_CHAINS   ?= $(FLOW_REPORTS)/scan_chains.txt
CAPTURE_NETLIST ?= build/flow/tl1_final.v
CAPTURE_SYNTH   ?= build/flow/synth/tl1.v
XPROP_NETLIST ?= build/flow/synth/tl1.v
VT_NETLIST    ?= build/flow/tl1_final.v
CLOCK_DEF     ?= build/flow/tl1_final.def
CLOCK_SPEF    ?= build/flow/orfs/results/asap7/tl1/base/6_final.spef
CLOCK_SDC     ?= flow/constraints/tl1_func.sdc

# The tree's own skew bound in the flow settings
CLOCK_SKEW_PS        ?= $(shell sed -n 's/^export CTS_ARGS.*-max_skew \([0-9.]*\).*/\1/p' flow/config.mk)

.PHONY: checks check-scan check-capture check-xprop check-vt check-clocks proofs checks-bad
checks: check-scan check-capture check-xprop check-vt check-clocks proofs

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-scan:
	$(PYTHON) tools/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/scan

check-capture:
	$(PYTHON) tools/scan_capture.py $(CAPTURE_NETLIST) $(CAPTURE_SYNTH) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_BUILD)/capture

check-xprop:
	$(PYTHON) tools/xprop.py --out $(CHECKS_BUILD)/xprop
	$(PYTHON) tools/xprop.py --netlist $(XPROP_NETLIST) --out $(CHECKS_BUILD)/xprop_netlist

check-vt:
	$(PYTHON) signoff/scripts/vt_mix.py $(VT_NETLIST)

# $(call clock_tree,SKEW LIMIT,LOG)
define clock_tree
( mkdir -p $(CHECKS_BUILD)/clocks; status=0; \
  CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_SKEW_PS=$(1) \
    $(PNR_RUN) -threads 4 signoff/scripts/clock_tree.tcl > $(2) 2>&1 || status=$$?; \
  grep -E '^clocks?[: ]' $(2); \
  exit $$status )
endef

check-clocks:
	@test -n "$(CLOCK_SKEW_PS)" || { echo "check-clocks: no -max_skew in flow/config.mk"; exit 1; }
	@$(call clock_tree,$(CLOCK_SKEW_PS),$(CHECKS_BUILD)/clocks/clocks.log)

# A surviving mutant of the memory BIST controller (the operation count runs
# on once the test has finished) changes only the macros' write data while
# they are not written: proved from reset, with write data counted only
# under its enable.
#
# Mutant 100 of the mutation check's third draw (P's quad valid flag without
# its reset) under the interface's reset rule: rst_n low for at least four clk
# cycles, the length in scan shift, where clk runs at the reg_clk rate (forty
# in functional mode). The kept registers are P's, the core reset
# synchronizer's and the three valid flags that feed P. The lemma's search
# takes about 14 s; the port step's, after merging the registers that
# induction shows equal and then the nodes that SAT shows equal, about 25 s.
# The whole proof takes about 2 minutes on an idle machine, most of it in
# building the graphs.
RESET_RULE_KEEP := --keep '^u_core_reset\.' --keep '^u_back\.u_pass_plan\.' \
  --keep '^u_front\.u_alloc\.a_valid$$' --keep '^u_front\.u_wait_store\.pick_valid$$' \
  --keep '^u_front\.u_fill\.fill_write_next$$' --reset-only '^u_back\.u_pass_plan\.quad_valid$$'

# Mutant 23 of the draw --seed 2 (the first stage of u_core_reset_reg, the
# reg_clk copy of the core reset, without its reset) on both clocks: each copy
# keeps its reset synchronizers, register bridge and register file, cuts every
# other instance into shared inputs and compared pins, and compares reg_ack,
# reg_rdata, the policy bit and every other pin toward the core in every step.
# Clock edges are free under the rules: a clk edge in each reg_clk period
# (Adamant-TL1 Specification, section 2.1: clk at 1 GHz, at the reg_clk rate
# in scan shift); rst_n low from the start and each time for at least three
# reg_clk edges, which four reg_clk cycles hold even when their ends fall on
# edges (Adamant-TL1 Interface Specification, section 8); scan_mode changing
# only while rst_n is low (section 8.4). reg_rst_n and every other input are
# free. Each register starts at any value, the same in both copies except the
# mutated stage1, which starts at a value of its own. The proof took 8 to
# 11 s in four runs, most of it ABC's search.
REGISTER_PATH_ARGS := --free-init '^u_core_reset_reg\.stage1$$'

proofs:
	$(PYTHON) tests/proofs/prove_change.py tests/proofs/mbist_operation_after_finish.patch \
	  --out $(CHECKS_BUILD)/proofs/mbist_operation_after_finish
	$(PYTHON) tests/proofs/prove_reset_rule.py tests/proofs/pass_plan_quad_valid_reset.patch \
	  $(RESET_RULE_KEEP) --timeout 600 --out $(CHECKS_BUILD)/proofs/pass_plan_quad_valid_reset
	$(PYTHON) tests/proofs/prove_register_path.py tests/proofs/core_reset_reg_stage1_reset.patch \
	  $(REGISTER_PATH_ARGS) --timeout 600 --out $(CHECKS_BUILD)/proofs/core_reset_reg_stage1_reset

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Each check must fail on its bad input, with its own message.
checks-bad:
	$(PYTHON) tests/cases/scan_faults.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/scan_faults
	rm -rf $(CHECKS_BUILD)/xprop_bad
	mkdir -p $(CHECKS_BUILD)/xprop_bad
	cp -r rtl $(CHECKS_BUILD)/xprop_bad/rtl
	patch -s -d $(CHECKS_BUILD)/xprop_bad -p1 < tests/cases/xprop_lost_reset.patch
	! $(PYTHON) tools/xprop.py --rtl $(CHECKS_BUILD)/xprop_bad/rtl --out $(CHECKS_BUILD)/xprop_bad > $(CHECKS_BUILD)/xprop_bad.log 2>&1
	grep 'fill_ready is unknown' $(CHECKS_BUILD)/xprop_bad.log | head -1
	! $(PYTHON) signoff/scripts/vt_mix.py tests/cases/vt_over_limit.v > $(CHECKS_BUILD)/vt_bad.log 2>&1
	grep 'vt: FAIL' $(CHECKS_BUILD)/vt_bad.log
	! $(call clock_tree,1,$(CHECKS_BUILD)/clocks/clocks_bad.log) > /dev/null
	grep 'FAIL, skew' $(CHECKS_BUILD)/clocks/clocks_bad.log
	! $(EQUIV_RUN) --copies-only tests/cases/gate_copy_bad.v > $(CHECKS_BUILD)/gate_copy_bad.log 2>&1
	grep 'has ENA from en_b' $(CHECKS_BUILD)/gate_copy_bad.log
	! $(PYTHON) flow/scripts/timing_triage.py --hold tests/cases/timing_triage_bad.rpt > $(CHECKS_BUILD)/triage_bad.log 2>&1
	grep 'timing_triage: FAIL: tests/cases/timing_triage_bad.rpt:23:' $(CHECKS_BUILD)/triage_bad.log
	mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) flow/views/compare_model.py --corner slow --liberty tests/cases/model_arcs_bad.lib \
	  --flat tests/cases/model_arcs_flat.tsv --sdc flow/constraints/tl1_clocks.sdc > $(CHECKS_BUILD)/model_arcs_bad.log 2>&1
	grep 'FAIL req_valid: setup from clk rise (rise) is 90.30 ps' $(CHECKS_BUILD)/model_arcs_bad.log
	grep 'FAIL port tex_ready has no arc in the model' $(CHECKS_BUILD)/model_arcs_bad.log
	! $(PYTHON) flow/views/model_margin.py apply tests/cases/model_arcs_bad.lib --margins tests/cases/model_margins_bad.csv \
	  --corner slow -o $(CHECKS_BUILD)/model_margins_bad.lib > $(CHECKS_BUILD)/model_margins_bad.log 2>&1
	grep 'margins: FAIL tests/cases/model_arcs_bad.lib: no late arc of tex_ready from clk rise (rise)' \
	  $(CHECKS_BUILD)/model_margins_bad.log
	! $(PYTHON) flow/views/timer_paths.py tests/cases/timer_paths_bad.txt tests/cases/timer_paths_bad.txt \
	  > $(CHECKS_BUILD)/timer_paths_bad.log 2>&1
	grep 'timer paths: FAIL tests/cases/timer_paths_bad.txt:33: the path tex_valid max rise has no stages' \
	  $(CHECKS_BUILD)/timer_paths_bad.log
	rm -rf $(CHECKS_BUILD)/capture_bad
	mkdir -p $(CHECKS_BUILD)/capture_bad
	$(PYTHON) tests/cases/capture_fault.py $(CAPTURE_NETLIST) $(CAPTURE_SYNTH) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_BUILD)/capture_bad/tl1_final_fault.v > $(CHECKS_BUILD)/capture_bad/fault.txt
	! $(PYTHON) tools/scan_capture.py $(CHECKS_BUILD)/capture_bad/tl1_final_fault.v $(CAPTURE_SYNTH) \
	  --chains $(SCAN_CHAINS) --patterns clk --out $(CHECKS_BUILD)/capture_bad > $(CHECKS_BUILD)/capture_bad/check.log 2>&1
	grep 'capture: FAIL, [1-9][0-9]* of [0-9]* compared flops differ' $(CHECKS_BUILD)/capture_bad/check.log
	flop=$$(sed -n 's/^capture fault: .*, drives D of //p' $(CHECKS_BUILD)/capture_bad/fault.txt); \
	  test -n "$$flop" && grep -F " $$flop: " $(CHECKS_BUILD)/capture_bad/mismatches.txt
	$(MAKE) --no-print-directory proofs-bad
	@echo "checks-bad: every check failed on its bad input"

# The same change with every pin counted in every cycle must fail: the
# changed write data reaches the idle macros' pins after the test ends. So
# must mutant 100 of the third draw with a core reset of one clk edge, which
# scan mode allows, in the lemma; and, in the port step, a change of P's bank
# stall event that leaves every register of P as it is. So must mutant 23 of
# the draw --seed 2 with a core reset of two reg_clk edges, and a reg_clk
# copy of the core reset that releases one edge late, at reg_ack.
.PHONY: proofs-bad
proofs-bad:
	mkdir -p $(CHECKS_BUILD)
	! $(PYTHON) tests/proofs/prove_change.py tests/proofs/mbist_operation_after_finish.patch --unmasked \
	  --out $(CHECKS_BUILD)/proofs/unmasked > $(CHECKS_BUILD)/proofs_bad.log 2>&1
	grep 'proof: FAIL: mbist_operation_after_finish.patch shows at the pins in frame [0-9]* after reset (every pin' \
	  $(CHECKS_BUILD)/proofs_bad.log
	! $(PYTHON) tests/proofs/prove_reset_rule.py tests/proofs/pass_plan_quad_valid_reset.patch \
	  $(RESET_RULE_KEEP) --reset-cycles 1 --out $(CHECKS_BUILD)/proofs/one_edge_reset \
	  > $(CHECKS_BUILD)/proof_reset_rule_bad.log 2>&1
	grep 'proof: FAIL: pass_plan_quad_valid_reset.patch: a kept register differs in frame [0-9]* (the lemma fails)' \
	  $(CHECKS_BUILD)/proof_reset_rule_bad.log
	! $(PYTHON) tests/proofs/prove_reset_rule.py tests/proofs/pass_plan_stall_term_dropped.patch \
	  $(RESET_RULE_KEEP) --out $(CHECKS_BUILD)/proofs/stall_term_dropped \
	  > $(CHECKS_BUILD)/proof_ports_bad.log 2>&1
	grep 'proof: FAIL: pass_plan_stall_term_dropped.patch shows at a port in frame [0-9]*, rst_n low' \
	  $(CHECKS_BUILD)/proof_ports_bad.log
	! $(PYTHON) tests/proofs/prove_register_path.py tests/proofs/core_reset_reg_stage1_reset.patch \
	  $(REGISTER_PATH_ARGS) --reset-edges 2 --out $(CHECKS_BUILD)/proofs/register_path_two_edges \
	  > $(CHECKS_BUILD)/proof_register_path_bad.log 2>&1
	grep 'proof: FAIL: core_reset_reg_stage1_reset.patch shows at reg_ack in frame [0-9]*, rst_n low for at least 2 reg_clk' \
	  $(CHECKS_BUILD)/proof_register_path_bad.log
	! $(PYTHON) tests/proofs/prove_register_path.py tests/proofs/core_reset_reg_late_release.patch \
	  $(REGISTER_PATH_ARGS) --out $(CHECKS_BUILD)/proofs/register_path_late_release \
	  > $(CHECKS_BUILD)/proof_register_path_late.log 2>&1
	grep 'proof: FAIL: core_reset_reg_late_release.patch shows at reg_ack in frame [0-9]*, rst_n low for at least 3 reg_clk' \
	  $(CHECKS_BUILD)/proof_register_path_late.log
