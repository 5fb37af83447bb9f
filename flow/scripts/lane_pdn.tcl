# ============================================================================
# lane_pdn.tcl
# Lane power grid, M1 to M6, pins on M6
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# The M6 straps are the block's supply pins, which the top reaches from M7.
# The M5 straps stand 2.7 um apart: at 5.4 um, the rails of the cells next
# to a leaf clock buffer dropped 1.0% in run lane-05, on M1 and M2 rails
# that carry the current up to 2.7 um to the nearest M5 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every SRAM has its supply rails on M4 across its full width. In run
# lane-05 only the core grid's M5 straps, 5.4 um apart, crossed them: one
# or two straps a net over an 8.36 um register file, which dropped 1.96%
# there. The macros get M5 straps of their own 1.08 um apart, tied to the
# M4 rails below and the M6 pins above.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe  -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
