# ============================================================================
# top_eco_round1.tcl
# The patches of the top's first ECO round
# ============================================================================

# Sourced by eco.tcl (SPL_ECO_PATCH_TCL) in the top's first ECO round, on
# sign-off's extraction of the finished top. Late port-register leaves
# first, since they read sign-off's arrivals before any change; then the
# lane-edge keep-outs and the corner buffers of nets that the route stage
# shorted against a lane. All three change the finished top, so that the
# second round repairs hold and setup on sign-off's extraction of their
# result: in run top-32, where the late-port patch ran in the second round,
# that round's hold repair judged the changed clock nets on the placement
# estimate and read -3.2 ps of hold, and sign-off's extraction of its result
# -16.5 ps.
set ::spl_round1_dir [file dirname [file normalize [info script]]]
source [file join $::spl_round1_dir top_eco_late_ports.tcl]
source [file join $::spl_round1_dir top_eco_keepouts.tcl]
source [file join $::spl_round1_dir top_eco_edge_nets.tcl]
