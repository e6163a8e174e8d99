# -----------------------------------------------------------------------------
# timing_model.tcl    Liberty timing model of the block at one corner
# -----------------------------------------------------------------------------

# One corner a session: with several loaded, every model took the slow
# corner's clock-to-output.
set_thread_count $::env(VIEW_THREADS)

foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design tl1
read_spef $::env(VIEW_SPEF)

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The clock tree is built, so port budgets count from the mean arrival. The
# constraints carry no set_driving_cell, because the model would count the
# clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The timer's own settings for the model (VIEW_TIMER_SETTINGS): each input
# of a gate is timed alone, as in the block's flat timing, which the model is
# compared with.
if {![file readable $::env(VIEW_TIMER_SETTINGS)]} {
  puts "timing model: FAIL no timer settings $::env(VIEW_TIMER_SETTINGS)"
  exit 1
}
source $::env(VIEW_TIMER_SETTINGS)

# -----------------------------------------------------------------------------
# Model
# -----------------------------------------------------------------------------

write_timing_model -library_name tl1_$::env(VIEW_CORNER) -cell_name tl1 $::env(VIEW_LIBERTY)
