# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Choose the group's cells
# One each of the nine gates commonest in release 1.1's patch and their
# drivers, and a scan register in every fourth group.
set group_cells {sg13g2_nand2_1 sg13g2_o21ai_1 sg13g2_inv_1 sg13g2_nand3_1 sg13g2_a22oi_1
  sg13g2_a21oi_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nor2_1}
set spare_grid 8

# Find the macros' keep-outs
# A grid point within 20 um of a macro gets no group.
set core [$block getCoreArea]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [expr {[$box xMin] - 20000}] [expr {[$box yMin] - 20000}] \
      [expr {[$box xMax] + 20000}] [expr {[$box yMax] + 20000}]]
  }
}

# Find the free-running core_clk registers
# A spare register takes the clock and reset of its nearest neighbour on
# the core_clk pad's own net, so that it hangs on the main tree.
set core_clock_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set neighbours {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match {*sync.stage*} [$inst getName]]} {
    lappend neighbours $inst
  }
}
if {[llength $neighbours] == 0} {
  error "spares: no scan register on the core_clk pad's net"
}

# Place the groups on the grid
set spares {}
set group 0
for {set row 0} {$row < $spare_grid} {incr row} {
  for {set column 0} {$column < $spare_grid} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $spare_grid)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $spare_grid)}]
    set blocked 0
    foreach box $blocks {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set blocked 1
      }
    }
    if {$blocked} {
      continue
    }
    incr group
    set cells $group_cells
    if {$group % 4 == 1} {
      lappend cells sg13g2_sdfrbpq_1
    }
    set tie_net [odb::dbNet_create $block spare_${group}_tie_net]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tie]
    [$tie findITerm L_LO] connect $tie_net
    set members [list $tie]
    set index 0
    foreach master_name $cells {
      set name spare_${group}_[incr index]_[regsub {^sg13g2_} $master_name {}]
      set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
      lappend members $inst
      if {$master_name ne "sg13g2_sdfrbpq_1"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        continue
      }

      # Hang the spare register beside its nearest neighbour
      set best ""
      foreach other $neighbours {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $nearest} {
          set best $other
          set nearest $distance
        }
      }
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $core_clock_net
      [$inst findITerm RESET_B] connect [[$best findITerm RESET_B] getNet]
      [$inst findITerm Q] connect [odb::dbNet_create $block ${name}_q]
      puts "spares: $name takes the reset of [$best getName], [expr {$nearest / 1000}] um away"
    }
    foreach inst $members {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    set spares [concat $spares $members]
  }
}

# Hold the spare gates
# Registers stay free, because a dont_touch register stops the tree builder.
global_connect
foreach inst $spares {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "spares: [llength $spares] spare cells in $group groups"
