// The testbench under a top that dumps the workload's throughput window as VCD
module power_window;

  spfi_tb spfi_tb ();

  string   vcd_file;
  bit      window_open = 1'b0;
  realtime from_ns;
  longint  upstream_start;
  longint  downstream_start;

  // The bench prints no time for its window. test_workload queues every packet
  // at once, waits 15 us and counts delivered words for 40 us, so the same
  // delays are taken here from the first queued packet. gate_sim.py compares
  // the words counted here with the bench's own line to hold the two together.
  initial begin
    if ($value$plusargs("activity_vcd=%s", vcd_file)) begin
      wait (spfi_tb_pkg::packet_vc.size() != 0);
      #15000.0;
      from_ns = $realtime;
      upstream_start = spfi_tb_pkg::delivered_words[spfi_tb_pkg::UPSTREAM];
      downstream_start = spfi_tb_pkg::delivered_words[spfi_tb_pkg::DOWNSTREAM];
      $dumpfile(vcd_file);
      $dumpvars(0, spfi_tb.dut);
      window_open = 1'b1;

      #40000.0;
      window_open = 1'b0;
      $display("ACTIVITY WINDOW %0.3f %0.3f ns, %0d words upstream, %0d downstream", from_ns, $realtime,
               spfi_tb_pkg::delivered_words[spfi_tb_pkg::UPSTREAM] - upstream_start,
               spfi_tb_pkg::delivered_words[spfi_tb_pkg::DOWNSTREAM] - downstream_start);

      // One picosecond on, so that the bench's line of this instant is printed
      #0.001;
      $finish;
    end
  end

endmodule
