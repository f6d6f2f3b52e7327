# Start cells held in place

# Read the start cells that the patch stage listed
proc read_start_cells {path} {
  set cells [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set cells [lindex $line 0] [lindex $line 1]
  }
  close $channel
  return $cells
}

# Lock every placed cell that passes the filter and return them
proc hold_cells {{start_only 1}} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {$start_only && ![dict exists $::start_cells [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  return $held
}

proc release_cells {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Count the start cells that stand elsewhere than at the start
proc count_moved {path} {
  set block [ord::get_db_block]
  set moved 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    lassign $line name master x y orient
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      puts "hold: start cell $name moved"
      incr moved
    }
  }
  close $channel
  return $moved
}
