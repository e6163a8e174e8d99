# -----------------------------------------------------------------------------
# post_cts.tcl    Port budgets on the built tree, then timing repair
# -----------------------------------------------------------------------------

# The constraints are read again with the tree built, so each port budget
# counts from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(TL1_FLOW_SDC)

# Leaf drivers sized so that the registers lie within 12 ps of the mean
# arrival on placement wires: routing has added up to 6 ps at either end.
source [file join [file dirname [file dirname [file normalize [info script]]]] scripts clock_balance.tcl]
clock_balance clk 12.0 3

estimate_parasitics -placement
repair_timing_helper

# Input ports that repair left driving logic get a buffer back, held with
# dont_touch so that later repair keeps it: the neighbours' budgets assume one
# buffer behind each port.
proc restore_port_buffers {} {
  set block [ord::get_db_block]
  set added {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] != "INPUT"} { continue }
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} { continue }
    if {[lsearch -exact {clk reg_clk tck} [$bterm getName]] >= 0} { continue }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} { continue }
      if {![regexp {^(BUF|INV|HB|DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]} { set bare 1 }
    }
    if {$bare} {
      set inst [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L -buffer_name port_buffer]
      lappend added [$inst getName]
      puts "port buffer on [$bterm getName]: [$inst getName]"
    }
  }
  return $added
}

foreach name [restore_port_buffers] {
  set_dont_touch [get_cells $name]
}

detailed_placement
check_placement -verbose

# The stage's own report ran before this hook, so it is written again.
report_metrics 4 "cts final"
