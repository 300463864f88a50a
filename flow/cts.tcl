# Clock trees for every clock, then timing repair at the slow and fast corners
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/load.tcl
source $flow_dir/host_band.tcl
source $flow_dir/clock_trees.tcl
set_thread_count $thread_count

read_db $result_dir/3_place.odb
load_corners
read_constraints 0
set_physical_options

# Clock trees
# One run builds every tree: clk_core with the nine SRAMs, phy_clk from
# u_phy/clk_out through its mux back to u_phy/clk_in, hin_clk over the host
# band, hout_refclk with the inverter of the forwarded clock, and spi_sclk.
# Non-default rules are left off, since repair after the tree stops on them,
# and so are dummy loads, whose master the tree builder cannot find with two
# corners loaded (CTS-0118).
build_remote_branches
repair_clock_inverters
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
join_remote_branches
claim_host_band
detailed_placement

# Port register branches, leaf balancing and test-mode feeds, on placement
# parasitics with every clock propagated
set port_leaves [build_port_branches]
buffer_mux_outputs
read_constraints 1
estimate_parasitics -placement
foreach clock_name $balance_clocks {
  balance_leaves $clock_name $port_leaves
  estimate_parasitics -placement
}
align_port_branches
estimate_parasitics -placement
feed_test_inputs
repair_clock_slew
claim_host_band
detailed_placement
estimate_parasitics -placement
tee -file $result_dir/4_cts_skew.rpt {report_clock_skew}

# Timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
claim_host_band
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
write_timing_reports $result_dir/4_cts

write_db $result_dir/4_cts.odb
