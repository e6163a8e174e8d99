# -----------------------------------------------------------------------------
# constraints.tcl    One mode's constraints written out as a standalone SDC
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEW_THREADS)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}

# Every corner is loaded, so that the register that the budgets count from is
# the one nearest the mean clock arrival at all of them.
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(VIEW_NETLIST)
link_design tl1
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(VIEW_SPEF)]
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The mode file sources the shared files and the sign-off command's helper,
# which finds that register once the tree is built. The timer then writes
# each budget with the register named, so the view sources nothing.
set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)
