# Timing of one mode at one corner

# Load the corner alone
# With both corners in one session, a generated or divided clock can take
# the other corner's latency.
set corner $::env(TIMING_CORNER)
array set libraries [list slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)]
foreach lib $libraries($corner) {
  read_liberty $lib
}
read_db $::env(TIMING_ODB)
set spef [dict get [list slow _slow typ "" fast _fast] $corner]
read_spef $::env(TIMING_SPEF)$spef.spef
set ::clock_tree_built 1
set mode $::env(TIMING_MODE)
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Report the worst paths and the totals
set reports [file dirname $::env(TIMING_ODB)]/reports
report_checks -path_delay max -group_path_count 10 -format end > $reports/timing_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $reports/timing_${mode}_$corner.rpt
report_checks -path_delay max -fields {capacitance slew} -digits 3 >> $reports/timing_${mode}_$corner.rpt
report_checks -path_delay min -fields {capacitance slew} -digits 3 >> $reports/timing_${mode}_$corner.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]

# Count the pins over their slew or capacitance limit
# The pad pins that face the board (u_pad_*/pad) carry the board's load,
# which lies beyond their Liberty limits; sign-off does not judge them
# either, so they are left out of the count.
set electrical_file $reports/electrical_${mode}_$corner.rpt
report_check_types -max_slew -max_capacitance -violators > $electrical_file
set electrical 0
set channel [open $electrical_file]
foreach line [split [read $channel] "\n"] {
  if {[string match "*VIOLATED*" $line] && ![regexp {^u_pad_\S*/pad\s} $line]} {
    incr electrical
  }
}
close $channel

set summary [expr {[info exists ::env(TIMING_SUMMARY)] ? $::env(TIMING_SUMMARY) : "$reports/timing.rpt"}]
set channel [open $summary a]
puts $channel [format "%-6s %-5s setup %7.3f ns (TNS %8.3f)  hold %7.3f ns (TNS %8.3f)  electrical %d pins over" \
  $mode $corner $setup $setup_tns $hold $hold_tns $electrical]
close $channel
