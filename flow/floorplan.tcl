# Floorplan

source flow/settings.tcl
source flow/libraries.tcl
set pnr_dir $::env(PNR_DIR)

# Netlist
read_verilog $::env(SYNTH_NETLIST)
link_design $design

# Die and core
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# PLL keep-out: no cells and no routing on any layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_x0 [expr {round(($die_width - $keepout_size) * $dbu)}]
set keepout_y0 [expr {round(($die_height - $keepout_size) * $dbu)}]
set keepout_x1 [expr {round($die_width * $dbu)}]
set keepout_y1 [expr {round($die_height * $dbu)}]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
  }
}

# Cut the rows short of the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {($keepout_x0 - [$box xMin]) / $site_width}]
  set name [$row getName]
  set site_master [$row getSite]
  set orient [$row getOrient]
  set origin [$row getOrigin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
}

# SRAMs and pins
source flow/macros.tcl
source flow/pins.tcl

# Taps and end caps, rows cut around the SRAMs' halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $pnr_dir/1_floorplan.odb
