# Straps over IR hot spots

if {[info exists ::env(HOTSPOT_ODB)]} {
  read_db $::env(HOTSPOT_ODB)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set topmetal1 [$tech findLayer TopMetal1]
set window [expr {[info exists ::env(HOTSPOT_WINDOW)] ? $::env(HOTSPOT_WINDOW) : "virus"}]
set chosen [expr {[info exists ::env(HOTSPOT_NAMES)] ? $::env(HOTSPOT_NAMES) : "all"}]

# Keep straps 2.5 um from other TopMetal1 shapes, clear of the layer's
# 1.64 um spacing
set clearance [expr {round(2.5 * $dbu)}]

# Read the hot spots
set spots {}
set channel [open $::env(HOTSPOT_LIST)]
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  if {[llength $line] < 9} {
    error "pdn_hotspots: cannot read the line '$line' of $::env(HOTSPOT_LIST)"
  }
  lassign $line name spot_window rail x y x0 y0 x1 y1
  if {$spot_window eq $window && ($chosen eq "all" || $name in $chosen)} {
    lappend spots [list $name $rail [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
}
close $channel
if {$chosen ne "all" && [llength $spots] != [llength $chosen]} {
  error "pdn_hotspots: found [llength $spots] of the spots $chosen in $::env(HOTSPOT_LIST)"
}
puts "pdn_hotspots: [llength $spots] hot spots of the $window window to strap"

# Collect the grid of a net by kind
# Stripes of the mesh and rails are long boxes, stacks are vias that share
# the origin of a Via1 on a rail.
proc grid_of {net} {
  set grid [dict create rails {} stripes1 {} stripes2 {} via1 {} topvia2 {} shapes {}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      dict lappend grid shapes $box
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        set layers "[[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
        if {$layers eq "Metal1 Metal2"} {
          dict lappend grid via1 $box
        } elseif {$layers eq "TopMetal1 TopMetal2"} {
          dict lappend grid topvia2 $box
        }
      } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend grid rails $box
      } elseif {[$box getWireShapeType] eq "STRIPE"} {
        switch [[$box getTechLayer] getName] {
          TopMetal1 {dict lappend grid stripes1 $box}
          TopMetal2 {dict lappend grid stripes2 $box}
        }
      }
    }
  }
  return $grid
}

# Take one stack of the mesh as the pattern for new ones
# Only a stack under a mesh stripe serves: the ring's stacks are 10 um wide
# and would reach past a 4 um strap towards the stripes of the other net.
proc stack_pattern {grid width} {
  foreach reference [dict get $grid via1] {
    if {[$reference getDX] > $width} {
      continue
    }
    lassign [$reference getViaXY] x y
    set pattern {}
    foreach box [dict get $grid shapes] {
      if {[$box xMin] > $x || [$box xMax] < $x || [$box yMin] > $y || [$box yMax] < $y} {
        continue
      }
      if {[$box isVia]} {
        lassign [$box getViaXY] via_x via_y
        if {$via_x == $x && $via_y == $y} {
          lappend pattern [list via [$box getBlockVia] 0 0]
        } else {
          set pattern {}
          break
        }
      } elseif {[$box getWireShapeType] eq "DRCFILL"} {
        lappend pattern [list fill [$box getTechLayer] [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
          [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
      }
    }
    if {[llength $pattern] > 0} {
      return $pattern
    }
  }
  error "pdn_hotspots: no stack of the mesh, as wide as its stripes, without a TopMetal2 crossing to copy"
}

# Lay one copy of a pattern at a point
proc place_pattern {swire pattern x y} {
  foreach item $pattern {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $swire [lindex $item 1] $x $y STRIPE
    } else {
      lassign $item kind layer x0 y0 x1 y1
      odb::dbSBox_create $swire $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] DRCFILL
    }
  }
}

# The middles of the net's TopMetal2 stripes nearest below and above a spot
# that a strap at x crosses; an empty end where there is none
proc stripe_ends {grid x half y0 y1} {
  set bottom ""
  set top ""
  foreach box [dict get $grid stripes2] {
    if {[$box xMin] > $x - $half || [$box xMax] < $x + $half} {
      continue
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle <= $y0 && ($bottom eq "" || $middle > $bottom)} {
      set bottom $middle
    }
    if {$middle >= $y1 && ($top eq "" || $middle < $top)} {
      set top $middle
    }
  }
  return [list $bottom $top]
}

# Find the bank rows, whose channels are the crowded ones
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_64x64* [[$inst getMaster] getName]]} {
    lappend banks [$inst getBBox]
  }
}
set bank_reach [expr {round(200.0 * $dbu)}]
proc near_bank {y} {
  foreach box $::banks {
    if {$y > [$box yMin] - $::bank_reach && $y < [$box yMax] + $::bank_reach} {
      return 1
    }
  }
  return 0
}

