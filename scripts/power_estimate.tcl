# Power of the final database at the workload's activity, typical corner
# Environment: CHECK_DB, SPEF_TYP, ACTIVITY, POWER_OUT, and PAD_LIBERTY for the pads alone
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

set pads_alone [info exists ::env(PAD_LIBERTY)]
set files [list $::env(CHECK_DB) $::env(SPEF_TYP) $::env(ACTIVITY)]
if {$pads_alone} {
  lappend files $::env(PAD_LIBERTY)
}
foreach file $files {
  if {![file isfile $file]} {
    puts "power_estimate: FAIL: $file does not exist"
    exit 1
  }
}
read_db $::env(CHECK_DB)

# Libraries
# With PAD_LIBERTY, a copy of the pad Liberty that keeps only the groups of
# one supply stands in for the kit's, and only the pads are reported. One
# session cannot hold both, because a second corner here takes its power
# from the first corner's libraries.
foreach lib $typical_libs {
  if {$pads_alone && [string match sg13g2_io_* [file tail $lib]]} {
    set lib $::env(PAD_LIBERTY)
  }
  read_liberty $lib
}
read_sdc $sdc_file
set_case_analysis 0 [get_ports scan_en]
read_spef $::env(SPEF_TYP)

# Activity
# power_window.sv dumps the bench's dut under this scope
read_vcd -scope power_window/spfi_tb/dut $::env(ACTIVITY)
if {!$pads_alone} {
  report_activity_annotation > $::env(POWER_OUT)/annotation.rpt
  report_activity_annotation -report_unannotated > $::env(POWER_OUT)/unannotated.rpt
  report_power -digits 6 > $::env(POWER_OUT)/groups.rpt
}

# Pads
# Input pads drive the core from vdd and output pads drive the board from
# iovdd, so each pad's switching power belongs to one supply.
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}
set pad_insts [get_cells $pads]
if {$pads_alone} {
  report_power -instances $pad_insts -digits 6 > $::env(POWER_OUT)/pads_iovdd.rpt
  puts "power_estimate: pads with [file tail $::env(PAD_LIBERTY)] in $::env(POWER_OUT)"
  exit 0
}
report_power -instances $pad_insts -digits 6 > $::env(POWER_OUT)/pads.rpt
set record [open $::env(POWER_OUT)/pads.txt w]
foreach inst $pad_insts {
  set outputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend outputs [get_property $pin lib_pin_name]
  }
  puts $record "[get_full_name $inst] [get_property $inst ref_name] [join $outputs ,]"
}
close $record
puts "power_estimate: reports in $::env(POWER_OUT)"
