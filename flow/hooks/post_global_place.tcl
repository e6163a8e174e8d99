# -----------------------------------------------------------------------------
# post_global_place.tcl    Channel blockages off, clock gate copies, then scan chains
# -----------------------------------------------------------------------------

set scripts [file join [file dirname [file dirname [file normalize [info script]]]] scripts]
source [file join $scripts channels.tcl]
channel_blockages remove
source [file join $scripts gate_clones.tcl]
source [file join $scripts scan_stitch.tcl]
