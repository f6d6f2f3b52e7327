# Clock trees

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(ROUTE_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/repair.tcl
set block [ord::get_db_block]
set reports $::env(ROUTE_DIR)/reports
file mkdir $reports
set start [clock seconds]

# Keep repair off pads and the clock gate
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Give every tie pin its own tie cell
# Flops without a reset have RESET_B tied high, and one tie cell driving
# thousands of them breaks the fanout limit and crosses the die.
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
detailed_placement

# Unhook the SRAM clock pins
# The tree builder puts macros on a tree of their own and clocks them
# ahead of the registers. They are hung on the register tree after it.
set srams {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set source [[[[$clock_pin getNet] getFirstOutput] getInst] getName]
  lappend srams $inst $source
  $clock_pin disconnect
  [$inst findITerm A_BIST_CLK] disconnect
}
puts "cts: [expr {[llength $srams] / 2}] SRAM clocks unhooked"

# Build the trees
# Leaves take at most 8 sinks, Liberty's fanout limit, which sign-off holds
# on clock nets too, and start as sg13g2_buf_2. The levels above are
# sg13g2_buf_8 with a buffer every 200 um, and no dummy loads are added.
# Clock nets keep the default rule, because repair_timing after the tree
# can stop with ODB-0445 on a non-default one.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load \
  -apply_ndr none -repair_clock_nets

# Trace a clock buffer up to the cell that feeds its tree
proc tree_source {inst} {
  while {[string match clk* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return [$inst getName]
}

proc arrival {inst pin} {
  return [get_property [sta::find_pin [$inst getName]/$pin] arrival_max_rise]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / 1000.0}]
}

# Sort the loads of the tree nets
# A tree net is driven by a tree buffer. Its loads are tree buffers, gates
# (cells that pass the clock on from a clock pin) and sinks.
proc tree_loads {net} {
  set loads {buffers {} gates {} sinks {}}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[string match clk* [$inst getName]]} {
      dict lappend loads buffers $inst
    } elseif {![[$inst getMaster] isBlock] && [get_property $pin is_clock]
              && ![get_property $pin is_register_clock]} {
      dict lappend loads gates $inst
    } else {
      dict lappend loads sinks $iterm
    }
  }
  return $loads
}

proc tree_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  return $nets
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang each clock gate where its registers meet the free ones
# The builder clocks a gate from a short branch of its own and builds the
# gated registers' subtree apart, so they arrive early. The gate is moved
# under the inner net of its clock's tree whose arrival plus the subtree's
# own delay comes nearest the free registers' mean arrival. Branches that
# then drive nothing are removed.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach net [tree_nets] {
  set loads [tree_loads $net]
  set source [tree_source [[$net getFirstOutput] getInst]]
  foreach gate [dict get $loads gates] {
    set gate_input($gate) $net
  }
  foreach iterm [dict get $loads sinks] {
    lappend sink_arrivals($source) [arrival [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  if {[llength [dict get $loads sinks]] == 0 && [$net getITermCount] < 9} {
    lappend branches($source) $net
  }
}
set moved_gates {}
foreach gate [array names gate_input] {
  set name [$gate getName]
  set source [tree_source [[$gate_input($gate) getFirstOutput] getInst]]
  if {![info exists sink_arrivals($name)] || ![info exists branches($source)]} {
    puts "cts: gate $name left where the builder put it"
    continue
  }
  set subtree [expr {[mean $sink_arrivals($name)] - [arrival $gate CLK]}]
  set target [expr {[mean $sink_arrivals($source)] - $subtree}]

  # Rank the branches by the arrival that they would give
  set ranked {}
  foreach net $branches($source) {
    if {[$net getITermCount] < 9} {
      set driver [[$net getFirstOutput] getInst]
      lappend ranked [list [expr {abs([arrival $driver X] + 0.15 - $target)}] $net]
    }
  }
  set ranked [lsort -real -index 0 $ranked]

  set best [lindex $ranked 0 1]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $best
  lappend moved_gates $gate $source $target $subtree
}

# Remove the branches that drive nothing
set removed 1
set count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getITermCount] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr count
    }
  }
}
puts "cts: $count tree buffers without loads removed"

