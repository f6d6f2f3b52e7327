# Incremental routing of the patched nets

source $::env(FLOW_DIR)/libraries.tcl
source $::env(ECO_SCRIPTS)/hold.tcl
set route_dir $::env(ROUTE_DIR)
set reports $route_dir/reports
set start [clock seconds]
read_db $route_dir/5_1_eco_apply.odb
set block [ord::get_db_block]
set ::start_cells [read_start_cells $route_dir/start_cells.txt]

# Route every net globally
# New nets have no guides, and the incremental router neither gives them
# any when they were made in an earlier session nor survives the sweep's
# deleted nets in the same one. A full global route gives every net a
# guide. The detailed router keeps the wires of the nets that have them,
# so only the patched nets, whose old wires the patch removed, are routed.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set channel [open $route_dir/5_1_eco_apply_nets.txt]
set names [lsort -unique [split [string trim [read $channel]] "\n"]]
close $channel
set nets 0
foreach name $names {
  set net [$block findNet $name]
  if {$net != "NULL" && ![$net isSpecial]} {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr nets
  }
}
global_route -congestion_report_file $reports/5_2_congestion.rpt
puts "eco-route: $nets nets to route, global route in [expr {([clock seconds] - $start) / 60}] minutes"

# Route in detail
set drc $reports/5_2_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
write_db $route_dir/5_2_detailed.odb
puts "eco-route: routed in [expr {([clock seconds] - $start) / 60}] minutes, [drt::detailed_route_num_drvs] violations"

# Repair antennas as the release does, every placed cell held
set rounds 0
while {$rounds < 3 && [check_antennas -report_file $reports/5_2_antennas.rpt]} {
  set held [hold_cells 0]
  repair_antennas sg13g2_antennanp -iterations 1
  release_cells $held
  detailed_route -output_drc $drc -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  incr rounds
  puts "eco-route: antenna round $rounds in [expr {([clock seconds] - $start) / 60}] minutes"
}
set antennas [check_antennas -report_file $reports/5_2_antennas.rpt]

# Fail on a net left without wires
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "eco-route: [llength $unrouted] nets have no wires, among them [lrange $unrouted 0 4]"
}
set moved [count_moved $route_dir/start_cells.txt]
if {$moved > 0} {
  error "eco-route: $moved start cells moved"
}
write_db $route_dir/5_2_route.odb

# Report the stage
set channel [open $reports/5_2_route.rpt w]
puts $channel "nets rerouted $nets"
puts $channel "router violations [drt::detailed_route_num_drvs]"
puts $channel "antenna rounds $rounds, nets left over the ratio $antennas"
puts $channel "start cells moved $moved"
close $channel
puts "eco-route: [expr {([clock seconds] - $start) / 60}] minutes"
