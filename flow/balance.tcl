# Clock latency balancing

# The tree builder balances each gated subtree on its own and hangs the
# gates on the tree above as if they were registers, so a subtree arrives
# later than the free registers by its own depth. These procs delay every
# branch that arrives early, at the highest tree cell whose sinks all arrive
# early, with delay cells and buffers in front of that cell's input. The
# latest register of each clock sets the target, so no sink gets later.
# Sinks are register and SRAM clock pins. The caller loads the parasitics.

# Delay options, largest first, with a first guess of their slow-corner delay
# Each round measures the cells that it added and keeps the larger figure,
# so that a later round does not overshoot.
set ::balance_cells {
  sg13g2_dlygate4sd3_1 0.80
  sg13g2_dlygate4sd2_1 0.45
  sg13g2_dlygate4sd1_1 0.30
  sg13g2_buf_2 0.10
}
set ::balance_count 0
set ::balance_delays {}
set ::balance_log {}

# Targets by clock name
# A caller may set one, such as an ECO pass that keeps the target of the
# first pass, and each run of balance_clocks leaves its own here.
set ::balance_targets {}

# Overshoot that a later round takes back, in ns
set ::balance_reduce_step 0.05

# Leaf sizing margins, in ns, off while late is 0
set ::balance_leaf_late 0.0
set ::balance_leaf_early 0.0

# Estimate rule and tolerance
# With placement parasitics each estimate is the largest delay measured, and
# a cell goes in only where it fits the slack, so a branch never overshoots.
# The rule mean takes the mean of the measured delays instead, and fixed
# keeps the caller's estimates. A positive tolerance lets a cell overshoot
# by that much.
set ::balance_rule max
set ::balance_tolerance 0.0

# Chains
# With chains on, a branch gets in one round every cell that its slack
# takes, in series. A session on extracted wires needs that, because the
# nets that a cell changes are estimated afterwards and read later than
# extracted, so only its first round sees true arrivals.
set ::balance_chain 0

proc balance_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc balance_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Walk a clock net down to its sinks
# Fills ::balance_children, ::balance_latest and ::balance_sinks for each
# tree cell below the net, and returns the latest sink arrival below it.
proc balance_walk {net} {
  set latest -1e9
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set arrival [get_property [balance_pin $iterm] arrival_max_rise]
      if {[string match *CLK [[$iterm getMTerm] getName]] && [string is double -strict $arrival]} {
        set latest [expr {max($latest, $arrival)}]
      }
      continue
    }
    if {[string match sg13g2_antenna* [$master getName]]} {
      continue
    }
    set pin [balance_pin $iterm]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    if {[get_property $pin is_register_clock] && ![string match *IOPad* [$master getName]]} {
      set arrival [get_property $pin arrival_max_rise]
      lappend ::balance_registers $arrival
      set latest [expr {max($latest, $arrival)}]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp|IOPad)} [$master getName]]} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && ![$other isInputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$output eq ""} {
      continue
    }
    set below [balance_walk $output]
    if {$below > -1e9} {
      set ::balance_latest([$inst getName]) $below
      lappend children $inst
      set latest [expr {max($latest, $below)}]
    }
  }
  set ::balance_children([$net getName]) $children
  return $latest
}

# Put delay in front of each early branch, top down
proc balance_insert {net target added step} {
  set count 0
  foreach inst $::balance_children([$net getName]) {
    set name [$inst getName]
    set slack [expr {$target - $::balance_latest($name) - $added}]
    set delay 0.0
    set front $inst
    while {$slack - $delay >= $step && ![string match *IOPad* [[$inst getMaster] getName]]} {
      set fitted 0
      foreach {cell estimate} $::balance_cells {
        if {$estimate <= $slack - $delay + $::balance_tolerance} {
          set input [balance_input $front]
          lassign [$input getAvgXY] found x y
          set number $::balance_count
          incr ::balance_count
          insert_buffer -load_pins [balance_pin $input] -buffer_cell $cell \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clkdly_$number -net_name clknet_dly_$number
          set added_net [$input getNet]
          $added_net setSigType CLOCK
          set front [[$added_net getFirstOutput] getInst]
          lappend ::balance_new $front $cell
          set delay [expr {$delay + $estimate}]
          set fitted 1
          incr count
          break
        }
      }
      if {!$fitted || $::balance_chain == 0} {
        break
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && ![$output isInputSignal] && [$output getNet] ne "NULL" &&
          [info exists ::balance_children([[$output getNet] getName])]} {
        incr count [balance_insert [$output getNet] $target [expr {$added + $delay}] $step]
      }
    }
  }
  return $count
}

