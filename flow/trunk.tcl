# Clock trunk

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# Middle of a box in um
proc box_centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Taps: the cells that the clock port feeds, five regional gates and the
# ungated branch's stage
set clock_net [[$block findBTerm core_clk] getNet]
set taps {}
foreach iterm [$clock_net getITerms] {
  lappend taps [list {*}[box_centre [[$iterm getInst] getBBox]] $iterm]
}
set taps [lsort -real -index 0 $taps]
if {[llength $taps] != $lanes + 2} {
  error "trunk: core_clk feeds [llength $taps] cells, not the [expr {$lanes + 1}] gates and the ungated stage"
}
lassign [box_centre [[$block findBTerm core_clk] getBBox]] pin_x pin_y

# Keep-out at the die's top edge and the SRAM band, which the spine runs between
set die_top [[$block getDieArea] yMax]
set keepout_bottom [microns $die_top]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] == $die_top} {
    set keepout_bottom [expr {min($keepout_bottom, [microns [[$blockage getBBox] yMin]])}]
  }
}
set band_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {max($band_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set spine_y [expr {($band_top + $keepout_bottom) / 2}]

# Branch points midway along each half of the taps, the distribution point
# midway between them
set half [expr {[llength $taps] / 2}]
set west_taps [lrange $taps 0 [expr {$half - 1}]]
set east_taps [lrange $taps $half end]
set west_x [expr {([lindex $west_taps 0 0] + [lindex $west_taps end 0]) / 2}]
set east_x [expr {([lindex $east_taps 0 0] + [lindex $east_taps end 0]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

# Put a buffer in front of the given loads at a point, on a clock net of its
# own. The net's name differs from the buffer's, because a SPEF reader takes
# a node of a net named like an instance for a pin of that instance.
proc add_stage {name master x y loads} {
  global dbu
  set block [ord::get_db_block]
  set input [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Stages from the pin down the keep-out's west side, west along the spine to
# the distribution point, then one branch point for each half
set all_taps [lmap tap $taps {lindex $tap 2}]
set core_top [microns [[$block getCoreArea] yMax]]
set stages {}
lappend stages [add_stage clock_trunk_entry $trunk_entry_cell $pin_x [expr {$core_top - 2.0}] $all_taps]
lappend stages [add_stage clock_trunk_corner $trunk_corner_cell $pin_x $spine_y $all_taps]
lappend stages [add_stage clock_trunk_centre $trunk_centre_cell $centre_x $spine_y $all_taps]
lappend stages [add_stage clock_trunk_west $trunk_branch_cell $west_x $spine_y [lmap tap $west_taps {lindex $tap 2}]]
lappend stages [add_stage clock_trunk_east $trunk_branch_cell $east_x $spine_y [lmap tap $east_taps {lindex $tap 2}]]

# Legalize the stages, then fix them and keep every step off them
detailed_placement
foreach inst $stages {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  lassign [$inst getLocation] x y
  puts [format "trunk: %-20s %-20s at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# Route the trunk on its own layers under a wide, widely spaced rule
set widths {}
set spacings {}
lassign [split $trunk_layers -] low high
set tech [ord::get_db_tech]
for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
  set layer [[$tech findRoutingLayer $level] getName]
  lappend widths $layer $trunk_rule_width
  lappend spacings $layer $trunk_rule_spacing
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
assign_ndr -ndr clock_trunk -net core_clk
foreach inst $stages {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}
hook trunk_layers