# Drive each moved gate from a buffer of its own
# The wire to the gate can run several hundred um, and on an H-tree net it
# would delay every other branch of that net. A buffer placed at the
# branch's driver keeps it off the tree. Once the buffer's own delay is
# timed, the branches are ranked again and the buffer moves if another one
# comes nearer. The branches are removed first, because the resizer's
# parasitics do not follow nets that odb destroys.
array unset branches
foreach net [tree_nets] {
  if {[llength [dict get [tree_loads $net] sinks]] == 0 && [$net getITermCount] < 9} {
    lappend branches([tree_source [[$net getFirstOutput] getInst]]) $net
  }
}
set dbu [$block getDbUnitsPerMicron]
set gates 0
foreach {gate source target subtree} $moved_gates {
  set name [$gate getName]
  set best [[$gate findITerm CLK] getNet]
  set driver [$best getFirstOutput]
  set driver [$driver getInst]
  lassign [$driver getLocation] driver_x driver_y
  estimate_parasitics -placement
  insert_buffer -load_pins [get_pins $name/CLK] -buffer_cell sg13g2_buf_8 \
    -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
    -buffer_name clkbuf_gate_$gates -net_name clknet_gate_$gates
  set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  estimate_parasitics -placement
  set offset [expr {[arrival $gate CLK] - [arrival $driver X]}]
  foreach net $branches($source) {
    if {[$net getITermCount] < 9} {
      set candidate [[$net getFirstOutput] getInst]
      set error [expr {abs([arrival $candidate X] + $offset - $target)}]
      if {$error < abs([arrival $driver X] + $offset - $target)} {
        set best $net
        set driver $candidate
      }
    }
  }
  if {[[$buffer findITerm A] getNet] != $best} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    $buffer setLocation {*}[$driver getLocation]
    estimate_parasitics -placement
  }
  puts [format "cts: gate %s on %s through %s, arrival %.3f ns for %.3f, subtree %.3f ns" $name \
    [$best getName] [$buffer getName] [arrival $gate CLK] $target $subtree]
  incr gates
}

# Collect the leaf buffers by the tree they hang on
# The builder's macro tree leaves a few shallow leaves under the root. Only
# leaves whose input arrives within 0.15 ns of the median leaf input of their
# tree take moved sinks, so that no register or SRAM is clocked early.
estimate_parasitics -placement
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_inputs([tree_source $inst]) [list $inst [arrival $inst A]]
  }
}
foreach source [array names leaf_inputs] {
  set inputs [lsort -real -index 1 $leaf_inputs($source)]
  set median [lindex $inputs [expr {[llength $inputs] / 2}] 1]
  set leaves($source) {}
  foreach entry $inputs {
    if {abs([lindex $entry 1] - $median) <= 0.15} {
      lappend leaves($source) [lindex $entry 0]
    }
  }
}

