# -----------------------------------------------------------------------------
# abstract.tcl    LEF abstract and parasitics of the final layout
# -----------------------------------------------------------------------------

set_thread_count $::env(VIEW_THREADS)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Pins, supply straps and obstructions as laid out. Each routing layer in use
# is blocked over the whole block, so the top routes nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance, so they take the kit's
# figures from the platform's RC settings, which are in kilohms.
set rc_settings [open $::env(VIEW_RC_SETTINGS)]
set cuts 0
foreach line [split [read $rc_settings] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $rc_settings
if {$cuts == 0} {
  puts "abstract: no cut resistance in $::env(VIEW_RC_SETTINGS)"
  exit 1
}

# The kit's extraction rules hold a single model, so one extraction serves
# every timing corner; make writes it once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
