# ============================================================================
# top_pdn.tcl
# Top power grid, M1 to M7, joining the lanes from M7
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

# M7 runs north to south over the whole die. The lanes occupy M1 to M6, so
# the M5 and M6 straps of the top stop at their edges and only M7 crosses
# them.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart by default, below the 45 nm that the
# ASAP7 rules ask, so the M6 to M7 vias get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane's supply pins are its M6 straps, which the M7 straps cross.
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells spl_lane \
  -orient {R0 MX} -halo {1.0 1.0 1.0 1.0}

add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.08 0.08}

# ----------------------------------------------------------------------------
# Sampler SRAMs
# ----------------------------------------------------------------------------

define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}

add_pdn_connect -grid srams -layers {M4 M5}
