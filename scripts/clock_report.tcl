# Clock trees, skew and insertion delay

# Load one corner
set corner $::env(CLOCK_CORNER)
switch $corner {
  slow {set libraries $::env(SLOW_LIBS)}
  typ {set libraries $::env(TYP_LIBS)}
  fast {set libraries $::env(FAST_LIBS)}
  default {error "clock_report: unknown corner $corner"}
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the targets
# Skew limits are checked at the slow corner, where the specification sets
# them. Registers on inner tree nets are refused at every corner.
set limits $::env(CLOCK_SKEW_LIMITS)
if {[llength $limits] % 2 != 0} {
  error "clock_report: CLOCK_SKEW_LIMITS is not a list of clock and limit pairs: $limits"
}
foreach {clock limit} $limits {
  if {![string is double -strict $limit] || [llength [get_clocks -quiet $clock]] == 0} {
    error "clock_report: bad skew limit '$clock $limit'"
  }
}

# Extract a routed database, estimate a placed one
# The timer sees the extraction only once it is read back as SPEF.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_REPORT)].spef
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "clock_report: $corner corner, $parasitics"

# Summarize a list of latencies
proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set deviation [expr {max($high - $mean, $mean - $low)}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}] $deviation]
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc connected_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Walk each clock's tree from its pad
# Every load on a clock net is a register or macro clock pin (a sink), a
# buffer or inverter, a gate (a cell that passes the clock on from a clock
# pin), or a dummy load (a cell whose output drives nothing). A net that
# feeds both sinks and cells that pass the clock on is an inner net.
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock $clocks {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set pending [list $net 0]
  set cells($clock) {}
  set dummies($clock) {}
  set inner($clock) {}
  set data_loads($clock) {}
  set leaf_fanouts($clock) {}
  set reached 0
  while {[llength $pending] > 0} {
    set pending [lassign $pending net depth]
    if {[info exists walked([$net getId])]} {
      continue
    }
    set walked([$net getId]) 1
    set net_sinks {}
    set passing 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {![info exists timed($master_name)]} {
        set timed($master_name) [expr {[llength [get_lib_cells -quiet */$master_name]] > 0}]
      }
      if {!$timed($master_name)} {
        continue
      }
      set outputs [connected_outputs $inst]
      if {[string match PAD* [[$inst getMaster] getType]]} {
        foreach output $outputs {
          lappend pending $output 0
        }
        continue
      }
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || $pin eq ""} {
        error "clock_report: the timer has no pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      set lib_cell [get_lib_cells */$master_name]
      set buffer [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
      if {!$buffer && ![get_property $pin is_clock]} {
        lappend data_loads($clock) [$inst getName]/[[$iterm getMTerm] getName]
        continue
      }
      incr loads
      if {[get_property $pin is_register_clock] || [[$inst getMaster] isBlock]} {
        lappend net_sinks [$inst getName]
        set sink_clock([string map {\\ {}} [$inst getName]]) $clock
        incr reached
        continue
      }
      if {[llength $outputs] == 0} {
        lappend dummies($clock) $inst
        continue
      }
      set kind [expr {$buffer ? "buffer" : "gate"}]
      incr passing
      lappend cells($clock) [list $inst $kind [expr {$depth + 1}]]
      foreach output $outputs {
        lappend pending $output [expr {$depth + 1}]
      }
    }
    if {[llength $net_sinks] > 0 && $passing > 0} {
      lappend inner($clock) {*}$net_sinks
    }
    if {[llength $net_sinks] > 0 && $passing == 0 && $depth > 0} {
      lappend leaf_fanouts($clock) $loads
    }
  }
  if {$reached == 0} {
    error "clock_report: the walk from $clock's pad reached no clock pin"
  }
  puts "clock_report: $clock, [llength $cells($clock)] tree cells, [llength $dummies($clock)] dummy loads,\
    [llength $data_loads($clock)] data pins on the tree [lrange $data_loads($clock) 0 3]"
}

# Sum the power of the tree cells
# Clock pins take the clock's own activity, two transitions a period, also
# behind a gate. A cell's switching power covers its output net, wire and
# sink pins included. The pad and the sinks' own internal power are not
# counted.
set scene [sta::cmd_scene]
proc cell_power {inst} {
  return [sta::instance_power [sta::find_instance [$inst getName]] $::scene]
}

# Record the latency at every clock pin
# A register clock pin's arrival is its insertion delay from the clock pad,
# pad included, since the clocks are created on the ports.
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
      error "clock_report: no clock arrival at [get_full_name $pin]"
    }
    set latency($name) $value
    set slew [get_property $pin slew_max]
    if {![info exists worst_slew($clock)] || $slew > $worst_slew($clock)} {
      set worst_slew($clock) $slew
    }
    set kind [expr {[string match RM_* [get_property $cell ref_name]] ? "macros" : "registers"}]
    lappend sinks($clock,$kind) $value
    set clock_of($name) $clock
    if {![info exists sink_clock($name)]} {
      error "clock_report: $name is timed on $clock but not reached by its tree"
    }
  }
}

