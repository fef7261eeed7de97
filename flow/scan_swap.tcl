# Scan flop swap

source flow/settings.tcl
source flow/libraries.tcl
set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap every plain rising-edge flop for the scan flop of the same drive and
# threshold. A synchronizer's first stage stays plain, so that no chain passes
# through it, and flops with an asynchronous reset have no scan twin.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {\.stage1\$} $name]} {
    incr kept
    continue
  }

  # Note the connections, then build the scan flop under the same name
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer first stages kept plain"
if {$swapped == 0} {
  error "scan swap: no flop was swapped"
}

write_db $pnr_dir/2_scan.odb
