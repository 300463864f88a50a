# Static IR drop of VDD and VSS on the final database, fed from the supply pads
# Environment: CHECK_DB, SPEF_TYP, IR_OUT, PHY_POWER_MW
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

foreach file [list $::env(CHECK_DB) $::env(SPEF_TYP)] {
  if {![file isfile $file]} {
    puts "phy_ir: FAIL: $file does not exist"
    exit 1
  }
}
read_db $::env(CHECK_DB)
define_corners typ
foreach lib $typical_libs {
  read_liberty -corner typ $lib
}
read_sdc $sdc_file

# The board loads of the output pads are driven from the I/O supply, not from
# VDD, so they are taken off here
set_load 0 [all_outputs]
set_case_analysis 0 [get_ports scan_en]
read_spef -corner typ $::env(SPEF_TYP)

# Activity is OpenSTA's default: 10% of the clock rate at inputs, propagated
# through the logic. The PHY's Liberty has no power, so its digital power is
# the estimate of the integration notes, added at its own pins.
report_power -corner typ
set phy_power [expr {$::env(PHY_POWER_MW) * 1e-3}]
set_pdnsim_inst_power -inst $phy_instance -power $phy_power -corner typ
puts "phy_ir: $phy_instance digital power $::env(PHY_POWER_MW) mW"

file mkdir $::env(IR_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typ \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv -error_file $::env(IR_OUT)/$net.errors.rpt
}