# Find the registers on port paths
set inputs [get_ports {smp_frame smp_i[*] smp_q[*] out_ready ring_in ring_en}]
set outputs [get_ports {out_i[*] out_q[*] out_branch[*] out_start out_valid ring_out}]
set port_registers {}
foreach port [concat $inputs $outputs] {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -group_path_count 64 -endpoint_path_count 1]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -group_path_count 64 -endpoint_path_count 64 \
      -unique_paths_to_endpoint]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[info exists latency($name)] && [lsearch -exact $port_registers $name] < 0} {
      lappend port_registers $name
      lappend ports($clock_of($name)) $latency($name)
    }
  }
}

# Print the tables
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock trees at the $corner corner ($parasitics)"
puts $report ""
puts $report "Latency from the clock pad (ns)"
puts $report ""
puts $report [format "%-9s %-10s %6s %8s %8s %8s %8s %9s" clock sinks count min mean max skew max_slew]
foreach clock $clocks {
  foreach kind {registers macros} {
    if {![info exists sinks($clock,$kind)]} {
      continue
    }
    lassign [spread $sinks($clock,$kind)] count low mean high skew
    set line [format "%-9s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind $count $low $mean $high $skew]
    if {$kind eq "registers"} {
      append line [format " %9.3f" $worst_slew($clock)]
    }
    puts $report $line
    set register_skew($clock,$kind) $skew
  }
}

puts $report ""
puts $report "Port registers"
puts $report ""
puts $report [format "%-9s %6s %8s %8s %8s %8s %10s" clock count min mean max skew from_mean]
foreach clock $clocks {
  if {![info exists ports($clock)]} {
    continue
  }
  lassign [spread $ports($clock)] count low mean high skew deviation
  puts $report [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f %10.3f" $clock $count $low $mean $high $skew $deviation]
}

puts $report ""
puts $report "Tree cells by level, full clock activity (power in mW)"
puts $report ""
puts $report [format "%-9s %-6s %6s %9s %9s  %s" clock level cells internal switching masters]
foreach clock $clocks {
  array unset level_cells
  array unset level_power
  foreach entry $cells($clock) {
    lassign $entry inst kind depth
    set key [expr {$kind eq "gate" ? "gates" : $depth}]
    lappend level_cells($key) [[$inst getMaster] getName]
    lappend level_power($key) [cell_power $inst]
  }
  foreach inst $dummies($clock) {
    lappend level_cells(dummy) [[$inst getMaster] getName]
    lappend level_power(dummy) [cell_power $inst]
  }
  set total_internal 0.0
  set total_switching 0.0
  set total_leakage 0.0
  set keys [lsort -integer [lsearch -all -inline -regexp [array names level_cells] {^[0-9]+$}]]
  foreach key [concat $keys [lsearch -all -inline -regexp [array names level_cells] {^[a-z]}]] {
    set internal 0.0
    set switching 0.0
    foreach power $level_power($key) {
      lassign $power cell_internal cell_switching cell_leakage
      set internal [expr {$internal + $cell_internal}]
      set switching [expr {$switching + $cell_switching}]
      set total_leakage [expr {$total_leakage + $cell_leakage}]
    }
    set total_internal [expr {$total_internal + $internal}]
    set total_switching [expr {$total_switching + $switching}]
    set masters {}
    foreach master [lsort -unique $level_cells($key)] {
      lappend masters "[regsub {^sg13g2_} $master {}] [llength [lsearch -all -exact $level_cells($key) $master]]"
    }
    puts $report [format "%-9s %-6s %6d %9.3f %9.3f  %s" $clock $key [llength $level_cells($key)] \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [join $masters ", "]]
  }
  set tree_power($clock) [expr {($total_internal + $total_switching + $total_leakage) * 1e3}]
}

puts $report ""
puts $report "Trees"
puts $report ""
puts $report [format "%-9s %6s %6s %6s %9s %8s %10s  %s" clock cells gates dummy power_mW leaves inner_regs leaf_fanouts]
set failures {}
foreach clock $clocks {
  set gates [llength [lsearch -all -index 1 $cells($clock) gate]]
  set histogram {}
  foreach fanout [lsort -integer -unique $leaf_fanouts($clock)] {
    lappend histogram "$fanout:[llength [lsearch -all -exact $leaf_fanouts($clock) $fanout]]"
  }
  set inner_registers [llength $inner($clock)]
  puts $report [format "%-9s %6d %6d %6d %9.2f %8d %10d  %s" $clock [llength $cells($clock)] $gates \
    [llength $dummies($clock)] $tree_power($clock) [llength $leaf_fanouts($clock)] $inner_registers [join $histogram " "]]
  if {$inner_registers > 0} {
    lappend failures "$clock has $inner_registers sinks on inner tree nets: [lrange $inner($clock) 0 4]"
  }
}

# Check the targets
if {$corner eq "slow"} {
  foreach {clock limit} $limits {
    if {![info exists register_skew($clock,registers)]} {
      lappend failures "$clock has no registers to measure"
    } elseif {$register_skew($clock,registers) > $limit} {
      lappend failures [format "%s register skew %.3f ns over %.3f ns" $clock $register_skew($clock,registers) $limit]
    }
  }
}
puts $report ""
if {[llength $failures] == 0} {
  puts $report "Targets met"
} else {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
}
close $report
puts "clock_report: wrote $::env(CLOCK_REPORT)"
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "clock_report: FAIL $failure"
  }
  exit 1
}
