# ============================================================================
# report_placed.tcl
# Timing, size and threshold-voltage summary of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPL_DB)
read_sdc $::env(SPL_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

file mkdir $::env(SPL_OUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set summary [open $::env(SPL_OUT)/summary.txt w]

foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -scene $corner]
  set hold  [sta::worst_slack -min -scene $corner]
  set tns   [sta::total_negative_slack -max -scene $corner]
  puts $summary [format "%-24s %10.1f ps" "setup_wns_$corner" $setup]
  puts $summary [format "%-24s %10.1f ps" "setup_tns_$corner" $tns]
  puts $summary [format "%-24s %10.1f ps" "hold_wns_$corner"  $hold]
}

sta::redirect_file_begin $::env(SPL_OUT)/setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
sta::redirect_file_end

sta::redirect_file_begin $::env(SPL_OUT)/hold_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1
sta::redirect_file_end

sta::redirect_file_begin $::env(SPL_OUT)/endpoints.rpt
report_checks -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
  -format end -digits 1
sta::redirect_file_end

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A trial global route in this session only; its overflow lines go to the
# log, and the database is not written. Ten rounds of rip-up keep the top's
# report within minutes, so a figure read here is an upper bound.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(SPL_OUT)/congestion.rpt

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts [dict create cells 0 flops 0 clock_gates 0 buffers 0 taps 0 macros 0 lvt 0 rvt 0 slvt 0]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match BUF* $name] || [string match HB* $name]} { dict incr counts buffers }
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L  { dict incr counts lvt }
    *_ASAP7_75t_R  { dict incr counts rvt }
  }
}

set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set die       [$block getDieArea]

dict for {key value} $counts {
  puts $summary [format "%-24s %10d" $key $value]
}
puts $summary [format "%-24s %10.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $summary [format "%-24s %10.1f um2" cell_area  $cell_area]
puts $summary [format "%-24s %10.1f um2" macro_area $macro_area]
puts $summary [format "%-24s %10.1f um2" core_area  $core_area]
puts $summary [format "%-24s %10.1f %%"  utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %10.2f x %.2f um" die [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $summary

puts [exec cat $::env(SPL_OUT)/summary.txt]