# Take back delay where an earlier pass overshot, top down
# A delay cell of an earlier pass whose latest sink lies at least step ns
# after the target is swapped for the smaller delay cell that brings it
# nearest the target. Cells are swapped, never removed, so that the ECO
# reroutes only the nets of the swapped cells.
proc balance_reduce {net target removed step} {
  set count 0
  set db [ord::get_db]
  foreach inst $::balance_children([$net getName]) {
    set name [$inst getName]
    set taken 0.0
    set master [[$inst getMaster] getName]
    set at [lsearch -exact $::balance_cells $master]
    set excess [expr {$::balance_latest($name) - $target - $removed}]
    if {[string match clkdly_* $name] && $at >= 0 && $excess >= $step} {
      set current [lindex $::balance_cells [expr {$at + 1}]]
      foreach {cell estimate} $::balance_cells {
        if {$estimate < $current && $estimate <= $current - $excess + $::balance_tolerance} {
          $inst swapMaster [$db findMaster $cell]
          set taken [expr {$current - $estimate}]
          incr count
          break
        }
      }
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && ![$output isInputSignal] && [$output getNet] ne "NULL" &&
          [info exists ::balance_children([[$output getNet] getName])]} {
        incr count [balance_reduce [$output getNet] $target [expr {$removed + $taken}] $step]
      }
    }
  }
  return $count
}

# Size the leaves once, open loop
# On extracted wires a swapped cell cannot be timed again in the same
# session, so each leaf takes one step at most: a size up where its latest
# sink is at least late ns after the target, and from sg13g2_buf_16 to
# sg13g2_buf_8 where it is at least early ns before it. A step moves a leaf
# by a few 10 ps, finer than the smallest delay cell.
proc balance_leaf_sizes {target late early} {
  set db [ord::get_db]
  set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
    sg13g2_buf_8 sg13g2_buf_16}
  set count 0
  foreach {net children} [array get ::balance_children] {
    foreach inst $children {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL" ||
          [llength $::balance_children([[$output getNet] getName])] > 0} {
        continue
      }
      set offset [expr {$::balance_latest($name) - $target}]
      if {$offset >= $late && [dict exists $larger $master]} {
        $inst swapMaster [$db findMaster [dict get $larger $master]]
        incr count
      } elseif {$offset <= -$early && $master eq "sg13g2_buf_16"} {
        $inst swapMaster [$db findMaster sg13g2_buf_8]
        incr count
      }
    }
  }
  return $count
}

# Size up the leaves whose clock pins have a slow edge
# Placement parasitics read the edges of a wide leaf net short: a core_clk
# leaf that the tree stage had made one size smaller drove its clock pins at
# 0.229 ns at the typical corner once routed (run t3), over sign-off's
# 150 ps. Every leaf whose worst clock-pin slew exceeds max_slew ns goes back
# to sg13g2_buf_16.
proc balance_leaf_slew {max_slew} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set sinks [balance_leaves [$output getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [balance_latest $sinks] latest slew
    if {$slew > $max_slew} {
      $inst swapMaster [$db findMaster sg13g2_buf_16]
      incr count
    }
  }
  set line "balance: $count leaves over $max_slew ns of clock-pin slew sized up to sg13g2_buf_16"
  puts $line
  lappend ::balance_log $line
  return $count
}

