// Transmit VC buffer. Halfwords from hin_port are packed into words and
// written, after a header word, into the VC's circular region of the four TX
// SRAMs, and a packet counts as complete after its last word. For each VC we
// hold the header words of the head packet and of the packet behind it, read
// back from the SRAM, so a VC with packets waiting is offered again with its
// next length as soon as a grant is taken. A granted packet is streamed to
// dll_tx through a short output FIFO that absorbs the SRAM read latency. Its
// space is freed when the last word leaves. The grant, the end of a packet and
// the release are registered before they reach the per-VC counts, so those
// take effect one cycle late.
module tx_buffer #(
  parameter int VC_COUNT = 8
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,
  input  logic                  host_rst_n,

  input  logic [15:0]           fifo_data,
  input  logic                  fifo_valid,
  output logic                  fifo_pop,

  output logic [VC_COUNT-1:0]   packet_ready,
  output logic [VC_COUNT*6-1:0] packet_length,

  input  logic                  read_start,
  input  logic [3:0]            read_vc,
  output logic [31:0]           read_data,
  output logic                  read_valid,
  output logic                  read_last,
  input  logic                  read_ready,

  output logic                  bad_header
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
  logic [8:0]  tail [16];
  logic [8:0]  head [16];
  logic [9:0]  free_words [16];
  logic [5:0]  header_length [16];
  logic [8:0]  fetch_address [16];
  logic [15:0] head_wanted;
  logic [15:0] next_wanted;

  // Input register
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_take;
  logic        in_clk;

  assign fifo_pop = fifo_valid && (!in_valid || in_take);

  clock_gate u_in_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= fifo_data;
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      in_valid <= 1'b0;
    end else if (fifo_pop || in_take) begin
      in_valid <= fifo_pop;
    end
  end

  // Packing state
  typedef enum logic [1:0] {
    PACK_HEADER,
    PACK_CHECK,
    PACK_PAYLOAD,
    PACK_DROP
  } pack_state_t;

  pack_state_t pack_state;
  logic [15:0] pack_header;
  logic [3:0]  pack_vc;
  logic [6:0]  pack_cost;
  logic [8:0]  pack_address;
  logic [5:0]  words_left;
  logic        high_half;
  logic [15:0] low_half;

  logic [3:0]  header_vc;
  logic        header_good;
  logic        header_fits;
  logic        header_take;
  logic        header_accept;
  logic        header_drop;
  logic        word_write;
  logic        packet_end;
  logic        end_q;

  assign header_vc = in_data[15:12];
  assign header_good = int'(header_vc) < VC_COUNT;
  assign pack_vc = pack_header[15:12];

  // A good header is taken first and checked against its VC's free words in
  // the next cycle (PACK_CHECK), so the VC mux stays off the path into the hin
  // FIFO's read pointer. That cycle also lets the packet before it be counted.
  logic [15:0] vc_fits;

  always_comb begin
    for (int v = 0; v < 16; v++) begin
      vc_fits[v] = free_words[v] >= 10'(pack_cost);
    end
  end

  assign header_fits = vc_fits[pack_vc];

  assign in_take = in_valid && pack_state != PACK_CHECK;
  assign header_take = in_take && pack_state == PACK_HEADER;
  assign header_accept = pack_state == PACK_CHECK && header_fits;
  assign header_drop = header_take && !header_good;
  assign word_write = in_take && pack_state == PACK_PAYLOAD && high_half;
  assign packet_end = word_write && words_left == '0;

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      end_q <= 1'b0;
    end else begin
      end_q <= packet_end;
    end
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      pack_state <= PACK_HEADER;
      words_left <= '0;
      high_half <= 1'b0;
    end else if (header_accept) begin
      pack_state <= PACK_PAYLOAD;
    end else if (in_take) begin
      case (pack_state)
        PACK_HEADER: begin
          pack_state <= header_good ? PACK_CHECK : PACK_DROP;
          words_left <= in_data[5:0];
          high_half <= 1'b0;
        end
        default: begin
          high_half <= !high_half;
          if (high_half) begin
            words_left <= words_left - 1'b1;
            if (words_left == '0) begin
              pack_state <= PACK_HEADER;
            end
          end
        end
      endcase
    end
  end

  logic pack_clk;
  logic address_clk;
  logic low_clk;

  clock_gate u_pack_gate (
    .clk(clk),
    .enable(header_take && header_good),
    .test_enable(scan_en),
    .gated_clk(pack_clk)
  );

  always_ff @(posedge pack_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      pack_header <= '0;
      pack_cost <= '0;
    end else begin
      pack_header <= in_data;
      pack_cost <= 7'(in_data[5:0]) + 7'd2;
    end
  end

  clock_gate u_address_gate (
    .clk(clk),
    .enable(header_accept || word_write),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      pack_address <= '0;
    end else if (header_accept) begin
      pack_address <= advance(tail[pack_vc], pack_vc[3:2], 7'd1);
    end else begin
      pack_address <= advance(pack_address, pack_vc[3:2], 7'd1);
    end
  end

  clock_gate u_low_gate (
    .clk(clk),
    .enable(in_take && pack_state == PACK_PAYLOAD && !high_half),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= in_data;
  end

  // Bad header pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_header <= 1'b0;
    end else begin
      bad_header <= header_drop;
    end
  end

  // SRAM write registers
  logic [3:0]  write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(header_accept || word_write),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (header_accept) begin
      write_address <= tail[pack_vc];
      write_data <= {16'h0, pack_header};
    end else begin
      write_address <= pack_address;
      write_data <= {in_data, low_half};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        write_enable[k] <= (header_accept || word_write) && pack_vc[1:0] == 2'(k);
      end
    end
  end

  // SRAM write port registers
  // The write is registered again before the SRAMs, which lie along the whole
  // south row. Every read of a written word (a header fetch after the packet
  // is counted, or a stream after its grant) comes at least two cycles later.
  logic [3:0]  port_enable;
  logic [8:0]  port_address;
  logic [31:0] port_data;
  logic        port_clk;

  clock_gate u_port_gate (
    .clk(clk),
    .enable(|write_enable),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_address <= write_address;
    port_data <= write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= '0;
    end else begin
      port_enable <= write_enable;
    end
  end

  // Read stream state
  logic       stream_active;
  logic       stream_issuing;
  logic [3:0] stream_vc;
  logic [6:0] stream_cost;
  logic [8:0] stream_address;
  logic [5:0] stream_left;
  logic       stream_begin;
  logic       stream_issue;
  logic       stream_release;
  logic       stream_clk;
  logic       stream_address_clk;

  logic       issued_valid [2];
  logic       issued_last [2];
  logic [1:0] issued_sram [2];
  logic [2:0] output_count;

  logic       start_q;
  logic [3:0] start_vc_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_vc_q <= '0;
    end else begin
      start_q <= read_start;
      start_vc_q <= read_vc;
    end
  end

  assign stream_begin = start_q && !stream_active;
  assign stream_issue = stream_issuing && (int'(output_count) + int'(issued_valid[0]) + int'(issued_valid[1]) < OUTPUT_DEPTH);
  assign stream_release = read_valid && read_ready && read_last;

  // The release is registered before it frees words, because read_ready
  // comes late from dll_tx.
  logic       release_q;
  logic [3:0] release_vc_q;
  logic [6:0] release_cost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q <= 1'b0;
      release_vc_q <= '0;
      release_cost_q <= '0;
    end else begin
      release_q <= stream_release;
      release_vc_q <= stream_vc;
      release_cost_q <= stream_cost;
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
      stream_cost <= '0;
    end else begin
      stream_vc <= start_vc_q;
      stream_cost <= 7'(header_length[start_vc_q]) + 7'd2;
    end
  end

  clock_gate u_stream_address_gate (
    .clk(clk),
    .enable(stream_begin || stream_issue),
    .test_enable(scan_en),
    .gated_clk(stream_address_clk)
  );

  always_ff @(posedge stream_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_address <= '0;
    end else if (stream_begin) begin
      stream_address <= advance(head[start_vc_q], start_vc_q[3:2], 7'd1);
    end else begin
      stream_address <= advance(stream_address, stream_vc[3:2], 7'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_issuing <= 1'b0;
      stream_left <= '0;
    end else if (stream_begin) begin
      stream_active <= 1'b1;
      stream_issuing <= 1'b1;
      stream_left <= header_length[start_vc_q];
    end else begin
      if (stream_issue) begin
        stream_left <= stream_left - 1'b1;
        if (stream_left == '0) begin
          stream_issuing <= 1'b0;
        end
      end
      if (stream_release) begin
        stream_active <= 1'b0;
      end
    end
  end

  // Header fetch, one at a time on each SRAM
  // A missing head header goes ahead of a header fetched in advance.
  logic [3:0]       read_enable;
  logic [4*9-1:0]   read_address;
  logic [4*32-1:0]  sram_data;
  logic [3:0]       fetch_issue;
  logic [3:0]       fetch_vc [4];
  logic [3:0]       fetch_valid [2];
  logic [3:0]       fetch_slot_vc [2][4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      fetch_issue[k] = 1'b0;
      fetch_vc[k] = 4'(k);
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (next_wanted[4 * slot + k]) begin
          fetch_issue[k] = 1'b1;
          fetch_vc[k] = 4'(4 * slot + k);
        end
      end
      for (int slot = SLOTS - 1; slot >= 0; slot--) begin
        if (head_wanted[4 * slot + k]) begin
          fetch_issue[k] = 1'b1;
          fetch_vc[k] = 4'(4 * slot + k);
        end
      end
      if (fetch_valid[0][k] || fetch_valid[1][k] || (stream_issue && stream_vc[1:0] == 2'(k))) begin
        fetch_issue[k] = 1'b0;
      end

      read_enable[k] = fetch_issue[k] || (stream_issue && stream_vc[1:0] == 2'(k));
      read_address[9*k +: 9] = fetch_issue[k] ? fetch_address[fetch_vc[k]] : stream_address;
    end
  end

  // SRAMs
  sram_2p512x32 u_sram [3:0] (
    .clk(clk),
    .write_enable(port_enable),
    .write_address(port_address),
    .write_data(port_data),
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

  // Read tags, one stage for the SRAM access and one for the pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 2; stage++) begin
        issued_valid[stage] <= 1'b0;
        issued_last[stage] <= 1'b0;
        issued_sram[stage] <= '0;
        fetch_valid[stage] <= '0;
        for (int k = 0; k < 4; k++) begin
          fetch_slot_vc[stage][k] <= '0;
        end
      end
    end else begin
      issued_valid[0] <= stream_issue;
      issued_last[0] <= stream_left == '0;
      issued_sram[0] <= stream_vc[1:0];
      fetch_valid[0] <= fetch_issue;
      fetch_slot_vc[0] <= fetch_vc;
      issued_valid[1] <= issued_valid[0];
      issued_last[1] <= issued_last[0];
      issued_sram[1] <= issued_sram[0];
      fetch_valid[1] <= fetch_valid[0];
      fetch_slot_vc[1] <= fetch_slot_vc[0];
    end
  end

  // Output FIFO
  logic [32:0] output_entry [OUTPUT_DEPTH];
  logic [1:0]  output_write_index;
  logic [1:0]  output_read_index;
  logic        output_push;
  logic        output_pop;

  assign output_push = issued_valid[1];
  assign output_pop = read_valid && read_ready;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_output
    logic        entry_clk;
    logic [32:0] entry_q;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(output_push && output_write_index == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {issued_last[1], pin_data[issued_sram[1]]};
    end

    assign output_entry[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  // Per-VC bookkeeping
  for (genvar v = VC_COUNT; v < 16; v++) begin : g_no_vc
    assign tail[v] = '0;
    assign head[v] = '0;
    assign free_words[v] = '0;
    assign header_length[v] = '0;
    assign fetch_address[v] = '0;
    assign head_wanted[v] = 1'b0;
    assign next_wanted[v] = 1'b0;
  end

  for (genvar v = 0; v < VC_COUNT; v++) begin : g_vc
    localparam logic [3:0] VC = 4'(v);

    logic       completed;
    logic       started;
    logic       released;
    logic       fetched;
    logic [5:0] fetched_length;
    logic [8:0] tail_q;
    logic [8:0] head_q;
    logic [9:0] free_q;
    logic [8:0] count_q;
    logic [5:0] length_q;
    logic       length_valid_q;
    logic [5:0] next_length_q;
    logic       next_valid_q;
    logic [8:0] fetch_q;
    logic       fetch_clk;
    logic       tail_clk;
    logic       head_clk;
    logic       free_clk;
    logic       count_clk;

    assign completed = end_q && pack_vc == VC;
    assign started = stream_begin && start_vc_q == VC;
    assign released = release_q && release_vc_q == VC;

    clock_gate u_tail_gate (
      .clk(clk),
      .enable(completed),
      .test_enable(scan_en),
      .gated_clk(tail_clk)
    );

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q <= region_base(VC[3:2]);
      end else begin
        tail_q <= pack_address;
      end
    end

    clock_gate u_head_gate (
      .clk(clk),
      .enable(started),
      .test_enable(scan_en),
      .gated_clk(head_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= region_base(VC[3:2]);
      end else begin
        head_q <= advance(head_q, VC[3:2], 7'(length_q) + 7'd2);
      end
    end

    clock_gate u_free_gate (
      .clk(clk),
      .enable(completed || released),
      .test_enable(scan_en),
      .gated_clk(free_clk)
    );

    always_ff @(posedge free_clk or negedge rst_n) begin
      if (!rst_n) begin
        free_q <= 10'(REGION_WORDS);
      end else begin
        free_q <= free_q - (completed ? 10'(pack_cost) : 10'd0) + (released ? 10'(release_cost_q) : 10'd0);
      end
    end

    clock_gate u_count_gate (
      .clk(clk),
      .enable(completed || started),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 9'(completed) - 9'(started);
      end
    end

    // Head and next headers, fetched from the SRAM
    // A fetch that returns as its head is started was issued for the next
    // header, which is then the new head.
    assign fetched = fetch_valid[1][v % 4] && fetch_slot_vc[1][v % 4] == VC;
    assign fetched_length = pin_data[v % 4][5:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        length_q <= '0;
        length_valid_q <= 1'b0;
        next_length_q <= '0;
        next_valid_q <= 1'b0;
      end else if (started) begin
        length_q <= fetched ? fetched_length : next_length_q;
        length_valid_q <= fetched || next_valid_q;
        next_valid_q <= 1'b0;
      end else if (fetched && length_valid_q) begin
        next_length_q <= fetched_length;
        next_valid_q <= 1'b1;
      end else if (fetched) begin
        length_q <= fetched_length;
        length_valid_q <= 1'b1;
      end
    end

    clock_gate u_fetch_gate (
      .clk(clk),
      .enable(fetched),
      .test_enable(scan_en),
      .gated_clk(fetch_clk)
    );

    always_ff @(posedge fetch_clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_q <= region_base(VC[3:2]);
      end else begin
        fetch_q <= advance(fetch_q, VC[3:2], 7'(fetched_length) + 7'd2);
      end
    end

    assign tail[v] = tail_q;
    assign head[v] = head_q;
    assign free_words[v] = free_q;
    assign header_length[v] = length_q;
    assign fetch_address[v] = fetch_q;
    assign head_wanted[v] = !length_valid_q && count_q != '0;
    assign next_wanted[v] = length_valid_q && !next_valid_q && count_q > 9'd1;
    // A packet is offered while its header is held, even while the packet
    // before it streams, because dll_tx takes a grant only at a frame
    // boundary, two cycles or more after the stream's last word. The next
    // header takes the head's place the cycle after read_start, and
    // qos_scheduler masks the taken VC itself in that cycle.
    assign packet_ready[v] = length_valid_q;
    assign packet_length[6*v +: 6] = length_q;
  end

endmodule
