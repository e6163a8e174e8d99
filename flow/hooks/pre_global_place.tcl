# -----------------------------------------------------------------------------
# pre_global_place.tcl    Reorder channels held to a low density while placing
# -----------------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] scripts channels.tcl]
channel_blockages create
