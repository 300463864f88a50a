# Static IR drop of VDD and VSS on the final database, fed from the supply pads
# Environment: CHECK_DB, SPEF_TYP, ACTIVITY, IR_OUT, PHY_POWER_MW
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

file delete $::env(IR_OUT)/annotation.rpt $::env(IR_OUT)/instances.rpt
foreach file [list $::env(CHECK_DB) $::env(SPEF_TYP) $::env(ACTIVITY)] {
  if {![file isfile $file]} {
    puts "phy_ir: FAIL: $file does not exist"
    exit 1
  }
}
read_db $::env(CHECK_DB)

# Sources
# The analysis takes the net's top-level pins as its voltage sources, every
# TopMetal2 node under each pin, and with no pin at all it quietly feeds a bump
# array over the top layer instead (PSM-0073). Every pin must therefore sit on the
# bond pad of a core supply pad, and every core supply pad must have one. The
# pad ring between them and the core ring is the pad cells' own supply pins.
set block [ord::get_db_block]
file mkdir $::env(IR_OUT)
foreach {net_name pad_master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  file delete $::env(IR_OUT)/$net_name.sources $::env(IR_OUT)/$net_name.voltage.csv
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] == $pad_master} {
      dict set pads [$inst getName] [$inst getBBox]
    }
  }

  set fed {}
  set strays 0
  foreach bterm [[$block findNet $net_name] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set owner {}
        dict for {pad_name pad_box} $pads {
          if {[$box xMin] <= [$pad_box xMax] && [$box xMax] >= [$pad_box xMin] &&
              [$box yMin] <= [$pad_box yMax] && [$box yMax] >= [$pad_box yMin]} {
            set owner $pad_name
          }
        }
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$owner == {}} {
          puts "phy_ir: $net_name pin at $x $y is on no $pad_master"
          incr strays
        } else {
          dict set fed $owner [list $x $y]
        }
      }
    }
  }

  set missing {}
  foreach pad_name [dict keys $pads] {
    if {![dict exists $fed $pad_name]} {
      lappend missing $pad_name
    }
  }
  if {[dict size $pads] == 0 || $strays > 0 || [llength $missing] > 0} {
    puts "phy_ir: FAIL: $net_name sources: [dict size $fed] of [dict size $pads] $pad_master pads, $strays pins elsewhere, none at {$missing}"
    exit 1
  }
  set record [open $::env(IR_OUT)/$net_name.sources w]
  dict for {pad_name place} $fed {
    puts $record "$pad_name [join $place { }]"
  }
  close $record
  puts "phy_ir: $net_name fed from the bond pads of [join [dict keys $fed] {, }]"
}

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

# Activity of the workload's window from the gate-level run. The PHY's
# Liberty has no power, so its digital power is the estimate of the
# integration notes, added at its own pins.
read_vcd -scope power_window/spfi_tb/dut $::env(ACTIVITY)
report_activity_annotation > $::env(IR_OUT)/annotation.rpt
report_power -corner typ
report_power -corner typ -instances [get_cells *] -digits 6 > $::env(IR_OUT)/instances.rpt
set phy_power [expr {$::env(PHY_POWER_MW) * 1e-3}]
set_pdnsim_inst_power -inst $phy_instance -power $phy_power -corner typ
puts "phy_ir: $phy_instance digital power $::env(PHY_POWER_MW) mW"

foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner typ \
    -voltage_file $::env(IR_OUT)/$net.voltage.csv -error_file $::env(IR_OUT)/$net.errors.rpt
}
