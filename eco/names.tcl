# New cells under the change's prefix

set pnr_dir $::env(PNR_DIR)
read_db $pnr_dir/6_repair.odb

# Every old cell is marked do-not-touch by the change stage. Give each new
# cell that repair added the change's prefix, so that the frozen layout check
# can tell them from the start database's cells; the new registers keep the
# names of the RTL.
set block [ord::get_db_block]
set renamed 0
set new_cells 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  incr new_cells
  set name [$inst getName]
  if {[string match eco1_* $name] || [string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  $inst rename eco1_$name
  incr renamed
}
puts "names: $new_cells new cells, $renamed of them added by repair and renamed"

# Release the old cells for the checks that follow
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $pnr_dir/6_eco.odb
