# Abstract and pin order of the routed block

source flow/settings.tcl
source flow/libraries.tcl
set database $::env(HANDOFF_DB)
set lef_file $::env(HANDOFF_LEF)
set pins_file $::env(HANDOFF_PINS)
set work_dir $::env(HANDOFF_WORK)
file mkdir $work_dir

if {![file exists $database]} {
  error "missing input $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "handoff abstract: $database read"

# Abstract with every layer in use blocked over the die
write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
set channel [open $work_dir/abstract.lef]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

# Keep-out boxes of the layers above the block's own
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {[$layer getRoutingLevel] > $top_level} {
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend corners [string trimright [string trimright [format %.3f [expr {$value / $dbu}]] 0] .]
    }
    dict lappend keepout [$layer getName] [join $corners " "]
  }
}

# Rebuild the obstructions. The writer blocks the implant layers and the
# whole die on every layer that the keep-out touches, M8 and above too. The
# abstract keeps the routing layers up to the block's top layer, and above it
# only the keep-out, so the chip can route over the block.
set output [open $lef_file w]
puts $output "# Finfoot-SSC abstract, written by scripts/handoff_abstract.tcl from $database"
set section pins
set layer ""
set blocked {}
foreach line $lines {
  if {[string match "# generated-by:*" $line]} {
    continue
  }
  if {$section eq "pins" && [string trim $line] eq "OBS"} {
    set section obstructions
    continue
  }
  if {$section eq "obstructions"} {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s} $line]} {
      dict lappend blocked $layer [string trim $line]
      continue
    }
    if {[string trim $line] ne "END"} {
      error "unexpected line in the abstract's obstructions: $line"
    }
    puts $output "  OBS"
    foreach tech_layer [[ord::get_db_tech] getLayers] {
      set name [$tech_layer getName]
      if {[$tech_layer getType] ne "ROUTING"} {
        continue
      }
      if {[$tech_layer getRoutingLevel] <= $top_level && [dict exists $blocked $name]} {
        puts $output "    LAYER $name ;"
        foreach rect [dict get $blocked $name] {
          puts $output "     $rect"
        }
      } elseif {[dict exists $keepout $name]} {
        puts $output "    LAYER $name ;"
        foreach rect [dict get $keepout $name] {
          puts $output "     RECT  $rect ;"
        }
      }
    }
    set section rest
  }
  puts $output $line
}
close $output
if {$section ne "rest"} {
  error "no obstructions in the written abstract"
}
puts "handoff abstract: $lef_file written"

# Order the pins west to east on the north and south edges and north to
# south on the west and east edges, each at the centre of its shape
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[$box yMax] == [$die yMax]} {
        set edge north
        set position $x
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
        set position $x
      } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set position [expr {-$y}]
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set position [expr {-$y}]
      } else {
        error "pin [$bterm getName] does not touch the die's edge"
      }
      lappend rows [list $edge $position [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
  }
}
set channel [open $pins_file w]
puts $channel "edge,order,name,layer,x_um,y_um"
set count 0
foreach edge {north south west east} {
  set order 0
  foreach row [lsort -real -index 1 [lsort -index 2 [lsearch -all -inline -index 0 $rows $edge]]] {
    lassign $row edge position name layer x y
    puts $channel [format "%s,%d,%s,%s,%.4f,%.4f" $edge [incr order] $name $layer $x $y]
    incr count
  }
  puts "handoff pins: $order on the $edge edge"
}
close $channel
puts "handoff pins: $count pins written to $pins_file"
