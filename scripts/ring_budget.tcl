# Ring chaining budget

# Load one corner
set corner $::env(RING_CORNER)
array set libraries [list slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)]
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_db $::env(RING_ODB)
set spef [dict get [list slow _slow typ "" fast _fast] $corner]
read_spef $::env(RING_SPEF)$spef.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Report the ring pins against brd_clk
# With the pins' budgets as the external delays, the arrival at ring_out
# is the clock-to-output from the brd_clk pad, and 26 ns plus the setup
# slack at an input is the latest arrival there that still meets setup.
set budget 26.0
report_checks -to [get_ports ring_out] -path_delay max -format full_clock_expanded -digits 3
report_checks -to [get_ports ring_out] -path_delay min -digits 3
foreach port {ring_in ring_en} {
  report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -digits 3
  report_checks -from [get_ports $port] -path_delay min -format full_clock_expanded -digits 3
}

# Print the figures
# The clock-to-output follows from the slack: the required time is the
# period less the setup uncertainty (0.25 ns) and the budget, or the hold
# uncertainty (0.05 ns) with no output hold budget.
set period 66.137
set path [find_timing_paths -to [get_ports ring_out] -path_delay max]
puts [format "ring_budget: %s ring_out latest clock-to-output %.3f ns" $corner \
  [expr {$period - 0.25 - $budget - [get_property $path slack]}]]
set path [find_timing_paths -to [get_ports ring_out] -path_delay min]
puts [format "ring_budget: %s ring_out earliest clock-to-output %.3f ns" $corner \
  [expr {0.05 + [get_property $path slack]}]]
foreach port {ring_in ring_en} {
  set path [find_timing_paths -from [get_ports $port] -path_delay max]
  puts [format "ring_budget: %s %s latest arrival %.3f ns (setup slack %.3f)" \
    $corner $port [expr {$budget + [get_property $path slack]}] [get_property $path slack]]
  set path [find_timing_paths -from [get_ports $port] -path_delay min]
  puts [format "ring_budget: %s %s earliest arrival %.3f ns (hold slack %.3f)" \
    $corner $port [expr {-[get_property $path slack]}] [get_property $path slack]]
}
