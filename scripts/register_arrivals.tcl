# Register clock arrivals

# Read one corner with the database's extraction
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ARRIVALS_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVALS_SPEF)

# List every register's clock pin with its leaf
# Each line gives the clock, the register, its arrival in ns, the leaf net,
# its driver and master, and the register's and driver's places in um.
set channel [open $::env(ARRIVALS_OUT) w]
foreach clock {core_clk smp_clk brd_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] driver_x driver_y
    puts $channel [format "%s %s %.3f %s %s %s %.0f %.0f %.0f %.0f" $clock [$inst getName] $arrival \
      [$net getName] [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]
    lappend arrivals $arrival
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "register_arrivals: %s %d registers, %.3f to %.3f ns, spread %.3f ns" $clock \
    [llength $arrivals] $low $high [expr {$high - $low}]]
}
close $channel