# Measure the added cells and raise their estimates
proc balance_measure {} {
  set block [ord::get_db_block]
  foreach {inst cell} $::balance_new {
    set name [$inst getName]
    set in [sta::find_pin $name/A]
    set out [sta::find_pin $name/X]
    set delay [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
    dict lappend ::balance_delays $cell $delay
  }
  dict for {cell delays} $::balance_delays {
    set at [lsearch -exact $::balance_cells $cell]
    if {$::balance_rule eq "fixed"} {
      continue
    } elseif {$::balance_rule eq "mean"} {
      set value [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    } else {
      set value [tcl::mathfunc::max [lindex $::balance_cells [expr {$at + 1}]] {*}$delays]
    }
    lset ::balance_cells [expr {$at + 1}] [format %.3f $value]
  }
  set ::balance_new {}
}

# Balance every clock from its port
# Each round times the design again, since an added cell loads the net above
# it and its delay depends on its place. The target stays the latest register
# of the first round, so that an overshoot does not raise it. A branch is
# delayed only while it lies at least step ns ahead of the target.
proc balance_clocks {rounds step update} {
  set block [ord::get_db_block]
  set ::balance_new {}
  for {set round 1} {$round <= $rounds} {incr round} {
    eval $update
    sta::find_timing
    if {$round > 1} {
      balance_measure
    }
    set inserted 0
    foreach clock [all_clocks] {
      set port [lindex [get_property $clock sources] 0]
      set net [[$block findBTerm [get_full_name $port]] getNet]
      set ::balance_registers {}
      array unset ::balance_children
      array unset ::balance_latest
      balance_walk $net
      set name [get_name $clock]
      if {[dict exists $::balance_targets $name]} {
        set targets($clock) [dict get $::balance_targets $name]
      }
      if {![info exists targets($clock)]} {
        set targets($clock) [tcl::mathfunc::max {*}$::balance_registers]
      }
      set target $targets($clock)
      set early [tcl::mathfunc::min {*}$::balance_registers]
      set reduced [balance_reduce $net $target 0.0 $::balance_reduce_step]
      set count [balance_insert $net $target 0.0 $step]
      if {$::balance_leaf_late > 0} {
        set sized [balance_leaf_sizes $target $::balance_leaf_late $::balance_leaf_early]
        set line [format "balance: round %d, %s, %d leaves sized" $round $name $sized]
        puts $line
        lappend ::balance_log $line
      }
      if {$reduced > 0} {
        set line [format "balance: round %d, %s, %d delay cells made smaller" $round $name $reduced]
        puts $line
        lappend ::balance_log $line
        incr inserted $reduced
      }
      set line [format "balance: round %d, %s registers %.3f to %.3f ns, target %.3f ns, %d cells added" \
        $round [get_name $clock] $early [tcl::mathfunc::max {*}$::balance_registers] $target $count]
      puts $line
      lappend ::balance_log $line
      incr inserted $count
    }
    if {$inserted == 0} {
      break
    }
  }
  eval $update
  puts "balance: $::balance_count cells in all, estimates $::balance_cells"
  dict for {clock target} [array get targets] {
    dict set ::balance_targets [get_name $clock] $target
  }
}

# Slow the early leaves by a size
# A leaf buffer whose sinks all arrive ahead of the target by more than
# margin ns is swapped for the next smaller buffer. A swap that makes a sink
# later than the target, or its clock-pin slew worse than max_slew ns, is
# undone. This trims what the delay cells leave, in steps of a few 10 ps, and
# saves power where the leaves are oversized.
proc balance_leaves {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend sinks [balance_pin $iterm]
      }
      continue
    }
    if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [balance_pin $iterm]
    if {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    } elseif {![string match clkload* [$inst getName]]} {
      return {}
    }
  }
  return $sinks
}

proc balance_latest {sinks} {
  set latest -1e9
  set slew 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set latest [expr {max($latest, $arrival)}]
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
  }
  return [list $latest $slew]
}

proc balance_trim {clocks rounds margin max_slew update} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set smaller {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
  eval $update
  sta::find_timing
  foreach clock [all_clocks] {
    set target($clock) -1e9
    foreach pin [all_registers -clock $clock -clock_pins] {
      set target($clock) [expr {max($target($clock), [get_property $pin arrival_max_rise])}]
    }
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $smaller $master]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      set sinks [balance_leaves $output]
      if {[llength $sinks] == 0} {
        continue
      }
      set clock [lindex [get_property [lindex $sinks 0] clocks] 0]
      if {$clock eq "" || [get_name $clock] ni $clocks} {
        continue
      }
      lassign [balance_latest $sinks] latest slew
      if {$target($clock) - $latest > $margin} {
        $inst swapMaster [$db findMaster [dict get $smaller $master]]
        lappend swapped $inst $master $sinks $clock
      }
    }
    eval $update
    set undone 0
    foreach {inst master sinks clock} $swapped {
      lassign [balance_latest $sinks] latest slew
      if {$latest > $target($clock) - 0.01 || $slew > $max_slew} {
        $inst swapMaster [$db findMaster $master]
        incr undone
      }
    }
    puts [format "balance: trim round %d, %d leaves one size smaller, %d undone" $round \
      [expr {[llength $swapped] / 4}] $undone]
    if {[llength $swapped] / 4 == $undone} {
      break
    }
    eval $update
  }
  eval $update
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    puts [format "balance: %s registers %.3f to %.3f ns after trimming" [get_name $clock] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Fit a clock's tree buffers by size in closed loop
# Sizes alone leave every net's wires as they were, so the extraction that
# the session read still holds and each swap can be timed at once. First,
# every tree buffer whose sinks all lie more than margin ns ahead of the
# clock's latest register goes one size smaller, undone where a sink then
# passes that register or a pin on its net exceeds max_slew ns. Then every
# buffer whose sinks all lie more than three margins after the earliest
# register, and which drives the latest ones, goes one size larger, undone
# where a register gets earlier than the earliest or later than before.
# Last, the spread itself: a buffer above the latest registers goes one size
# larger, and one above the earliest one size smaller, kept only where the
# clock's register spread narrows by more than 1 ps. This moves a shared
# branch whose leaves end together, which neither earlier step can, since
# sizing any one leaf up makes its siblings later. Rounds repeat until
# nothing moves.
proc balance_fit_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [balance_pin $iterm]
    if {[[$inst getMaster] isBlock]} {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend sinks $pin
      }
    } elseif {[get_property $pin is_register_clock]} {
      lappend sinks $pin
    } elseif {[regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[balance_fit_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

proc balance_fit_range {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc balance_fit_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [balance_pin $iterm] slew_max])}]
    }
  }
  return $slew
}

