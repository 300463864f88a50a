# Scan enable
# In the capture mode the tester changes scan_en 2 ns after the rising edge
# of clk_core at the earliest. At the slow corner the enable then reached
# three flops of the host-in FIFO, whose gated clocks arrive last, 0.16 ns
# inside their hold time. A chain of delay cells between the pad and the
# enable's first buffer delays every load alike, and setup had 6.1 ns to
# spare. SCAN_ENABLE_DELAYS sets the chain's length.
set scan_enable [[[inst $scan_enable_pad] findITerm p2c] getNet]
set scan_enable_loads [input_loads $scan_enable]
set delay_count $::env(SCAN_ENABLE_DELAYS)
set delayed $scan_enable
for {set index 0} {$index < $delay_count} {incr index} {
  set output_net ""
  if {$index == $delay_count - 1} {
    set output_net [new_net u_core.scan_enable_delayed]
  }
  set delayed [add_cell sg13g2_dlygate4sd3_1 u_core.scan_enable_delay_$index [list A $delayed] $output_net]
}
if {$delay_count > 0} {
  foreach {name pin} $scan_enable_loads {
    move_pin $name $pin $delayed
  }
}
puts "ECO: $delay_count delay cells ahead of [expr {[llength $scan_enable_loads] / 2}] loads of the scan enable's pad"
