# ============================================================================
# synth_clock_gates.tcl
# Maps clock-gate wrappers to ICG cells in Yosys
# ============================================================================

# The wrapper's behavioural latch would otherwise be synthesized as a latch
# and an AND gate, which the clock tree cannot treat as a gate.
techmap -map $::env(SPL_CLOCK_GATE_MAP)
hierarchy -check -top $::env(DESIGN_NAME)

select -assert-none t:spl_clock_gate