# Gather every TopMetal1 shape that a strap must keep clear of
set occupied {}
set occupied_shapes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $topmetal1} {
        lappend occupied $box
        lappend occupied_shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Choose a strap for every spot
set straps {}
foreach spot $spots {
  lassign $spot name rail x y y0 y1
  set net [$block findNet $rail]
  set grid [grid_of $net]
  set half [expr {[[lindex [dict get $grid stripes1] 0] getDX] / 2}]

  # Find the rail under the worst pin and its stacks
  set rail_box ""
  foreach box [dict get $grid rails] {
    if {[$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] - 1000 <= $y && [$box yMax] + 1000 >= $y} {
      set rail_box $box
      break
    }
  }
  if {$rail_box eq ""} {
    error "pdn_hotspots: $name has no $rail rail under ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  set left [$rail_box xMin]
  set right [$rail_box xMax]
  foreach via [dict get $grid via1] {
    lassign [$via getViaXY] via_x via_y
    if {$via_y >= [$rail_box yMin] && $via_y <= [$rail_box yMax]} {
      if {$via_x <= $x && $via_x > $left} {
        set left $via_x
      }
      if {$via_x >= $x && $via_x < $right} {
        set right $via_x
      }
    }
  }

  # Put the strap at the eighth of that gap nearest the pin that lies over
  # the rail and keeps clear of other stripes and straps over its whole
  # length, from the net's TopMetal2 stripe below the spot to the one above
  set stripe_half [expr {[[lindex [dict get $grid stripes2] 0] getDY] / 2}]
  set best ""
  foreach k {1 2 3 4 5 6 7} {
    set candidate [expr {$left + ($right - $left) * $k / 8}]
    if {$candidate - $half < [$rail_box xMin] || $candidate + $half > [$rail_box xMax]} {
      continue
    }
    lassign [stripe_ends $grid $candidate $half $y0 $y1] bottom top
    if {$bottom eq "" || $top eq ""} {
      continue
    }
    set low [expr {$bottom - $stripe_half}]
    set high [expr {$top + $stripe_half}]
    # A strap of this net that an earlier pass put at the same place may
    # overlap, so that a spot beyond its end extends it
    set clear 1
    foreach box $occupied shape $occupied_shapes {
      if {[lindex $shape 0] eq $rail && [$box xMin] == $candidate - $half && [$box xMax] == $candidate + $half} {
        continue
      }
      if {[$box xMin] - $clearance < $candidate + $half && [$box xMax] + $clearance > $candidate - $half
          && [$box yMin] - $clearance < $high && [$box yMax] + $clearance > $low} {
        set clear 0
      }
    }
    foreach strap $straps {
      lassign $strap other_rail other_x
      # A strap of the same net at the same place merges with this one
      if {($other_rail ne $rail || $other_x != $candidate) && abs($other_x - $candidate) < 2 * $half + $clearance} {
        set clear 0
      }
    }
    if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
      set best_ends [list $bottom $top]
    }
  }
  if {$best eq ""} {
    error "pdn_hotspots: no room for a strap over $name between [expr {$left / double($dbu)}] and [expr {$right / double($dbu)}] um"
  }
  lassign $best_ends bottom top

  # Join straps of one net at one place
  set merged [list $rail $best $bottom $top [list $name]]
  set kept {}
  foreach strap $straps {
    lassign $strap other_rail other_x other_bottom other_top other_names
    if {$other_rail eq $rail && $other_x == $best && $other_bottom <= [lindex $merged 3]
        && $other_top >= [lindex $merged 2]} {
      set merged [list $rail $best [expr {min($other_bottom, [lindex $merged 2])}] \
        [expr {max($other_top, [lindex $merged 3])}] [concat $other_names [lindex $merged 4]]]
    } else {
      lappend kept $strap
    }
  }
  set straps [lappend kept $merged]
}

# Lay each strap with its ties to TopMetal2 and its stacks to the rails
set total_stacks 0
set new_swires {}
foreach strap $straps {
  lassign $strap rail x bottom top names
  set net [$block findNet $rail]
  set grid [grid_of $net]
  set half [expr {[[lindex [dict get $grid stripes1] 0] getDX] / 2}]
  set stripe_half [expr {[[lindex [dict get $grid stripes2] 0] getDY] / 2}]
  set topvia ""
  foreach box [dict get $grid topvia2] {
    if {[$box getDX] <= 2 * $half && [$box getDY] <= 2 * $stripe_half} {
      set topvia [$box getBlockVia]
      break
    }
  }
  if {$topvia eq ""} {
    error "pdn_hotspots: no TopVia2 of $rail as small as a crossing of its stripes to copy"
  }
  set pattern [stack_pattern $grid [expr {2 * $half}]]

  # Skip the ties and stacks that an earlier strap here already has
  set covered {}
  foreach box $occupied shape $occupied_shapes {
    if {[lindex $shape 0] eq $rail && [$box xMin] == $x - $half && [$box xMax] == $x + $half} {
      lappend covered [list [$box yMin] [$box yMax]]
    }
  }
  proc covered {y ranges} {
    foreach range $ranges {
      if {$y >= [lindex $range 0] && $y <= [lindex $range 1]} {
        return 1
      }
    }
    return 0
  }

  set swire [odb::dbSWire_create $net ROUTED]
  lappend new_swires [list $rail $swire [expr {$x - $half}] [expr {$x + $half}]]
  odb::dbSBox_create $swire $topmetal1 [expr {$x - $half}] [expr {$bottom - $stripe_half}] \
    [expr {$x + $half}] [expr {$top + $stripe_half}] STRIPE
  set ties 0
  foreach box [dict get $grid stripes2] {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle >= $bottom && $middle <= $top && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half
        && ![covered $middle $covered]} {
      odb::dbSBox_create $swire $topvia $x $middle STRIPE
      incr ties
    }
  }
  set stacks 0
  set near 0
  foreach box [dict get $grid rails] {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle > $bottom - $stripe_half && $middle < $top + $stripe_half
        && [$box xMin] <= $x - $half && [$box xMax] >= $x + $half && ![covered $middle $covered]} {
      place_pattern $swire $pattern $x $middle
      incr stacks
      incr near [near_bank $middle]
    }
  }
  incr total_stacks $stacks
  puts [format "pdn_hotspots: %s strap for %s on TopMetal1 at x %.2f um from y %.2f to %.2f um, %d stacks, %d ties to TopMetal2, %d stacks within 200 um of a bank" \
    $rail [join $names ", "] [expr {$x / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] \
    $stacks $ties $near]
}

