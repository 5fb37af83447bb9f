# ============================================================================
# top_head_flag_patch.tcl
# Head-flag reset term patched into a routed top
# ============================================================================

# The routed top of run top-16 predates the RTL change in which the line
# output's head flag takes no line while its logic is in reset. The flag
# register's D input becomes D AND rst_n, where the line output's rst_n is
# the core logic reset AND the line output's local copy of it. While the
# port reset is low the old D is already 0, so the AND is exact.
set block [ord::get_db_block]
set flop  [$block findInst {u_line_out.head_valid$_SDFF_PN0_}]
set pipe  [$block findInst {u_reset_line_out/stage$_DFF_P_}]
set inv   [$block findInst {u_reset_line_out/_1_}]
if {$flop eq "NULL" || $pipe eq "NULL" || $inv eq "NULL"} {
  utl::error FLW 983 "head flag patch: an instance was not found"
}
set d_iterm   [$flop findITerm D]
set old_net   [$d_iterm getNet]
set logic_net [[$pipe findITerm D] getNet]
set line_net  [[$inv findITerm Y] getNet]
utl::info FLW 984 "head flag patch: D [$old_net getName], core logic reset [$logic_net getName], line output reset [$line_net getName]"
set master  [[ord::get_db] findMaster AND3x1_ASAP7_75t_R]
set gate    [odb::dbInst_create $block $master eco_head_flag_reset]
set new_net [odb::dbNet_create $block eco_head_flag_d]
$d_iterm disconnect
$d_iterm connect $new_net
[$gate findITerm A] connect $old_net
[$gate findITerm B] connect $logic_net
[$gate findITerm C] connect $line_net
[$gate findITerm Y] connect $new_net
lassign [$flop getLocation] x y
$gate setLocation $x $y
$gate setPlacementStatus PLACED
global_connect
