# Power and static IR drop

source flow/power/annotate.tcl
source flow/power/instances.tcl

# Tie the supply pins of repair buffers
# The placement stage adds buffers after the grid stage has made its global
# connections, and leaves their supply pins on no net.
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
puts "ir: $floating supply pins on no net"
global_connect

# Find the pads and bond pads
set pads {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] && ![$master isBlock]} {
    lappend pads $inst
  }
}
puts "ir: [llength $pads] pads and bond pads"

# Restore the kit's layer resistances
# The database holds the platform's set_layer_rc values (2 ohm per Via1 cut
# against the technology LEF's 20 ohm), and the grid solver takes them.
set tech [ord::get_db_tech]
set lef [open $platform/lef/sg13g2_tech.lef]
set layer_name ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne ""
            && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> value]} {
    set layer [$tech findLayer $layer_name]
    puts "ir: $layer_name from [$layer getResistance] to $value ohm"
    $layer setResistance $value
  }
}
close $lef

# Feed the grid at the supply pads alone
# The flow makes every top-metal stripe a pin of VDD and VSS. Those pins are
# replaced by one 10 um square per pad at the point where the ring faces the
# pad, so the pad straps carry no current. The square covers the whole 8.75 um
# ring and reaches 1.25 um into the 5 um gap towards the other ring. The
# solver joins it to the ring at the two edges that cross the ring, so each
# pad feeds two grid nodes.
set dbu [$block getDbUnitsPerMicron]
set half [expr {round(5.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set sources [open $::env(POWER_SOURCES)]
while {[gets $sources line] >= 0} {
  lassign $line net_name layer_name x y
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set bpin [odb::dbBPin_create $bterm]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin $layer [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  puts "ir: $net_name fed on $layer_name at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
}
close $sources

# Leave the pads' own current out
# Pins are taken off VDD and VSS by net, because a bond pad pin is a signal
# pin. This also drops the pad rails from the solved grid.
foreach inst $pads {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in {VDD VSS}} {
      $iterm disconnect
    }
  }
}

# Cut the straps from the core ring to the pads
# Without the pad pins, a strap that met its ring only inside the pad would
# float, and the grid check fails on it.
set ring_x0 1e12
set ring_y0 1e12
set ring_x1 -1e12
set ring_y1 -1e12
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getWireShapeType] eq "RING"} {
        set ring_x0 [expr {min($ring_x0, [$box xMin])}]
        set ring_y0 [expr {min($ring_y0, [$box yMin])}]
        set ring_x1 [expr {max($ring_x1, [$box xMax])}]
        set ring_y1 [expr {max($ring_y1, [$box yMax])}]
      }
    }
  }
}
set cut 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < $ring_x0 || [$box yMin] < $ring_y0
          || [$box xMax] > $ring_x1 || [$box yMax] > $ring_y1} {
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
}
puts "ir: $cut pad straps cut"

# Record the floorplan for the maps
set layout [open $out/layout.txt w]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $layout "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $layout "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $layout "ring $ring_x0 $ring_y0 $ring_x1 $ring_y1"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $layout "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
  }
}
close $layout

# Record the solved grid for the hot-spot finder
set grid [open $out/grid.txt w]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        puts $grid "via $net_name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $corners"
      } else {
        puts $grid "wire $net_name [[$box getTechLayer] getName] $corners"
      }
    }
  }
}
close $grid

# Solve both rails
# The debug level makes the solver list every source node it adds, which the
# driver counts against the written networks.
set_debug_level PSM solve 3
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
    -error_file $out/$net_name.errors.rpt
}

# Write the networks for the feed check
foreach net_name {VDD VSS} {
  write_pg_spice -net $net_name $out/$net_name.sp
}
