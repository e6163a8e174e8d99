# -----------------------------------------------------------------------------
# post_global_route.tcl    Slew and load limits after hold repair
# -----------------------------------------------------------------------------

# Hold repair after global routing puts its buffers in front of loads without
# checking their slew: one drove thirteen write-mask pins of a reorder macro
# and reached 0.42 ns at SS against the limit of 0.32. The limits are repaired
# once more, hold is repaired again for what that sped up, the limits a last
# time, the port buffers are checked, and the touched nets are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
estimate_parasitics -global_routing
repair_timing_helper -hold
estimate_parasitics -global_routing
repair_design_helper

# An input port whose net reaches a cell other than a buffer gets a buffer in
# front of all its loads again, held with dont_touch: the neighbours' budgets
# assume one buffer behind each port, and the repairs had hung the TAP's tdo
# register's reset pin on trst_n directly.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getIoType] != "INPUT" || [lsearch -exact {clk reg_clk tck} [$bterm getName]] >= 0 } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { ![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]] } {
      set bare 1
    }
  }
  if { $bare } {
    set inst [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer]
    set_dont_touch [get_cells [$inst getName]]
    puts "port buffer on [$bterm getName]: [$inst getName]"
  }
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_limits.rpt
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min
