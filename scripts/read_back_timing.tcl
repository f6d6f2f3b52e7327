# Netlist, SPEF and SDC timed together

set views $::env(READ_BACK_VIEWS)
set corner $::env(READ_BACK_CORNER)
set mode $::env(READ_BACK_MODE)
array set libraries [list slow $::env(SLOW_LIBS) typ $::env(TYP_LIBS) fast $::env(FAST_LIBS)]
array set rc_corners {slow max typ typ fast min}
set errors 0

# Run a step and fail on any warning that it prints
proc checked {step body} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    puts "read_back: timing $::mode $::corner: $step: $result"
    exit 1
  }
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      puts "read_back: timing $::mode $::corner: $step: $line"
      incr ::errors
    }
  }
}

# Link the netlist
foreach lib $libraries($corner) {
  read_liberty $lib
}
checked link {
  read_verilog $views/channel_estimator.v
  link_design channel_estimator
}

# Read the mode's constraints and the corner's parasitics
checked sdc {
  read_sdc $views/$mode.sdc
}
set_propagated_clock [all_clocks]
checked spef {
  read_spef $views/channel_estimator_$rc_corners($corner).spef
}

# Account for every driver without parasitics
# A pad net joins the port to the pad through the bond pad, which is placed
# over the pad's pin, so it has no wire to extract. An output that drives
# nothing (the clock tree's dummy loads) has no net, or a net with nothing
# else on it. Any other driver fails.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set pad_nets 0
set open_outputs 0
foreach line [split [string trim $annotation] \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    if {$count > 0} {
      puts "read_back: timing $mode $corner: $count drivers partly without parasitics"
      incr errors
    }
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net in {"" NULL} || ([llength [get_pins -quiet -of_objects $net]] == 1
                                && [get_ports -quiet -of_objects $net] eq "")} {
        incr open_outputs
        continue
      }
      if {[get_ports -quiet [get_full_name $net]] eq ""} {
        puts "read_back: timing $mode $corner: driver $name has no parasitics"
        incr errors
        continue
      }
    } else {
      puts "read_back: timing $mode $corner: driver $name not found"
      incr errors
      continue
    }
    set ends [lmap end [get_pins -of_objects $net] {
      format %s/%s [get_property [get_cells -of_objects $end] ref_name] [get_property $end lib_pin_name]
    }]
    if {[llength $ends] == 1 && [regexp {^sg13g2_IOPad\w+/pad$} [lindex $ends 0]]} {
      incr pad_nets
    } else {
      puts "read_back: timing $mode $corner: driver $name has no parasitics"
      incr errors
    }
  } elseif {$section eq "partial" && [regexp {^\s+(\S+)$} $line -> name]} {
    puts "read_back: timing $mode $corner: driver $name is partly without parasitics"
  } else {
    puts "read_back: timing $mode $corner: annotation line not parsed: $line"
    incr errors
  }
}
puts "read_back: timing $mode $corner: without parasitics by design: $pad_nets pad nets, $open_outputs outputs without a load"

# Report the worst slack
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "read_back: timing $mode $corner: no constrained path"
  incr errors
}
puts [format "read_back: timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]

# Compare with the database's slack in the mode of the models
if {$mode eq "func"} {
  set channel [open $::env(READ_BACK_REFERENCE)/views_$corner.slack]
  set reference [read $channel]
  close $channel
  if {![regexp {^setup (\S+)\nhold (\S+)\n$} $reference -> reference_setup reference_hold]} {
    puts "read_back: timing $mode $corner: reference not parsed"
    incr errors
  } elseif {abs($setup - $reference_setup) > 0.002 || abs($hold - $reference_hold) > 0.002} {
    puts "read_back: timing $mode $corner: the database gave setup $reference_setup, hold $reference_hold"
    incr errors
  }
}

if {$errors} {
  puts "read_back: timing $mode $corner FAILED"
  exit 1
}
puts "read_back: timing $mode $corner passed"
