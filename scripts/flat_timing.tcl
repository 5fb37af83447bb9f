# ============================================================================
# flat_timing.tcl
# Flat timing of the top with its lane netlists
# ============================================================================

set started [clock seconds]
set stage_start $started
set stage_times {}

proc stage_done {name} {
  set now [clock seconds]
  lappend ::stage_times $name [expr {$now - $::stage_start}]
  set ::stage_start $now
}

proc stop {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  if {$default eq ""} {
    stop "setting $name is not given"
  }
  return $default
}

proc need_file {what path} {
  if {![file isfile $path]} {
    stop "$what $path not found"
  }
  if {[file size $path] == 0} {
    stop "$what $path is empty"
  }
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set level      [setting FLAT_LEVEL]
set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set sdc        [setting FLAT_SDC]
set out        [setting FLAT_OUT]
set lane_spef  [setting FLAT_LANE_SPEF none]
set top_spef   [setting FLAT_TOP_SPEF none]
set no_spef    [setting FLAT_NO_SPEF 0]
set lanes      [setting FLAT_LANES "u_lane0 u_lane1 u_lane2 u_lane3"]
set threads    [setting FLAT_THREADS 1]

if {$level ni {top lane}} {
  stop "FLAT_LEVEL must be top or lane, not '$level'"
}
if {$mode ni {func shift}} {
  stop "FLAT_MODE must be func or shift, not '$mode'"
}

switch -- $corner {
  slow    { set process SS }
  fast    { set process FF }
  default { stop "FLAT_CORNER must be slow or fast, not '$corner'" }
}

set lane_netlist [setting FLAT_LANE_NETLIST]
need_file "lane netlist" $lane_netlist
if {$level eq "top"} {
  set top_netlist [setting FLAT_TOP_NETLIST]
  need_file "top netlist" $top_netlist
}
need_file "constraints" $sdc
file mkdir $out

if {$no_spef} {
  puts "**********************************************************************"
  puts "** FLAT_NO_SPEF is set: no parasitics are read. The wires have no"
  puts "** delay, so these figures are for script development only and"
  puts "** must never be reported as timing results."
  puts "**********************************************************************"
} else {
  need_file "lane SPEF" $lane_spef
  if {$level eq "top"} {
    need_file "top SPEF" $top_spef
  }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] asap7_libraries.tcl]
set libraries [asap7_libraries [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM $process]

foreach library $libraries {
  need_file "Liberty" $library
  if {[catch {read_liberty $library} message]} {
    stop "cannot read $library: $message"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if {$level eq "top"} {
  set design spl_top
  read_verilog $top_netlist
} else {
  set design spl_lane
}
read_verilog $lane_netlist

sta::redirect_string_begin
set linked [catch {link_design $design} message]
set link_log [sta::redirect_string_end]
if {$linked != 0 || $message != 1} {
  stop "link of $design failed: $message"
}
sta::set_thread_count $threads
set fh [open $out/link.log w]
puts -nonewline $fh $link_log
close $fh

stage_done link

# The link only warns of a missing cell or module, which then becomes a
# black box, and of a port that a module does not have. Every warning fails.
set link_warnings [regexp -all -line {^Warning} $link_log]
if {$link_warnings > 0} {
  puts [join [lrange [split $link_log "\n"] 0 4] "\n"]
  stop "link of $design gave $link_warnings warnings (see $out/link.log)"
}

set leaf_cells 0
set unbound {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr leaf_cells
  if {[get_property $cell liberty_cell] eq "NULL"} {
    lappend unbound [get_full_name $cell]
  }
}
if {[llength $unbound] > 0} {
  stop "[llength $unbound] cells have no Liberty cell, first [lindex $unbound 0]"
}
if {$leaf_cells == 0} {
  stop "$design has no cells"
}

# Each lane instance must be linked to the lane netlist, not to a view
if {$level eq "top"} {
  set found {}
  foreach cell [get_cells -filter "ref_name == spl_lane" *] {
    lappend found [get_full_name $cell]
  }
  if {[lsort $found] ne [lsort $lanes]} {
    stop "lane instances are '[lsort $found]', expected '[lsort $lanes]'"
  }
  foreach lane $lanes {
    if {![get_property [get_cells $lane] is_hierarchical]} {
      stop "$lane is a leaf cell, so the lane netlist is not linked"
    }
  }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

proc spef_design {path} {
  set fh [open $path r]
  set name ""
  for {set line 0} {$line < 40 && [gets $fh text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $text -> name]} break
  }
  close $fh
  return $name
}

proc load_count {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "unannotated driver $name is not in the netlist"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    set term [$pin term]
    if {$term eq "NULL"} {
      return 0
    }
    set net [$term net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  return $loads
}

proc read_parasitics {path design {instance ""}} {
  set options {}
  set target $design
  if {$instance ne ""} {
    set options [list -path $instance]
    set target $instance
  }
  set named [spef_design $path]
  if {$named ne $design} {
    stop "$path is for design '$named', expected '$design'"
  }
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$options $path} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    stop "cannot read $path: $message"
  }

  # A net or pin that the netlist lacks is only a warning
  set warnings [regexp -all -line {^Warning} $log]
  if {$warnings > 0} {
    puts [join [lrange [split $log "\n"] 0 4] "\n"]
    stop "$path gave $warnings warnings when read for $target"
  }
}

# The top is read first. A boundary net is then joined to the lane part of
# it as each lane is read, and reading the top again would undo the join.
if {!$no_spef} {
  if {$level eq "top"} {
    read_parasitics $top_spef spl_top
    foreach lane $lanes {
      read_parasitics $lane_spef spl_lane $lane
    }
  } else {
    read_parasitics $lane_spef spl_lane
  }
  stage_done spef

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set fh [open $out/annotation.rpt w]
  puts -nonewline $fh $annotation
  close $fh
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "cannot parse the parasitic annotation report (see $out/annotation.rpt)"
  }

  # A driver whose net has no load, such as an unused input port, has
  # nothing to annotate
  set listed {}
  set section ""
  foreach text [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated} $text]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $text]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $text -> name]} {
      lappend listed $name
    }
  }
  if {[llength $listed] != $unannotated} {
    stop "listed [llength $listed] unannotated drivers, counted $unannotated (see $out/annotation.rpt)"
  }
  set floating {}
  set missing {}
  foreach name $listed {
    if {[load_count $name] == 0} {
      lappend floating $name
    } else {
      lappend missing $name
    }
  }
  if {[llength $missing] + $partial > 0} {
    puts [join [lrange [split $annotation "\n"] 0 20] "\n"]
    stop "unannotated drivers: [llength $missing], partly annotated: $partial (see $out/annotation.rpt)"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC measures the mean clock arrival for its port budgets, so it comes
# after the parasitics. Its set_load comes before any timing update, which
# a later load would miss.
#
# The SDC's port budgets count from the mean clock arrival of the level's
# registers. Sign-off of the top reads the lanes as blocks, whose registers
# are not counted; here the lanes' registers are netlist registers and
# would move the mean (run top-20: hold -22.3 ps at SS from rec_data[22]
# into its slot register). At the top the SDC is read from a copy in which
# the measure leaves out every register inside a lane instance, so that the
# budgets are those of sign-off.
set ::clock_tree_built 1
set read_from $sdc
if {$level eq "top"} {
  set fh [open $sdc]
  set text [read $fh]
  close $fh
  set hook "source /opt/signoff/sdc.tcl"
  if {[string first $hook $text] < 0} {
    stop "$sdc does not source the port budget helper ($hook)"
  }
  set override [string map [list @LANES@ $lanes] {
rename ::clock_arrival::latencies ::clock_arrival::latencies_all
proc ::clock_arrival::latencies {{skip {}}} {
  set kept {}
  dict for {clock pins} [::clock_arrival::latencies_all $skip] {
    dict for {pin corners} $pins {
      if {[lindex [split [sta::get_full_name $pin] /] 0] ni {@LANES@}} {
        dict set kept $clock $pin $corners
      }
    }
  }
  return $kept
}
}]
  set read_from $out/top_registers.sdc
  set fh [open $read_from w]
  puts -nonewline $fh [string map [list $hook "$hook\n$override"] $text]
  close $fh
}
if {[catch {read_sdc $read_from} message]} {
  stop "cannot read $read_from: $message"
}
set_propagated_clock [all_clocks]
stage_done sdc

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc slack_value {what value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    stop "no $what slack was found ('$value')"
  }
  return [format %.1f $value]
}

