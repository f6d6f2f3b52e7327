# Global placement

source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_3_pdn.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_DIR)/rc.tcl
set reports $::env(REPORTS_DIR)

# Set routing resources
# Metal2 and Metal3 carry the cell pins, so the router is told they are
# the most crowded. This roughly halves detailed routing time on this kit.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Spread the cells
# Timing-driven mode keeps the engine's control next to its lanes. Without
# it, setup repair strung 37 buffers along one wire and left -0.96 ns.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Add the spare cells, then stitch every register into the chains
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/scan_chains.tcl

# Stop on unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the bist_mode synchronizer. Those count as constrained, as in sign-off.
check_setup -verbose -unconstrained_endpoints > $reports/3_place_unconstrained.rpt
set report [open $reports/3_place_unconstrained.rpt]
set unconstrained {}
foreach {line pin} [regexp -all -inline -line {^  (\S+)$} [read $report]] {
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  if {$pins eq "" || [llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    lappend unconstrained $pin
  }
}
close $report
puts "place: [llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained] > 0} {
  error "place: unconstrained endpoints [lrange $unconstrained 0 9]"
}

# Repair slew, capacitance and long wires
# The functional SDC holds test_mode at 0, which makes scan enable a
# constant, and repair then leaves its 3,958 pins on one gate. Scan enable
# is buffered with test_mode free, and the case analysis is set again for
# timing repair.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
set scan_enable [[ord::get_db_block] findNet scan_en]
puts "place: scan_en drives [llength [$scan_enable getITerms]] pins after repair"

# Legalize
detailed_placement

# Repair setup at the slow corner
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $reports/3_place_slack.rpt
report_tns -max >> $reports/3_place_slack.rpt
report_worst_slack -min >> $reports/3_place_slack.rpt
report_checks -path_delay max -corner slow -path_group core_clk \
  -fields {fanout capacitance slew} -digits 3 > $reports/3_place_core_clk.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format end \
  > $reports/3_place_endpoints.rpt

# Report utilization
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set design_area [expr {[rsz::design_area] * 1e12}]
set utilization [expr {100.0 * $design_area / $core_area}]
puts [format "place: cells and SRAMs %.0f um2, %.1f%% of the core" $design_area $utilization]

# Estimate congestion
global_route -verbose -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $reports/3_place_congestion.rpt

# Connect the supplies of the cells that repair added
global_connect

# Stop on a supply pin left off its net
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr floating
    }
  }
}
puts "place: $floating supply pins on no net"
if {$floating > 0} {
  error "place: $floating supply pins on no net"
}

write_db $::env(RESULTS_DIR)/3_place.odb
