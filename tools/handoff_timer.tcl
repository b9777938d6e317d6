# ------------------------------------------------------------------
# handoff_timer.tcl  laypnr timer settings of the hand-off views
# ------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which the sign-off's timer does not. Paths through such
# gates then read up to 80 ps later than at sign-off, so the views are
# timed input by input.
set_joint_inputs 0