# Find the nearest leaf of a tree with room for one more sink
proc nearest_leaf {source x y {room 8}} {
  set best ""
  set best_distance 1e12
  foreach leaf $::leaves($source) {
    set net [[$leaf findITerm X] getNet]
    if {[$net getITermCount] > $room} {
      continue
    }
    set leaf_distance [distance $leaf $x $y]
    if {$leaf_distance < $best_distance} {
      set best $net
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf with room under $source"
  }
  return [list $best $best_distance]
}

# Move registers off the inner tree nets
# The builder hangs a cluster of one register straight on the net above
# it, where the edge is slow and the depth short. Each such register joins
# the nearest leaf of its tree that has room.
set moved 0
foreach net [tree_nets] {
  set loads [tree_loads $net]
  if {[llength [dict get $loads buffers]] + [llength [dict get $loads gates]] == 0} {
    continue
  }
  set source [tree_source [[$net getFirstOutput] getInst]]
  foreach iterm [dict get $loads sinks] {
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_leaf $source $x $y] leaf leaf_distance
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}
puts "cts: $moved registers moved from inner tree nets to leaves"

# Move registers off the early leaves
foreach net [tree_nets] {
  set driver [[$net getFirstOutput] getInst]
  if {![string match clkbuf_leaf_* [$driver getName]]} {
    continue
  }
  set source [tree_source $driver]
  if {[lsearch -exact $leaves($source) $driver] >= 0} {
    continue
  }
  foreach iterm [dict get [tree_loads $net] sinks] {
    if {[[$iterm getInst] getMaster] isBlock} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [nearest_leaf $source $x $y] leaf leaf_distance
    $iterm disconnect
    $iterm connect $leaf
    incr early_moved
  }
}
if {[info exists early_moved]} {
  puts "cts: $early_moved registers moved from early leaves"
}

# Give each SRAM a leaf of its own beside it
# A_CLK and A_BIST_CLK stay on one net, because the Liberty times A_DOUT
# from A_CLK alone. The new leaf hangs on the branch that drives the
# nearest leaf, so that the long wire is driven by that branch's buf_8
# and the macro is clocked with its neighbours.
set sram_leaves 0
foreach {inst source} $srams {
  set clock_pin [$inst findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves($source) {
    set branch [[$leaf findITerm A] getNet]
    if {[$branch getITermCount] > 8} {
      continue
    }
    set leaf_distance [distance $leaf $pin_x $pin_y]
    if {$leaf_distance < $best_distance} {
      set best $branch
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    lassign [nearest_leaf $source $pin_x $pin_y 7] best best_distance
    $clock_pin connect $best
    [$inst findITerm A_BIST_CLK] connect $best
    puts [format "cts: %s on leaf %s, %.0f um away" [$inst getName] [$best getName] $best_distance]
    continue
  }
  $clock_pin connect $best
  [$inst findITerm A_BIST_CLK] connect $best
  estimate_parasitics -placement
  insert_buffer -load_pins [get_pins [list [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK]] \
    -buffer_cell sg13g2_buf_2 -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name clkbuf_leaf_sram_$sram_leaves -net_name clknet_leaf_sram_$sram_leaves
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  lappend leaves($source) $leaf
  puts [format "cts: %s on a leaf of its own under %s, %.0f um from the nearest leaf" [$inst getName] \
    [$best getName] $best_distance]
  incr sram_leaves
}

# Tune each gate's branch on measured arrivals
# The subtree delay read before the gate is moved misses the gate's own
# delay on its final input edge. Each pass times the tree, fits the delay
# from a branch's driver to a gate's clock pin against their distance, and
# moves every gate's buffer to the branch that brings its registers' mean
# nearest the free registers' mean. The pad's own net is a branch too, so
# the deepest subtrees can start at the root. Each gate ends on the branch
# that measured best.
proc gate_sinks {gate} {
  set arrivals {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set loads [tree_loads $net]
    foreach buffer [dict get $loads buffers] {
      lappend pending [[$buffer findITerm X] getNet]
    }
    foreach iterm [dict get $loads sinks] {
      lappend arrivals [arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return $arrivals
}

for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  array unset free_arrivals
  array unset taps
  foreach net [tree_nets] {
    set driver [[$net getFirstOutput] getInst]
    set source [tree_source $driver]
    set loads [tree_loads $net]
    foreach iterm [dict get $loads sinks] {
      lappend free_arrivals($source) [arrival [$iterm getInst] [[$iterm getMTerm] getName]]
    }
    if {[llength [dict get $loads sinks]] == 0 && ![string match clkbuf_gate_* [$driver getName]]} {
      lappend taps($source) $net
    }
  }

  # Measure each gate on its branch
  set points {}
  set worst 0.0
  foreach {gate source target subtree} $moved_gates {
    set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set current [[$buffer findITerm A] getNet]
    set output [$current getFirstOutput]
    set tap_arrival [arrival [$output getInst] [[$output getMTerm] getName]]
    set gate_mean [mean [gate_sinks $gate]]
    set error [expr {$gate_mean - [mean $free_arrivals($source)]}]
    set worst [expr {max($worst, abs($error))}]
    if {![info exists best_tap($gate)] || abs($error) < $best_error($gate)} {
      set best_tap($gate) $current
      set best_error($gate) [expr {abs($error)}]
      set best_mean($gate) $gate_mean
    }
    set gate_subtree($gate) [expr {$gate_mean - [arrival $gate CLK]}]
    lassign [$gate getLocation] gate_x gate_y
    lappend points [list [distance [$output getInst] $gate_x $gate_y] \
      [expr {[arrival $gate CLK] - $tap_arrival}]]
  }
  puts [format "cts: gate pass %d, worst mean error %.3f ns" $pass $worst]
  if {$pass == 4} {
    break
  }

  # Fit the branch-to-gate delay against distance
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / max(1e-9, $count * $sum_xx - $sum_x * $sum_x)}]
  set intercept [expr {($sum_y - $slope * $sum_x) / $count}]

  # Move each gate's buffer to the branch predicted nearest
  foreach {gate source target subtree} $moved_gates {
    set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    set current [[$buffer findITerm A] getNet]
    set target [mean $free_arrivals($source)]
    lassign [$gate getLocation] gate_x gate_y
    set candidates {}
    if {[info exists taps($source)]} {
      set candidates $taps($source)
    }
    foreach iterm [[$block findInst $source] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        lappend candidates [$iterm getNet]
      }
    }
    set best $current
    set best_gap 1e9
    foreach net $candidates {
      set output [$net getFirstOutput]
      if {$output eq "NULL" || ($net != $current && [$net getITermCount] > 8)} {
        continue
      }
      set predicted [expr {[arrival [$output getInst] [[$output getMTerm] getName]] + $intercept \
        + $slope * [distance [$output getInst] $gate_x $gate_y] + $gate_subtree($gate)}]
      if {abs($predicted - $target) < $best_gap} {
        set best $net
        set best_gap [expr {abs($predicted - $target)}]
      }
    }
    if {$best != $current} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $best
      $buffer setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
    }
  }
}

# Return each gate to its best branch
foreach {gate source target subtree} $moved_gates {
  set buffer [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
  if {[[$buffer findITerm A] getNet] != $best_tap($gate)} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best_tap($gate)
    $buffer setLocation {*}[[[$best_tap($gate) getFirstOutput] getInst] getLocation]
  }
  puts [format "cts: gate %s on %s, registers %.3f ns, %.3f ns from the free mean" [$gate getName] \
    [$best_tap($gate) getName] $best_mean($gate) $best_error($gate)]
}

# Remove the branches left without loads
foreach source [array names leaves] {
  set leaf_names($source) {}
  foreach leaf $leaves($source) {
    lappend leaf_names($source) [$leaf getName]
  }
}
set removed 1
set count 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getITermCount] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set removed 1
      incr count
    }
  }
}
puts "cts: $count tree buffers without loads removed"
foreach source [array names leaf_names] {
  set leaves($source) {}
  foreach name $leaf_names($source) {
    set leaf [$block findInst $name]
    if {$leaf ne "NULL"} {
      lappend leaves($source) $leaf
    }
  }
}