# Check that every new shape on TopMetal1, and every new via that lands on
# it, keeps the layer's 1.64 um spacing from the other net's shapes, old
# and new; a via counts with its whole outline
set spacing [expr {round(1.64 * $dbu)}]
# A via must also stay within its strap's width, or its TopMetal1 landing
# would stand out of the strap as a piece narrower than the layer allows.
set new_shapes {}
set outside {}
foreach item $new_swires {
  lassign $item rail swire x_min x_max
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL" || ([[$via getBottomLayer] getName] ne "TopMetal1" && [[$via getTopLayer] getName] ne "TopMetal1")} {
        continue
      }
      if {[$box xMin] < $x_min || [$box xMax] > $x_max} {
        lappend outside [format "%s %s at (%.2f, %.2f) um" $rail [$via getName] \
          [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      }
    } elseif {[$box getTechLayer] ne $topmetal1} {
      continue
    }
    lappend new_shapes [list $rail [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $outside] > 0} {
  foreach line [lrange $outside 0 9] {
    puts "pdn_hotspots: wider than its strap: $line"
  }
  error "pdn_hotspots: [llength $outside] new vias reach past the width of their strap"
}
set too_close {}
foreach shape $new_shapes {
  lassign $shape rail x0 y0 x1 y1
  foreach other [concat $occupied_shapes $new_shapes] {
    lassign $other other_rail ox0 oy0 ox1 oy1
    if {$other_rail eq $rail} {
      continue
    }
    set gap [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$gap < $spacing} {
      lappend too_close [format "%s at (%.2f %.2f %.2f %.2f) um is %.2f um from %s" $rail \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
        [expr {$gap / double($dbu)}] $other_rail]
    }
  }
}
if {[llength $too_close] > 0} {
  foreach line [lrange $too_close 0 9] {
    puts "pdn_hotspots: too close: $line"
  }
  error "pdn_hotspots: [llength $too_close] new TopMetal1 shapes or vias closer than 1.64 um to the other net"
}
puts "pdn_hotspots: [llength $new_shapes] new TopMetal1 shapes and vias keep 1.64 um from the other net"

# Check the grid and write it
check_power_grid -net VDD
check_power_grid -net VSS
puts "pdn_hotspots: $total_stacks stacks added"
if {[info exists ::env(HOTSPOT_OUT)]} {
  write_db $::env(HOTSPOT_OUT)
}
