# ============================================================================
# top_eco_round2.tcl
# The patches of the top's second ECO round
# ============================================================================

# Sourced by eco.tcl (SPL_ECO_PATCH_TCL) in the top's second ECO round.
# Late port-register leaves first, since they read sign-off's arrivals
# before any change; then the corner buffers of nets that the route stage
# shorted against a lane.
set ::spl_round2_dir [file dirname [file normalize [info script]]]
source [file join $::spl_round2_dir top_eco_late_ports.tcl]
source [file join $::spl_round2_dir top_eco_edge_nets.tcl]
