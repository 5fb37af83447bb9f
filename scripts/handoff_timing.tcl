# ============================================================================
# handoff_timing.tcl
# One level, mode and corner timed for hand-off
# ============================================================================

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] asap7_libraries.tcl]
foreach library [asap7_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $corner] {
  read_liberty $library
}

# The top takes the lane as its abstract at the same corner
if {$level eq "spl_top"} {
  read_liberty $::env(HANDOFF_LANE_LIB)
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(HANDOFF_NETLIST)
if {![link_design $level]} {
  puts "HANDOFF FAIL: $level does not link"
  exit 1
}
read_spef $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The sign-off SDC measures the mean clock arrival at the port registers
# for its port budgets, so it is read after the parasitics and with the
# tree marked built.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

if {$::env(HANDOFF_WRITE_SDC) ne ""} {
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_WRITE_SDC)
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(HANDOFF_REPORT)
set stream [open $report w]
puts $stream "$level, mode $::env(HANDOFF_MODE), corner $corner, times in ps"
puts $stream "netlist      [file tail $::env(HANDOFF_NETLIST)]"
puts $stream "parasitics   [file tail $::env(HANDOFF_SPEF)]"
puts $stream "constraints  $::env(HANDOFF_SDC)"
if {$level eq "spl_top"} {
  puts $stream "lane view    [file tail $::env(HANDOFF_LANE_LIB)]"
}
puts $stream ""
close $stream

set fields {slew capacitance input_pin}
report_tns -max -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_delay -min_delay -recovery -removal -clock_gating_setup -clock_gating_hold \
  -max_slew -max_capacitance -max_fanout -min_pulse_width -min_period -violators -digits 1 >> $report
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay max -group_path_count 50 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 50 -format end -digits 1 >> $report

# port paths
report_checks -from [all_inputs -no_clocks] -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -from [all_inputs -no_clocks] -path_delay min -group_path_count 20 -format end -digits 1 >> $report
report_checks -to [all_outputs] -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -to [all_outputs] -path_delay min -group_path_count 20 -format end -digits 1 >> $report

report_clock_skew -digits 1 >> $report
report_parasitic_annotation >> $report

# Every endpoint's slack, for the check of the hand-off SDC
set endpoints [file rootname $report].endpoints
report_checks -path_delay max -group_path_count 1000000 -format end -digits 1 > $endpoints
report_checks -path_delay min -group_path_count 1000000 -format end -digits 1 >> $endpoints

set stream [open [file rootname $report].summary w]
puts $stream "setup_wns [format %.1f [worst_slack -max]]"
puts $stream "setup_tns [format %.1f [total_negative_slack -max]]"
puts $stream "hold_wns  [format %.1f [worst_slack -min]]"
puts $stream "hold_tns  [format %.1f [total_negative_slack -min]]"
close $stream

# ----------------------------------------------------------------------------
# Hand-off SDC against the sign-off constraints
# ----------------------------------------------------------------------------

# The report after its header, and the slack of every endpoint, must equal
# those of the same run on the sign-off constraints. Warnings are left out,
# because the sign-off SDC alone draws the timer's note that core_clk and
# host_clk have no common period.
if {$::env(HANDOFF_COMPARE) ne ""} {
  set compare [file rootname $::env(HANDOFF_COMPARE)]
  set texts {}
  foreach path [list $report $compare.rpt $endpoints $compare.endpoints] {
    set stream [open $path r]
    set text [read $stream]
    close $stream
    if {[file extension $path] eq ".rpt"} {
      set text [string range $text [string first "\n\n" $text] end]
    }
    lappend texts [lsearch -all -inline -not -regexp [split $text "\n"] {^Warning}]
  }
  if {[lindex $texts 0] ne [lindex $texts 1] || [lindex $texts 2] ne [lindex $texts 3]} {
    puts "HANDOFF FAIL: timing on $::env(HANDOFF_SDC) differs from $::env(HANDOFF_COMPARE)"
    exit 1
  }
  puts "same timing as $::env(HANDOFF_COMPARE)"
}
