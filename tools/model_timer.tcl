# -----------------------------------------------------------------------------
# model_timer.tcl    laypnr's timer settings for the Liberty models
# -----------------------------------------------------------------------------

# Sourced by flow/views/timing_model.tcl, and by flow/views/timer_paths.tcl in
# its laypnr session, after the constraints and before any timing.
#
# laypnr by default times the inputs of a gate that carry one signal as
# switching together (set_joint_inputs 1), which shortens the early delay of
# such a gate. OpenSTA, which gives the block's flat port timing that the
# models are compared with, times each input on its own. On the r35 layout at
# SS the default made the fill_valid hold arc 10.33 ps harder than the flat
# block: the early path through the OA332x1 gate _114820_, whose inputs B1 and
# C2 both follow fill_valid, took 12.74 ps in laypnr against 33.14 ps in
# OpenSTA. Each input is timed alone here, so that the models read the block
# as its flat timing does.
set_joint_inputs 0
