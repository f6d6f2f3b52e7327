# Final database against the start cells

source $::env(ECO_SCRIPTS)/hold.tcl
set route_dir $::env(ROUTE_DIR)
read_db $route_dir/6_final.odb
set block [ord::get_db_block]

# Sort the start cells by what became of them
set kept 0
set moved {}
set resized [dict create]
set removed [dict create]
set seen [dict create]
set channel [open $route_dir/start_cells.txt]
while {[gets $channel line] >= 0} {
  lassign $line name master x y orient
  dict set seen $name 1
  set inst [$block findInst $name]
  set kind [expr {[string match sg13g2_fill* $master] ? "fill" : "other"}]
  if {$inst == "NULL"} {
    dict lappend removed $kind $name
    continue
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    lappend moved $name
  } elseif {[[$inst getMaster] getName] ne $master} {
    dict lappend resized $kind $name
  } else {
    incr kept
  }
}
close $channel

# Group the added cells by name
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $seen [$inst getName]]} {
    regsub {[_0-9]+$} [regsub {^(eco_[a-z]+|spare|FILLER|ANTENNA|sram_(in|out)_buffer|clone|hold|rebuffer|split|net).*} \
      [$inst getName] {\1}] {} group
    dict incr added $group
  }
}

# Report the start cells that differ
set channel [open $route_dir/reports/6_frozen.rpt w]
puts $channel "start cells unchanged $kept"
puts $channel "start cells moved [llength $moved]"
foreach name [lrange $moved 0 19] {
  puts $channel "  $name"
}
foreach kind {fill other} {
  set names [expr {[dict exists $removed $kind] ? [dict get $removed $kind] : {}}]
  puts $channel "start cells removed, $kind [llength $names]"
  foreach name [lrange $names 0 [expr {$kind eq "fill" ? 9 : 99999}]] {
    puts $channel "  $name"
  }
  set names [expr {[dict exists $resized $kind] ? [dict get $resized $kind] : {}}]
  puts $channel "start cells resized, $kind [llength $names]"
  foreach name [lrange $names 0 [expr {$kind eq "fill" ? 9 : 99999}]] {
    puts $channel "  $name"
  }
}
puts $channel "cells added by name"
dict for {group count} $added {
  puts $channel [format "  %-30s %6d" $group $count]
}
close $channel
puts "compare: [llength $moved] start cells moved"
