// Receive VC buffer. dll_rx writes a frame's payload past the VC's committed
// pointer and, when the frame passes, the header word in front of it, which
// commits the packet. For each VC we fetch the head packet's header word from
// the SRAM, and hout_port reads a packet as the header word and then the
// payload through a short output FIFO. Words freed by the host are counted per
// VC for the far end's credit. A host-out reset puts the packet being read
// back at the head of its VC, so it is read again in full after the reset.
module rx_buffer #(
  parameter int VC_COUNT = 8
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic                   host_rst_n,
  input  logic                   link_clear,

  input  logic                   frame_start,
  input  logic [3:0]             frame_vc,
  input  logic                   frame_write,
  input  logic [31:0]            frame_data,
  input  logic                   frame_commit,
  input  logic                   frame_abort,
  input  logic [5:0]             frame_length,
  output logic                   frame_overrun,

  output logic [VC_COUNT*12-1:0] rx_credit_count,

  output logic [VC_COUNT-1:0]    packet_ready,
  input  logic                   read_start,
  input  logic [3:0]             read_vc,
  output logic [31:0]            read_data,
  output logic                   read_valid,
  output logic                   read_first,
  output logic                   read_last,
  input  logic                   read_ready
);

  localparam int SLOTS = (VC_COUNT + 3) / 4;
  localparam int REGION_WORDS = 512 / SLOTS;
  localparam int OUTPUT_DEPTH = 4;

  // Region arithmetic
  // Regions of 170 words (three to an SRAM) are not a power of two, so every
  // pointer wraps by compare against its region's last word.
  function automatic logic [8:0] region_base(input logic [1:0] slot);
    return 9'(int'(slot) * REGION_WORDS);
  endfunction

  function automatic logic [8:0] advance(input logic [8:0] address, input logic [1:0] slot, input logic [6:0] step);
    logic [9:0] sum;
    sum = 10'(address) + 10'(step);
    if (sum >= 10'(region_base(slot)) + 10'(REGION_WORDS)) begin
      sum = sum - 10'(REGION_WORDS);
    end
    return sum[8:0];
  endfunction

  // Per-VC state, defined in g_vc and padded to 16 VCs
  logic [8:0]  committed [16];
  logic [8:0]  head [16];
  logic [9:0]  free_words [16];
  logic [5:0]  header_length [16];
  logic [15:0] header_valid;
  logic [15:0] packets_waiting;

  // Frame write
  logic       frame_active;
  logic [3:0] frame_vc_q;
  logic [8:0] frame_address;
  logic [9:0] frame_count;
  logic       frame_fits;
  logic       word_write;
  logic       header_write;
  logic       frame_clk;

  assign frame_fits = frame_count + 10'd2 <= free_words[frame_vc_q];
  assign word_write = frame_write && frame_active && !frame_overrun && frame_fits;
  assign header_write = frame_commit && frame_active && !frame_overrun && !link_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      frame_overrun <= 1'b0;
      frame_count <= '0;
    end else if (link_clear) begin
      frame_active <= 1'b0;
    end else if (frame_start) begin
      frame_active <= int'(frame_vc) < VC_COUNT;
      frame_overrun <= int'(frame_vc) >= VC_COUNT;
      frame_count <= '0;
    end else if (frame_commit || frame_abort) begin
      frame_active <= 1'b0;
    end else if (frame_write && frame_active && !frame_overrun) begin
      if (frame_fits) begin
        frame_count <= frame_count + 1'b1;
      end else begin
        frame_overrun <= 1'b1;
      end
    end
  end

  clock_gate u_frame_gate (
    .clk(clk),
    .enable(frame_start || word_write),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_vc_q <= '0;
      frame_address <= '0;
    end else if (frame_start) begin
      frame_vc_q <= frame_vc;
      frame_address <= advance(committed[frame_vc], frame_vc[3:2], 7'd1);
    end else begin
      frame_address <= advance(frame_address, frame_vc_q[3:2], 7'd1);
    end
  end

  // SRAM write registers
  logic [3:0]  write_enable;
  logic [3:0]  write_header;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(word_write || header_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (header_write) begin
      write_address <= committed[frame_vc_q];
      write_data <= {16'h0, frame_vc_q, 6'h0, frame_length};
    end else begin
      write_address <= frame_address;
      write_data <= frame_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
      write_header <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_enable[k] <= (word_write || header_write) && frame_vc_q[1:0] == 2'(k);
        write_header[k] <= header_write && frame_vc_q[1:0] == 2'(k);
      end
    end
  end

  // Read stream state
  logic       stream_active;
  logic       stream_header;
  logic       stream_issuing;
  logic [3:0] stream_vc;
  logic [5:0] stream_length;
  logic [8:0] stream_head;
  logic [8:0] stream_address;
  logic [5:0] stream_left;
  logic       stream_begin;
  logic       stream_issue;
  logic       stream_read;
  logic       stream_release;
  logic       stream_rewind;
  logic       stream_clk;
  logic       stream_address_clk;

  logic       issued_valid [2];
  logic       issued_first [2];
  logic       issued_last [2];
  logic [1:0] issued_sram [2];
  logic [2:0] output_count;

  // The stream state stays out of the host-out reset, so that the packet
  // being read can be rewound when that reset comes.
  assign stream_begin = read_start && !stream_active && host_rst_n;
  assign stream_issue = stream_issuing && host_rst_n
                        && (int'(output_count) + int'(issued_valid[0]) + int'(issued_valid[1]) < OUTPUT_DEPTH);
  assign stream_read = stream_issue && !stream_header;
  assign stream_release = stream_active && host_rst_n && read_valid && read_ready && read_last;
  assign stream_rewind = stream_active && !host_rst_n;

  // The stream start reaches the packet counts a cycle late, and the header
  // fetch of its VC waits for it. The release is registered before it frees
  // words, because read_ready comes from the hout FIFO's full flag late in
  // the cycle.
  logic       begin_q;
  logic [3:0] begin_vc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin_q <= 1'b0;
      begin_vc_q <= '0;
    end else begin
      begin_q <= stream_begin;
      begin_vc_q <= read_vc;
    end
  end

  logic       release_q;
  logic [3:0] release_vc_q;
  logic [5:0] release_length_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      release_vc_q <= '0;
      release_length_q <= '0;
    end else begin
      release_q <= stream_release;
      release_vc_q <= stream_vc;
      release_length_q <= stream_length;
    end
  end

  clock_gate u_stream_gate (
    .clk(clk),
    .enable(stream_begin),
    .test_enable(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_vc <= '0;
      stream_length <= '0;
      stream_head <= '0;
    end else begin
      stream_vc <= read_vc;
      stream_length <= header_length[read_vc];
      stream_head <= head[read_vc];
    end
  end

  clock_gate u_stream_address_gate (
    .clk(clk),
    .enable(stream_begin || stream_read),
    .test_enable(scan_en),
    .gated_clk(stream_address_clk)
  );

  always_ff @(posedge stream_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_address <= '0;
    end else if (stream_begin) begin
      stream_address <= advance(head[read_vc], read_vc[3:2], 7'd1);
    end else begin
      stream_address <= advance(stream_address, stream_vc[3:2], 7'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_header <= 1'b0;
      stream_issuing <= 1'b0;
      stream_left <= '0;
    end else if (stream_begin) begin
      stream_active <= 1'b1;
      stream_header <= 1'b1;
      stream_issuing <= 1'b1;
      stream_left <= header_length[read_vc];
    end else if (stream_release || stream_rewind) begin
      stream_active <= 1'b0;
      stream_header <= 1'b0;
      stream_issuing <= 1'b0;
    end else if (stream_issue) begin
      stream_header <= 1'b0;
      if (!stream_header) begin
        stream_left <= stream_left - 1'b1;
        if (stream_left == '0) begin
          stream_issuing <= 1'b0;
        end
      end
    end
  end

  // Header fetch, one at a time on each SRAM
  // A fetch waits while a header write to its SRAM is in the write register,
  // because that write may be the header that it would read.
  logic [3:0]      read_enable;
  logic [4*9-1:0]  read_address;
  logic [4*32-1:0] sram_data;
  logic [3:0]      fetch_issue;
  logic [3:0]      fetch_vc [4];
  logic [3:0]      fetch_valid [2];
  logic [3:0]      fetch_slot_vc [2][4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch_issue[k] = 1'b0;
      fetch_vc[k] = 4'(k);
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (packets_waiting[4 * slot + k] && !header_valid[4 * slot + k] && !(begin_q && begin_vc_q == 4'(4 * slot + k))) begin
          fetch_issue[k] = 1'b1;
          fetch_vc[k] = 4'(4 * slot + k);
        end
      end
      if (fetch_valid[0][k] || fetch_valid[1][k] || write_header[k] || (stream_read && stream_vc[1:0] == 2'(k))) begin
        fetch_issue[k] = 1'b0;
      end

      read_enable[k] = fetch_issue[k] || (stream_read && stream_vc[1:0] == 2'(k));
      read_address[9*k +: 9] = fetch_issue[k] ? head[fetch_vc[k]] : stream_address;
    end
  end

  // SRAMs
  sram_2p512x32 u_sram [3:0] (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(sram_data)
  );

  // Read data registers at the SRAM pins
  logic [31:0] pin_data [4];
  logic [3:0]  read_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= '0;
    end else begin
      read_enable_q <= read_enable;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_pin
    logic        pin_clk;
    logic [31:0] pin_q;

    clock_gate u_pin_gate (
      .clk(clk),
      .enable(read_enable_q[k]),
      .test_enable(scan_en),
      .gated_clk(pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_q <= sram_data[32*k +: 32];
    end

    assign pin_data[k] = pin_q;
  end

  // Header fetch tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        fetch_valid[stage] <= '0;
        for (int k = 0; k < 4; k++) begin
          fetch_slot_vc[stage][k] <= '0;
        end
      end
    end else begin
      fetch_valid[0] <= fetch_issue;
      fetch_slot_vc[0] <= fetch_vc;
      fetch_valid[1] <= fetch_valid[0];
      fetch_slot_vc[1] <= fetch_slot_vc[0];
    end
  end

  // Stream tags, one stage for the SRAM access and one for the pin register
  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        issued_valid[stage] <= 1'b0;
        issued_first[stage] <= 1'b0;
        issued_last[stage] <= 1'b0;
        issued_sram[stage] <= '0;
      end
    end else begin
      issued_valid[0] <= stream_issue;
      issued_first[0] <= stream_header;
      issued_last[0] <= !stream_header && stream_left == '0;
      issued_sram[0] <= stream_vc[1:0];
      issued_valid[1] <= issued_valid[0];
      issued_first[1] <= issued_first[0];
      issued_last[1] <= issued_last[0];
      issued_sram[1] <= issued_sram[0];
    end
  end

  // Output FIFO
  logic [33:0] output_entry [OUTPUT_DEPTH];
  logic [1:0]  output_write_index;
  logic [1:0]  output_read_index;
  logic [31:0] output_word;
  logic        output_push;
  logic        output_pop;

  assign output_push = issued_valid[1];
  assign output_pop = read_valid && read_ready;
  assign output_word = issued_first[1] ? {16'h0, stream_vc, 6'h0, stream_length} : pin_data[issued_sram[1]];

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_output
    logic        entry_clk;
    logic [33:0] entry_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(output_push && output_write_index == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {issued_first[1], issued_last[1], output_word};
    end

    assign output_entry[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      output_count <= '0;
      output_write_index <= '0;
      output_read_index <= '0;
    end else begin
      output_count <= output_count + 3'(output_push) - 3'(output_pop);
      if (output_push) begin
        output_write_index <= output_write_index + 1'b1;
      end
      if (output_pop) begin
        output_read_index <= output_read_index + 1'b1;
      end
    end
  end

  assign read_valid = output_count != '0;
  assign read_data = output_entry[output_read_index][31:0];
  assign read_last = output_entry[output_read_index][32];
  assign read_first = output_entry[output_read_index][33];

  // Per-VC bookkeeping
  for (genvar v = VC_COUNT; v < 16; v++) begin : g_no_vc
    assign committed[v] = '0;
    assign head[v] = '0;
    assign free_words[v] = '0;
    assign header_length[v] = '0;
    assign header_valid[v] = 1'b0;
    assign packets_waiting[v] = 1'b0;
  end

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    localparam logic [3:0] VC = 4'(v);

    logic        committing;
    logic        started;
    logic        counted;
    logic        released;
    logic        rewound;
    logic [8:0]  committed_q;
    logic [8:0]  head_q;
    logic [9:0]  free_q;
    logic [9:0]  free_released;
    logic [9:0]  free_committed;
    logic [9:0]  free_next;
    logic [8:0]  count_q;
    logic [11:0] credit_q;
    logic [5:0]  length_q;
    logic        length_valid_q;
    logic        committed_clk;
    logic        head_clk;
    logic        free_clk;
    logic        count_clk;
    logic        credit_clk;

    assign committing = header_write && frame_vc_q == VC;
    assign started = stream_begin && read_vc == VC;
    assign released = release_q && release_vc_q == VC;
    assign rewound = stream_rewind && stream_vc == VC;
    assign counted = begin_q && begin_vc_q == VC;

    // Both sums come from registers, and the commit, which is late through
    // link_clear, only selects one.
    assign free_released = free_q + (released ? 10'(release_length_q) + 10'd2 : 10'd0);
    assign free_committed = free_released - frame_count - 10'd1;
    assign free_next = committing ? free_committed : free_released;

    clock_gate u_committed_gate (
      .clk(clk),
      .enable(committing),
      .test_enable(scan_en),
      .gated_clk(committed_clk)
    );

    always_ff @(posedge committed_clk or negedge rst_n) begin
      if (!rst_n) begin
        committed_q <= region_base(VC[3:2]);
      end else begin
        committed_q <= frame_address;
      end
    end

    clock_gate u_head_gate (
      .clk(clk),
      .enable(started || rewound),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= region_base(VC[3:2]);
      end else if (rewound) begin
        head_q <= stream_head;
      end else begin
        head_q <= advance(head_q, VC[3:2], 7'(length_q) + 7'd2);
      end
    end

    clock_gate u_free_gate (
      .clk(clk),
      .enable(committing || released),
      .test_enable(scan_en),
      .gated_clk(free_clk)
    );

    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_q <= 10'(REGION_WORDS);
      end else begin
        free_q <= free_next;
      end
    end

    clock_gate u_count_gate (
      .clk(clk),
      .enable(committing || counted || rewound),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 9'(committing) + 9'(rewound) - 9'(counted);
      end
    end

    // Credit count, restarted from the free words at a link restart. A link
    // clear blocks the commit, so the free words then need no commit term.
    clock_gate u_credit_gate (
      .clk(clk),
      .enable(link_clear || released),
      .test_enable(scan_en),
      .gated_clk(credit_clk)
    );

    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q <= 12'(REGION_WORDS);
      end else if (link_clear) begin
        credit_q <= 12'(free_released);
      end else begin
        credit_q <= credit_q + 12'(release_length_q) + 12'd2;
      end
    end

    // Head header, fetched from the SRAM. A rewind restores the header of the
    // packet read last and drops a fetch of the one behind it still in flight.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        length_q <= '0;
        length_valid_q <= 1'b0;
      end else if (started) begin
        length_valid_q <= 1'b0;
      end else if (rewound) begin
        length_q <= stream_length;
        length_valid_q <= 1'b1;
      end else if (!length_valid_q && fetch_valid[1][v % 4] && fetch_slot_vc[1][v % 4] == VC) begin
        length_q <= pin_data[v % 4][5:0];
        length_valid_q <= 1'b1;
      end
    end

    assign committed[v] = committed_q;
    assign head[v] = head_q;
    assign free_words[v] = free_q;
    assign header_length[v] = length_q;
    assign header_valid[v] = length_valid_q;
    assign packets_waiting[v] = count_q != '0;
    assign packet_ready[v] = length_valid_q && !(stream_active && stream_vc == VC);
    assign rx_credit_count[12*v +: 12] = credit_q;
  end

endmodule
