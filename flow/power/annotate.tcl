# Annotated design for power

set out $::env(POWER_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Read the typical corner
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $sram_libs/${sram}_typ_1p20V_25C.lib
}
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
puts "power: database $::env(POWER_ODB)"
read_db $::env(POWER_ODB)
read_sdc constraints/func.sdc

# Estimate or read parasitics
# Only the set_wire_rc lines of the platform are taken. Its set_layer_rc
# lines would also override the layer resistances that the grid solver uses.
if {[info exists ::env(POWER_SPEF)]} {
  puts "power: reading $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "power: estimating placement parasitics"
  set rc [open $platform/setRC.tcl]
  foreach line [split [read $rc] "\n"] {
    if {[string match "set_wire_rc *" $line]} {
      eval $line
    }
  }
  close $rc
  estimate_parasitics -placement
}

# Annotate the window
puts "power: reading $::env(POWER_SAIF)"
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.rpt
report_power > $out/power.rpt
