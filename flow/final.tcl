# Filler cells, final database, netlist, parasitics and timing at each corner
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
set_thread_count $thread_count

read_db $result_dir/5_2_route.odb

# Filler cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final database, DEF and netlist. They are written ahead of extraction,
# which drops the router's patches.
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[$master getType] == "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      lappend physical_only $name
    }
  }
}
write_verilog -remove_cells $physical_only $result_dir/6_final.v
file copy -force $sdc_file $result_dir/6_final.sdc

# Parasitics
# One nominal extraction, with capacitance scaled by 12% either way for the
# slow and fast corners. Each adjust_rc scales the extracted values, not the
# last adjusted ones, so the fast factor is given whole. The third pass's
# fast SPEF, written with 0.89 / 1.11, came out at 80% of nominal.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $result_dir/6_final_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $result_dir/6_final_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $result_dir/6_final_fast.spef

# Timing on the extracted parasitics
load_corners
read_constraints 1
set_case_analysis 0 [get_ports scan_en]
read_spef -corner slow $result_dir/6_final_slow.spef
read_spef -corner fast $result_dir/6_final_fast.spef
write_timing_reports $result_dir/6_final