set summary {}
proc record {key value} {
  lappend ::summary [format "%-34s %s" $key $value]
}

record level $level
record mode $mode
record corner $corner
record parasitics [expr {$no_spef ? "none (development only)" : "spef"}]
record cells $leaf_cells
if {!$no_spef} {
  record floating_drivers [llength $floating]
}

foreach {side check} {max setup min hold} {
  record ${check}_wns_ps [slack_value $check [worst_slack -$side]]
  record ${check}_tns_ps [slack_value $check [total_negative_slack -$side]]
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    stop "no $check path was found"
  }
  set worst [lindex $ends 0]
  record ${check}_worst_path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance input_pin} \
    -digits 1 > $out/$check.rpt
  report_checks -path_delay $side -group_path_count 50 -format end -digits 1 >> $out/$check.rpt
}

stage_done slack

# ----------------------------------------------------------------------------
# Hold inside the lanes
# ----------------------------------------------------------------------------

# Two figures for each lane: the worst hold check at an endpoint inside it,
# from any start, and the worst between two of its own registers or memories
set registers [all_registers -cells]
if {$level eq "top"} {
  set scopes $lanes
} else {
  set scopes spl_lane
}

proc worst_hold {args} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] \
                   [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

foreach scope $scopes {
  if {$level eq "top"} {
    set own {}
    foreach cell $registers {
      if {[string match $scope/* [get_full_name $cell]]} {
        lappend own $cell
      }
    }
  } else {
    set own $registers
  }
  if {[llength $own] == 0} {
    stop "$scope has no registers"
  }
  record lane_registers.$scope [llength $own]

  foreach {kind filter} [list endpoint [list -to $own] internal [list -from $own -to $own]] {
    set worst [worst_hold {*}$filter]
    if {$worst eq ""} {
      stop "no $kind hold path was found in $scope"
    }
    lassign $worst slack from to
    record lane_hold_${kind}_ps.$scope [slack_value "$kind hold" $slack]
    record lane_hold_${kind}_path.$scope "$from -> $to"
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

stage_done lane_hold
foreach {name seconds} $stage_times {
  record ${name}_seconds $seconds
}
record run_seconds [expr {[clock seconds] - $started}]
record status complete

set fh [open $out/summary.txt w]
puts $fh [join $summary "\n"]
close $fh
puts [join $summary "\n"]

if {$no_spef} {
  puts "** NO PARASITICS: development figures only"
}