proc balance_fit {clocks margin max_slew} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set total 0
  foreach name $clocks {
    set clock [get_clocks $name]
    sta::find_timing

    # Find the clock's tree buffers and the sinks below each
    set cells {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      set output [$inst findITerm X]
      if {$master ni $sizes || $output eq "NULL" || [$output getNet] eq "NULL" ||
          [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      set sinks [balance_fit_sinks [$output getNet]]
      if {[llength $sinks] == 0 || [get_name [lindex [get_property [lindex $sinks 0] clocks] 0]] ne $name} {
        continue
      }
      lappend cells $inst $sinks
    }
    set registers [all_registers -clock $clock -clock_pins]
    lassign [balance_fit_range $registers] first_low first_high

    # Slow the early subtrees
    set target $first_high
    for {set round 1} {$round <= 8} {incr round} {
      set moved 0
      foreach {inst sinks} $cells {
        set master [[$inst getMaster] getName]
        set at [lsearch -exact $sizes $master]
        lassign [balance_fit_range $sinks] low high
        if {$at == 0 || $target - $high <= $margin} {
          continue
        }
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$at - 1}]]]
        sta::find_timing
        lassign [balance_fit_range $sinks] low high
        if {$high > $target || [balance_fit_slew [[$inst findITerm X] getNet]] > $max_slew} {
          $inst swapMaster [$db findMaster $master]
          sta::find_timing
        } else {
          incr moved
        }
      }
      incr total $moved
      if {$moved == 0} {
        break
      }
    }

    # Speed up the late subtrees
    for {set round 1} {$round <= 8} {incr round} {
      set moved 0
      lassign [balance_fit_range $registers] earliest latest
      foreach {inst sinks} $cells {
        set master [[$inst getMaster] getName]
        set at [lsearch -exact $sizes $master]
        lassign [balance_fit_range $sinks] low high
        if {$at == [llength $sizes] - 1 || $low - $earliest <= 3 * $margin || $high < $latest - $margin} {
          continue
        }
        $inst swapMaster [$db findMaster [lindex $sizes [expr {$at + 1}]]]
        sta::find_timing
        lassign [balance_fit_range $registers] now_low now_high
        if {$now_low < $earliest || $now_high > $latest} {
          $inst swapMaster [$db findMaster $master]
          sta::find_timing
        } else {
          incr moved
          set latest $now_high
        }
      }
      incr total $moved
      if {$moved == 0} {
        break
      }
    }

    # Narrow the spread
    for {set round 1} {$round <= 8} {incr round} {
      set moved 0
      foreach {inst sinks} $cells {
        lassign [balance_fit_range $registers] earliest latest
        lassign [balance_fit_range $sinks] low high
        set master [[$inst getMaster] getName]
        set at [lsearch -exact $sizes $master]
        set steps {}
        if {$high >= $latest - 0.005 && $at < [llength $sizes] - 1} {
          lappend steps 1
        }
        if {$low <= $earliest + 0.005 && $at > 0} {
          lappend steps -1
        }
        foreach step $steps {
          $inst swapMaster [$db findMaster [lindex $sizes [expr {$at + $step}]]]
          sta::find_timing
          lassign [balance_fit_range $registers] now_low now_high
          if {$now_high - $now_low < $latest - $earliest - 0.001
              && [balance_fit_slew [[$inst findITerm X] getNet]] <= $max_slew} {
            incr moved
            break
          }
          $inst swapMaster [$db findMaster $master]
          sta::find_timing
        }
      }
      incr total $moved
      if {$moved == 0} {
        break
      }
    }

    lassign [balance_fit_range $registers] low high
    set line [format "balance: %s fitted by size, registers %.3f to %.3f ns, then %.3f to %.3f ns" $name \
      $first_low $first_high $low $high]
    puts $line
    lappend ::balance_log $line
  }
  return $total
}
