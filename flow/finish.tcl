# Fill and final database

source $::env(FLOW_DIR)/libraries.tcl
set route_dir $::env(ROUTE_DIR)
set reports $route_dir/reports
read_db $route_dir/5_7_eco_closed.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Fill the rows
# Plain fill only. The kit's decap cells can break M1.b next to routed wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Tie every supply pin, fill included
global_connect

# Write the database, DEF and netlist
write_db $route_dir/6_final.odb
write_def $route_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_* bondpad_70x70 sg13g2_Filler* sg13g2_Corner} \
  $route_dir/6_final.v

# Report the stage
set channel [open $reports/6_final.rpt w]
puts $channel [format "design area %.0f um2" [expr {[rsz::design_area] * 1e12}]]
close $channel
puts "finish: wrote $route_dir/6_final.odb"
