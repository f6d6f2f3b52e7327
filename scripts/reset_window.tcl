# Board reset window
#
# Where the fall of brd_rst_n, at its pad, meets the brd_clk edge that the
# board reset's second synchronizer first samples it at. The pad's path runs
# through the first synchronizer's clear to the D pin of the second
# synchronizer's first flop. With the pad timed as an input at 0 ns from the
# brd_clk pad edge, the setup slack s and hold slack h of that path place the
# flop's sampling aperture at s - T to -h from the edge (T the period): a fall
# before the aperture is seen at that edge, one after it at the next, and one
# inside it at either.

# Load one corner
set corner $::env(WINDOW_CORNER)
array set libraries [list slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)]
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_db $::env(WINDOW_ODB)
set spef [dict get [list slow _slow typ "" fast _fast] $corner]
read_spef $::env(WINDOW_SPEF)$spef.spef
set ::clock_tree_built 1

# Turn on the clear-to-output arcs, which the timer leaves off
sta::set_preset_clr_arcs_enabled 1

# Time the pad against brd_clk
# func.sdc bounds the pad with a maximum delay and no hold, so its clock,
# mode, edges and derates are set here again, without uncertainty.
set period 66.137
create_clock -name brd_clk -period $period [get_ports brd_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_input_transition -min 0.375 [all_inputs]
set_input_transition -max 0.75 [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_input_delay -clock brd_clk 0.0 [get_ports brd_rst_n]


set flop [get_cells {u_core.u_brd_edge_reset_sync.stage1_q$_DFF_P_}]
if {[llength $flop] != 1} {
  error "reset_window: the second synchronizer's first flop is not in the database"
}
set pin [get_pins -of_objects $flop -filter "lib_pin_name == D"]
report_checks -fall_from [get_ports brd_rst_n] -to $pin -path_delay max -format full_clock_expanded -digits 3
report_checks -fall_from [get_ports brd_rst_n] -to $pin -path_delay min -format full_clock_expanded -digits 3

# Print the aperture
# Each search frees the paths of the one before, so each slack is read at once.
foreach delay {max min} {
  set path [find_timing_paths -fall_from [get_ports brd_rst_n] -to $pin -path_delay $delay]
  if {[llength $path] != 1} {
    error "reset_window: no timed $delay path from brd_rst_n to the synchronizer"
  }
  set slack($delay) [get_property $path slack]
}
puts [format "reset_window: %s setup slack %.3f ns, hold slack %.3f ns" $corner $slack(max) $slack(min)]
puts [format "reset_window: %s aperture %.3f to %.3f ns from the brd_clk pad edge" $corner \
  [expr {$slack(max) - $period}] [expr {-$slack(min)}]]
