# ============================================================================
# hold_buffer_table.tcl
# Hold buffers of a database counted by endpoint class
# ============================================================================

# Usage: openroad -exit hold_buffer_table.tcl (SPL_DB names the database)
read_db $::env(SPL_DB)
set block [ord::get_db_block]

proc class_of {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sram
  }
  if {[[$iterm getMTerm] getName] in {SI SE}} {
    return scan
  }
  return data
}

# Each hold buffer is followed through the buffers behind it to the pins
# that it feeds; a chain counts once, for the class of its endpoints.
proc sinks_of {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match hold* [$inst getName]] && $depth < 64} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[sinks_of [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set counts [dict create sram 0 scan 0 data 0 mixed 0]
set total  0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set classes [dict create]
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      foreach sink [sinks_of [$out getNet] 0] {
        dict set classes [class_of $sink] 1
      }
    }
  }
  set keys [dict keys $classes]
  set class [expr {[llength $keys] == 1 ? [lindex $keys 0] : "mixed"}]
  dict incr counts $class
}

puts [format "%-8s %8s" class buffers]
dict for {class count} $counts {
  puts [format "%-8s %8d" $class $count]
}
puts [format "%-8s %8d" total $total]
puts [format "%-8s %8d" cells [llength [$block getInsts]]]
