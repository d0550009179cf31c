# SCAN FLOP SWAP
# scan_replace does not serve ASAP7, so every plain flop is swapped for the
# scan flop of the same drive and Vt here. SE joins scan_en. Until the chains
# are stitched after placement, SI takes the flop's own QN. That loads QN as
# a chain will, and keeps SI out of the failing endpoints, which a tie to D
# would double.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 901 "Scan swap: the design has no scan_en net."
}

# A flop that drives a generated clock keeps its cell, because the clock is
# defined on its pin and a rebuilt flop would leave the clock on a dead pin.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { ![$source is_top_level_port] } {
      lappend clock_sources [get_full_name [$source instance]]
    }
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt] } {
    continue
  }
  if { [$inst getName] in $clock_sources } {
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if { $scan_master == "NULL" } {
    utl::error FLW 902 "Scan swap: no scan twin for $master_name."
  }

  # The scan flop has more pins, so swapMaster refuses it. The flop is rebuilt
  # under its own name, at its own place, on its own nets.
  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm QN] getNet]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $data_net
  [$scan_flop findITerm CLK] connect $clock_net
  if { $output_net == "NULL" } {
    set output_net [odb::dbNet_create $block "${name}_scan_loop"]
  }
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output_net
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  incr swapped
}

foreach inst [$block getInsts] {
  if { [regexp {^DFF} [[$inst getMaster] getName]] } {
    incr kept
  }
}
utl::info FLW 904 "Scan swap: $swapped flops swapped, $kept flops left without scan."
