# Clock-tree sizing trial

# The trial only swaps masters and drops dummy loads on a copy of a
# clock-tree database. It moves and re-clusters nothing and repairs no
# timing, so its power is an estimate of what the sizes alone give.
set leaf_name $::env(TRIAL_LEAF)
set upper_name $::env(TRIAL_UPPER)
set drop_loads [expr {$::env(TRIAL_LOADS) eq "drop"}]
read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $leaf_name]
set upper_master [[ord::get_db] findMaster $upper_name]
if {$leaf_master eq "NULL" || $upper_master eq "NULL"} {
  puts "TRIAL FAIL: no master $leaf_name or $upper_name"
  exit 1
}

# Sort the tree buffers into leaves and upper levels
set leaves {}
set uppers {}
set loads {}
foreach inst [$block getInsts] {
  if {[string match clkload* [$inst getName]]} {
    lappend loads $inst
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach sink [[$output getNet] getITerms] {
    if {[regexp {^sg13g2_(s?df|dlh|dll)|^RM_} [[[$sink getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {$leaf} {
    lappend leaves $inst
  } else {
    lappend uppers $inst
  }
}
if {[llength $leaves] == 0} {
  puts "TRIAL FAIL: no leaf buffer in $::env(TRIAL_IN)"
  exit 1
}

# Swap the masters
foreach inst $leaves {
  $inst swapMaster $leaf_master
}
foreach inst $uppers {
  $inst swapMaster $upper_master
}

# Drop the dummy loads
if {$drop_loads} {
  foreach inst $loads {
    odb::dbInst_destroy $inst
  }
}
puts "trial: [llength $leaves] leaves to $leaf_name, [llength $uppers] upper buffers to $upper_name,\
  [expr {$drop_loads ? [llength $loads] : 0}] of [llength $loads] dummy loads dropped"
write_db $::env(TRIAL_OUT)
puts "TRIAL PASS: $::env(TRIAL_OUT)"
