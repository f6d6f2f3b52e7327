# Spread the clock-tree cells of the listed boxes
#
# Each box of flow/clock_spread.txt lists a patch of the drop map where a
# bunch of clock buffers stands above its surroundings. The stage pads every
# clock-tree cell whose origin lies in a box by the given number of sites on
# each side and legalizes the placement again, so that the buffers move
# apart and their current spreads over more rail. Cells outside the boxes
# move only to make room. The stage stops on a box that holds no clock-tree
# cell, on an illegal placement, and on a list it cannot read.

source $::env(FLOW_DIR)/libraries.tcl
set route_dir $::env(ROUTE_DIR)
set reports $route_dir/reports
read_db $route_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set list $::env(SPREAD_LIST)

proc report_slack {label} {
  estimate_parasitics -placement
  puts "clock_spread: worst slack $label the spread, placement parasitics"
  report_worst_slack -max
  report_worst_slack -min
}

# Read the boxes
set boxes {}
set channel [open $list]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 6} {
    error "clock_spread: $list line $number has [llength $line] fields, not 6: $line"
  }
  lassign $line name x0 y0 x1 y1 pad
  foreach value [list $x0 $y0 $x1 $y1] {
    if {![string is double -strict $value]} {
      error "clock_spread: $list line $number: $value is not a number"
    }
  }
  if {![string is integer -strict $pad] || $pad < 1 || $x1 <= $x0 || $y1 <= $y0} {
    error "clock_spread: $list line $number: empty box or bad padding: $line"
  }
  lappend boxes $name $x0 $y0 $x1 $y1 $pad
}
close $channel
puts "clock_spread: [expr {[llength $boxes] / 6}] boxes from $list"
report_slack "before"

# The tree builder names its buffers clkbuf_* and its load cells clkload*
proc clock_cell {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match clkload* $name]}]
}

# Pad the clock-tree cells of each box
set padded {}
foreach {name x0 y0 x1 y1 pad} $boxes {
  set cells {}
  foreach inst [$block getInsts] {
    if {![clock_cell $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend cells [$inst getName]
    }
  }
  if {[llength $cells] == 0} {
    error "clock_spread: box $name holds no clock-tree cell"
  }
  puts "clock_spread: box $name, [llength $cells] clock-tree cells padded by $pad sites: $cells"
  set_placement_padding -instances [get_cells $cells] -left $pad -right $pad
  lappend padded {*}$cells
}

# Legalize with the padding and report each padded cell's move
foreach cell $padded {
  set before($cell) [[$block findInst $cell] getLocation]
}
detailed_placement -max_displacement {200 40}
check_placement -verbose
foreach cell $padded {
  lassign $before($cell) x0 y0
  lassign [[$block findInst $cell] getLocation] x1 y1
  puts [format "clock_spread: %s from (%.1f, %.1f) to (%.1f, %.1f) um" $cell \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}
report_slack "after"

write_db $route_dir/4_1_spread.odb
