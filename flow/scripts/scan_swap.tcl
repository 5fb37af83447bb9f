# ============================================================================
# scan_swap.tcl
# Replaces every flip-flop with its scan twin
# ============================================================================

# scan_replace crashes on ASAP7, so the swap is done in odb. SDFH has only
# QN, like the DFFHQN it replaces, so data polarity is kept. Until the chains
# are stitched, SE is on scan_en and SI is looped back from the flop's own
# QN, which keeps every input driven and every wire local.

set block         [ord::get_db_block]
set scan_enable   [$block findNet scan_en]
set swapped       0

if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en net in [$block getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour
  set scan_master [[ord::get_db] findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: no scan twin for [[$inst getMaster] getName]"
  }

  set name       [$inst getName]
  set clock_net  [[$inst findITerm CLK] getNet]
  set data_net   [[$inst findITerm D] getNet]
  set output_net [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$output_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $output_net
    [$scan_inst findITerm SI] connect $output_net
  } else {
    [$scan_inst findITerm SI] connect $data_net
  }
  incr swapped
}

utl::info FLW 903 "scan_swap: $swapped flops replaced by scan flops"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 904 "scan_swap: $left flops without a scan twin remain"
}
