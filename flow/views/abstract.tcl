# -----------------------------------------------------------------------------
# abstract.tcl    LEF abstract of the final layout
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEW_THREADS)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# Pins, supply straps and obstructions as laid out. Each routing layer in use
# is blocked over the whole block, so the top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
