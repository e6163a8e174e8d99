# -----------------------------------------------------------------------------
# parasitics.tcl    Extraction of the final layout for the hand-off
# -----------------------------------------------------------------------------

# OpenROAD's extraction from the final DEF with the platform's rules and cut
# resistances, as the sign-off run extracts the same layout. The router's own
# extraction read 10% more capacitance than that, so it is not used here.
set_thread_count $::env(VIEW_THREADS)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# -----------------------------------------------------------------------------
# Cut resistance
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
  puts "parasitics: no cut resistance in $::env(VIEW_RC_SETTINGS)"
  exit 1
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# The kit's extraction rules hold a single model, so one extraction serves
# every timing corner; make writes it once for each.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $::env(VIEW_SPEF)
