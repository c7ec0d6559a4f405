# Scan flops in place of plain ones. The kit's SDFHx1 to x3 are the twins of
# DFFHQNx1 to x3 with scan_en on SE; SI stays open until the chains are
# stitched after placement. Flops with an asynchronous reset have no twin and
# stay as they are.

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    if {[[$inst getMaster] isSequential]} {
      incr kept
    }
    continue
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
puts "scan_replace: $swapped flops swapped, $kept other sequential cells kept"