# Size each leaf buffer
# Each leaf takes the smallest buffer whose edge at its sinks stays within
# 0.17 ns at the slow corner and whose last sink is clocked no later than
# 0.11 ns after its tree's mean. A leaf that meets neither keeps the largest
# size. Sign-off allows 150 ps at the typical corner, where the leaf edges
# come out at 0.82 times their slow value.
array unset leaves
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves([tree_source $inst]) $inst
  }
}
set leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
estimate_parasitics -placement
foreach net [tree_nets] {
  set loads [tree_loads $net]
  foreach iterm [dict get $loads sinks] {
    lappend tree_arrivals([tree_source [[$net getFirstOutput] getInst]]) \
      [arrival [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
set db [ord::get_db]
foreach source [array names leaves] {
  set latest [expr {[mean $tree_arrivals($source)] + 0.11}]
  foreach leaf $leaves($source) {
    set net [[$leaf findITerm X] getNet]
    foreach size $leaf_sizes {
      $leaf swapMaster [$db findMaster $size]
      set slew 0.0
      set last 0.0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set slew [expr {max($slew, [get_property $pin slew_max])}]
          set last [expr {max($last, [get_property $pin arrival_max_rise])}]
        }
      }
      if {$slew <= 0.17 && $last <= $latest} {
        break
      }
    }
    incr sized($size)
  }
}
foreach size $leaf_sizes {
  if {[info exists sized($size)]} {
    puts "cts: $sized($size) leaves sized $size"
  }
}

# Time against the built trees
# The SDC is read again with the tree built, so that a budget taken from
# the mean clock arrival counts from the real tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/4_cts_tree.rpt
report_worst_slack -max > $reports/4_cts_pre_repair.rpt
report_worst_slack -min >> $reports/4_cts_pre_repair.rpt

# Legalize the clock buffers
detailed_placement

# Repair setup and hold at both corners
# The hold margin covers the step from placement parasitics to extraction,
# since 0.03 ns was used up at sign-off on this kit.
repair_setup -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 70 \
  -max_buffer_percent 20

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(ROUTE_DIR)/4_cts.odb

# Report the stage
estimate_parasitics -placement
set summary $reports/4_cts.rpt
report_worst_slack -max > $summary
report_tns -max >> $summary
report_worst_slack -min >> $summary
report_tns -min >> $summary
set channel [open $summary a]
puts $channel [format "design area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
close $channel
report_checks -path_delay max -group_path_count 20 -format end > $reports/4_cts_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/4_cts_endpoints.rpt
puts "cts: [expr {([clock seconds] - $start) / 60}] minutes"
