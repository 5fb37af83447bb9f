# ============================================================================
# lane_abstract.tcl
# Lane LEF and one corner's Liberty for the top
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPL_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

set corner [lindex $::env(CORNERS) 0]

# A routed lane is read with its own parasitics. A placed lane (CI) has one
# clock net of thousands of sinks, which would give the model a clock
# insertion of several nanoseconds, so a trial tree is built in this
# session only and nothing is written back to the database.
if {$::env(SPL_SPEF) ne ""} {
  read_spef $::env(SPL_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SPL_SDC)
} else {
  read_sdc $::env(SPL_SDC)
  set_dont_use $::env(DONT_USE_CELLS)
  repair_clock_inverters
  clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# write_timing_model folds the clock port's driving cell into every arc of
# a built tree (about 25 ps), which the top would count a second time, so
# the clock port is driven ideally for the model.
set_drive 0 [get_ports core_clk]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name spl_lane_$corner -cell_name spl_lane \
  $::env(SPL_OUT)/spl_lane_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(SPL_OUT)/spl_lane.lef
}
