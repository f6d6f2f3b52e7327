# Incremental routing of the patched nets

source $::env(FLOW_DIR)/libraries.tcl
source $::env(ECO_SCRIPTS)/hold.tcl
set route_dir $::env(ROUTE_DIR)
set reports $route_dir/reports
set start [clock seconds]
read_db $route_dir/5_1_eco_apply.odb
set block [ord::get_db_block]
set ::start_cells [read_start_cells $route_dir/start_cells.txt]

# Set the release's routing resources
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route the patched nets globally
# The nets were edited in the patch session, so each one has its wire
# destroyed and one pin disconnected and connected again here, which the
# incremental router takes as a change of that net.
set channel [open $route_dir/5_1_eco_apply_nets.txt]
set names [lsort -unique [split [string trim [read $channel]] "\n"]]
close $channel
global_route -start_incremental
set nets 0
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
  }
  incr nets
}
global_route -end_incremental -congestion_report_file $reports/5_2_congestion.rpt
puts "eco-route: $nets nets routed globally in [expr {([clock seconds] - $start) / 60}] minutes"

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
