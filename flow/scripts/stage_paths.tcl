# -----------------------------------------------------------------------------
# stage_paths.tcl    Setup and hold path reports of a saved stage, for triage
# -----------------------------------------------------------------------------

# Run through the flow's make (target run), as the figures target runs
# flow/figures.tcl, with STAGE_ODB, STAGE_SDC and TRIAGE_OUT (a folder) set:
#   STAGE_ODB=build/flow/orfs/results/asap7/tl1/base/4_cts.odb \
#   STAGE_SDC=build/flow/orfs/results/asap7/tl1/base/4_cts.sdc TRIAGE_OUT=build/triage/cts \
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk run RUN_SCRIPT=$PWD/flow/scripts/stage_paths.tcl
# and read them with
#   python3 flow/scripts/timing_triage.py --setup build/triage/cts/setup.rpt --hold build/triage/cts/hold.rpt
# Wires are estimated from placement, as in flow/figures.tcl, and clocks are
# propagated from the clock-tree stage on. Setup is reported at the slow
# corner (SS), hold at the fast one (FF), TRIAGE_PATHS paths per path group
# (200 unless set), in ns, with the input pins so that cell and wire delay
# stand on lines of their own.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)
read_sdc $::env(STAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

if {[regexp {^[456]_} [file tail $::env(STAGE_ODB)]]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set_cmd_units -time ns
set count [expr {[info exists ::env(TRIAGE_PATHS)] ? $::env(TRIAGE_PATHS) : 200}]
file mkdir $::env(TRIAGE_OUT)
foreach {name delay corner} {setup max slow hold min fast} {
  report_checks -path_delay $delay -corner $corner -group_path_count $count -format full_clock_expanded \
    -fields {input_pins fanout cap slew} -digits 4 > $::env(TRIAGE_OUT)/$name.rpt
}
puts "stage_paths: wrote $::env(TRIAGE_OUT)/setup.rpt and hold.rpt"
