--- a/constraints/capture.sdc
+++ b/constraints/capture.sdc
@@ -3,8 +3,6 @@
 # Mode
 # test_mode switches every domain root to clk_core and every domain reset to the rst_n pad.
 set_case_analysis 1 [get_ports test_mode]
-# scan_en is low, so the flops take their functional inputs and the clock gates follow their enables.
-set_case_analysis 0 [get_ports scan_en]
 
 # Derates
 set_timing_derate -early 0.95 -cell_delay
@@ -37,9 +35,11 @@
 set_load 5.0 [get_ports {spi_miso irq}]
 
 # Tester inputs
-# The tester changes its inputs, scan inputs hin_data[7:0] among them, between 2 ns and 10 ns after
-# the rising edge of clk_core, and strobes the outputs from 30 ns to the next edge.
-set tester_inputs [get_ports {rst_n hin_data[*] hin_valid hout_ready spi_cs_n spi_mosi}]
+# The tester changes its inputs, scan inputs hin_data[7:0] and scan_en among them, between 2 ns and
+# 10 ns after the rising edge of clk_core, and strobes the outputs from 30 ns to the next edge.
+# scan_en is timed here as one of them, so that its change between shift and capture is checked at
+# every scan flop and clock gate. Left free, it also times the shift paths again in this mode.
+set tester_inputs [get_ports {rst_n scan_en hin_data[*] hin_valid hout_ready spi_cs_n spi_mosi}]
 set_input_delay -clock clk_core -max 10.0 $tester_inputs
 set_input_delay -clock clk_core -min 2.0 $tester_inputs
 
