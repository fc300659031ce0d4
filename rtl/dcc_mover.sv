// Page mover: memory commands, SEC-DED checked staging ring and credit-based beat streams.
module dcc_mover (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // COMMANDS FROM THE ALLOCATOR (IDS 0 TO 3)
  input  logic         alloc_move_valid,
  output logic         alloc_move_ready,
  input  logic         alloc_move_writeback,
  input  logic [19:0]  alloc_move_frame,
  input  logic [35:0]  alloc_move_ppn,
  input  logic [2:0]   alloc_move_id,

  // COMMANDS FROM THE EVICTOR (IDS 4 AND 5)
  input  logic         evict_move_valid,
  output logic         evict_move_ready,
  input  logic         evict_move_writeback,
  input  logic [19:0]  evict_move_frame,
  input  logic [35:0]  evict_move_ppn,
  input  logic [2:0]   evict_move_id,

  // COMPLETION
  output logic         move_done_valid,
  output logic [2:0]   move_done_id,
  output logic         move_done_poisoned,

  // MEMORY STOP
  output logic         mem_cmd_valid,
  input  logic         mem_cmd_ready,
  output logic         mem_cmd_write,
  output logic         mem_cmd_cache,
  output logic [35:0]  mem_cmd_page,
  input  logic         mem_in_valid,
  input  logic [255:0] mem_in_data,
  input  logic [31:0]  mem_in_ecc,
  output logic         mem_in_credit,
  output logic         mem_out_valid,
  output logic [255:0] mem_out_data,
  output logic [31:0]  mem_out_ecc,
  input  logic         mem_out_credit,

  // ECC EVENTS AND COUNTER EVENTS
  output logic [3:0]   ecc_corrected,   // lanes corrected in the beat written this cycle
  output logic [3:0]   ecc_poisoned,    // lanes poisoned in that beat
  output logic [19:0]  ecc_page,        // frame of a fill, PPN bits 19:0 of a writeback
  output logic [6:0]   ecc_beat,
  output logic         ecc_writeback,
  output logic         event_fill,
  output logic         event_writeback
);

  localparam int OUT_CREDITS = 32;

  // COMMAND QUEUE
  // Two entries used in order. Each entry keeps its command until the last outbound beat of its page has been sent.
  // The command, inbound and outbound pointers trail the tail in that order.
  logic [1:0]  entry_valid_q;
  logic [1:0]  entry_writeback_q;
  logic [1:0]  entry_read_sent_q;
  logic [1:0]  entry_write_sent_q;
  logic [1:0]  entry_poisoned_q;
  logic [19:0] entry_frame_q [2];
  logic [35:0] entry_ppn_q [2];
  logic [2:0]  entry_id_q [2];
  logic        tail_q;                  // entry that takes the next command
  logic        command_entry_q;         // entry whose memory commands go out next
  logic        in_entry_q;              // entry that the inbound beats belong to
  logic        out_entry_q;             // entry that the outbound beats belong to
  logic        evict_first_q;           // round-robin priority between the two sources

  logic        queue_space;
  logic        accept_alloc;
  logic        accept_evict;
  logic        accept;
  logic        accept_writeback;
  logic [19:0] accept_frame;
  logic [35:0] accept_ppn;
  logic [2:0]  accept_id;

  assign queue_space      = !entry_valid_q[tail_q];
  assign alloc_move_ready = queue_space && (!evict_move_valid || !evict_first_q);
  assign evict_move_ready = queue_space && (!alloc_move_valid || evict_first_q);
  assign accept_alloc     = alloc_move_valid && alloc_move_ready;
  assign accept_evict     = evict_move_valid && evict_move_ready;
  assign accept           = accept_alloc || accept_evict;
  assign accept_writeback = accept_evict ? evict_move_writeback : alloc_move_writeback;
  assign accept_frame     = accept_evict ? evict_move_frame : alloc_move_frame;
  assign accept_ppn       = accept_evict ? evict_move_ppn : alloc_move_ppn;
  assign accept_id        = accept_evict ? evict_move_id : alloc_move_id;

  // Entry payload on a gated clock for each entry.
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clk;
    logic [19:0] frame_q;
    logic [35:0] ppn_q;
    logic [2:0]  id_q;

    dcc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (accept && (tail_q == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      frame_q <= accept_frame;
      ppn_q   <= accept_ppn;
      id_q    <= accept_id;
    end

    assign entry_frame_q[entry] = frame_q;
    assign entry_ppn_q[entry]   = ppn_q;
    assign entry_id_q[entry]    = id_q;
  end

  // MEMORY COMMANDS
  // Each page issues its read and then its write. The next page's read follows at once, so it reaches the stop
  // while the current page is still streaming.
  logic        command_pending;
  logic        command_is_write;
  logic        command_transfer;
  logic        command_entry_writeback;
  logic [35:0] frame_page;

  assign command_entry_writeback = entry_writeback_q[command_entry_q];
  assign frame_page              = {16'd0, entry_frame_q[command_entry_q]};
  assign command_pending         = entry_valid_q[command_entry_q] && !entry_write_sent_q[command_entry_q];
  assign command_is_write        = entry_read_sent_q[command_entry_q];

  // mem_cmd_ready goes through two gates to the command flops; the port budget leaves room for them.
  assign command_transfer = mem_cmd_valid && mem_cmd_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mem_cmd_valid <= 1'b0;
    end else if (command_transfer) begin
      mem_cmd_valid <= 1'b0;
    end else if (!mem_cmd_valid && command_pending) begin
      mem_cmd_valid <= 1'b1;
    end
  end

  // A fill reads the PPN and writes the frame, a writeback the reverse.
  always_ff @(posedge core_clk) begin
    if (!mem_cmd_valid && command_pending) begin
      mem_cmd_write <= command_is_write;
      mem_cmd_cache <= command_entry_writeback ^ command_is_write;
      mem_cmd_page  <= (command_entry_writeback ^ command_is_write) ? frame_page : entry_ppn_q[command_entry_q];
    end
  end

  // INBOUND PORT REGISTERS
  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic [31:0]  in_ecc_q;
  logic         in_clk;

  dcc_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (mem_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= mem_in_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data_q <= mem_in_data;
    in_ecc_q  <= mem_in_ecc;
  end

  // SEC-DED DECODE
  logic         syndrome_valid_q;
  logic         correct_valid_q;
  logic         syndrome_clk;
  logic         correct_clk;
  logic [255:0] correct_data;
  logic [3:0]   lane_corrected;
  logic [3:0]   lane_poisoned;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      syndrome_valid_q <= 1'b0;
      correct_valid_q  <= 1'b0;
    end else begin
      syndrome_valid_q <= in_valid_q;
      correct_valid_q  <= syndrome_valid_q;
    end
  end

  dcc_clock_gate u_syndrome_gate (
    .clk         (core_clk),
    .enable      (in_valid_q),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clk)
  );

  dcc_clock_gate u_correct_gate (
    .clk         (core_clk),
    .enable      (syndrome_valid_q),
    .test_enable (scan_en),
    .gated_clk   (correct_clk)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_decode
    dcc_secded_decode u_decode (
      .syndrome_clk  (syndrome_clk),
      .correct_clk   (correct_clk),
      .data_in       (in_data_q[64*lane +: 64]),
      .check_in      (in_ecc_q[8*lane +: 8]),
      .data_out      (correct_data[64*lane +: 64]),
      .corrected     (lane_corrected[lane]),
      .uncorrectable (lane_poisoned[lane])
    );
  end

  // RING POINTERS AND CREDITS
  // Pointers count beats modulo 256, so the slot is the beat number within its page. The stop never holds more than
  // 128 inbound credits, so the write pointer never laps the read pointer.
  logic [7:0] write_pointer_q;
  logic [7:0] read_pointer_q;
  logic [5:0] out_credit_q;
  logic       out_credit_in_q;
  logic       read_beat;
  logic       read_last;
  logic       write_last;

  assign write_last = correct_valid_q && (write_pointer_q[6:0] == 7'd127);
  assign read_last  = read_pointer_q[6:0] == 7'd127;

  // A beat is read once it is in the ring, an outbound credit is held and its page's write command has gone out.
  assign read_beat = (read_pointer_q != write_pointer_q)
                  && (out_credit_q != 6'd0)
                  && entry_write_sent_q[out_entry_q];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      out_credit_q    <= 6'(OUT_CREDITS);
      out_credit_in_q <= 1'b0;
      mem_in_credit   <= 1'b0;
    end else begin
      if (correct_valid_q) begin
        write_pointer_q <= write_pointer_q + 8'd1;
      end
      if (read_beat) begin
        read_pointer_q <= read_pointer_q + 8'd1;
      end
      out_credit_q    <= out_credit_q - 6'(read_beat) + 6'(out_credit_in_q);
      out_credit_in_q <= mem_out_credit;
      mem_in_credit   <= read_beat;
    end
  end

  // STAGING RING
  // A read of a slot comes at least one cycle after its write, because the pointers move at the write's edge.
  logic [255:0] ring_data;

  dcc_sram_128x64_2p u_stage0 (
    .clk           (core_clk),
    .read_enable   (read_beat),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (ring_data[63:0]),
    .write_enable  (correct_valid_q),
    .write_address (write_pointer_q[6:0]),
    .write_data    (correct_data[63:0])
  );

  dcc_sram_128x64_2p u_stage1 (
    .clk           (core_clk),
    .read_enable   (read_beat),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (ring_data[127:64]),
    .write_enable  (correct_valid_q),
    .write_address (write_pointer_q[6:0]),
    .write_data    (correct_data[127:64])
  );

  dcc_sram_128x64_2p u_stage2 (
    .clk           (core_clk),
    .read_enable   (read_beat),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (ring_data[191:128]),
    .write_enable  (correct_valid_q),
    .write_address (write_pointer_q[6:0]),
    .write_data    (correct_data[191:128])
  );

  dcc_sram_128x64_2p u_stage3 (
    .clk           (core_clk),
    .read_enable   (read_beat),
    .read_address  (read_pointer_q[6:0]),
    .read_data     (ring_data[255:192]),
    .write_enable  (correct_valid_q),
    .write_address (write_pointer_q[6:0]),
    .write_data    (correct_data[255:192])
  );

  // POISON FLAGS
  // Four flags a slot, written with every beat. One clock gate serves each group of eight slots.
  logic [31:0] poison_group_q [16];

  for (genvar group = 0; group < 16; group++) begin : g_poison
    logic        group_clk;
    logic [31:0] flags_q;

    dcc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (correct_valid_q && (write_pointer_q[6:3] == 4'(group))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (write_pointer_q[2:0] == 3'(slot)) begin
          flags_q[4*slot +: 4] <= lane_poisoned;
        end
      end
    end

    assign poison_group_q[group] = flags_q;
  end

  // OUTBOUND READ STAGE
  logic       read_valid_q;
  logic       read_last_q;
  logic       read_entry_q;
  logic [3:0] read_poison_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_valid_q <= 1'b0;
      read_last_q  <= 1'b0;
    end else begin
      read_valid_q <= read_beat;
      read_last_q  <= read_beat && read_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_beat) begin
      read_entry_q  <= out_entry_q;
      read_poison_q <= poison_group_q[read_pointer_q[6:3]][4*read_pointer_q[2:0] +: 4];
    end
  end

  // OUTBOUND ENCODE AND PORT REGISTERS
  // The encoder sits between the SRAM read data and the port flops: about seven XOR levels, the longest path here.
  logic [31:0] out_check;
  logic        out_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_encode
    dcc_secded_encode u_encode (
      .data   (ring_data[64*lane +: 64]),
      .poison (read_poison_q[lane]),
      .check  (out_check[8*lane +: 8])
    );
  end

  dcc_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    mem_out_data <= ring_data;
    mem_out_ecc  <= out_check;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mem_out_valid <= 1'b0;
    end else begin
      mem_out_valid <= read_valid_q;
    end
  end

  // COMPLETION
  // The done pulse leaves with the page's last outbound beat, and the entry is freed at the same edge.
  logic done;

  assign done = read_last_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      move_done_valid <= 1'b0;
      event_fill      <= 1'b0;
      event_writeback <= 1'b0;
    end else begin
      move_done_valid <= done;
      event_fill      <= done && !entry_writeback_q[read_entry_q];
      event_writeback <= done && entry_writeback_q[read_entry_q];
    end
  end

  always_ff @(posedge core_clk) begin
    if (done) begin
      move_done_id       <= entry_id_q[read_entry_q];
      move_done_poisoned <= entry_poisoned_q[read_entry_q];
    end
  end

  // QUEUE STATE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid_q      <= '0;
      entry_writeback_q  <= '0;
      entry_read_sent_q  <= '0;
      entry_write_sent_q <= '0;
      entry_poisoned_q   <= '0;
      tail_q             <= 1'b0;
      command_entry_q    <= 1'b0;
      in_entry_q         <= 1'b0;
      out_entry_q        <= 1'b0;
      evict_first_q      <= 1'b0;
    end else begin
      if (accept) begin
        entry_valid_q[tail_q]      <= 1'b1;
        entry_writeback_q[tail_q]  <= accept_writeback;
        entry_read_sent_q[tail_q]  <= 1'b0;
        entry_write_sent_q[tail_q] <= 1'b0;
        entry_poisoned_q[tail_q]   <= 1'b0;
        tail_q                     <= !tail_q;
        evict_first_q              <= !accept_evict;
      end

      if (command_transfer) begin
        if (mem_cmd_write) begin
          entry_write_sent_q[command_entry_q] <= 1'b1;
          command_entry_q                     <= !command_entry_q;
        end else begin
          entry_read_sent_q[command_entry_q] <= 1'b1;
        end
      end

      if (correct_valid_q && (lane_poisoned != 4'd0)) begin
        entry_poisoned_q[in_entry_q] <= 1'b1;
      end
      if (write_last) begin
        in_entry_q <= !in_entry_q;
      end

      if (read_beat && read_last) begin
        out_entry_q <= !out_entry_q;
      end
      if (done) begin
        entry_valid_q[read_entry_q] <= 1'b0;
      end
    end
  end

  // ECC EVENTS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ecc_corrected <= '0;
      ecc_poisoned  <= '0;
    end else begin
      ecc_corrected <= correct_valid_q ? lane_corrected : 4'd0;
      ecc_poisoned  <= correct_valid_q ? lane_poisoned : 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (correct_valid_q) begin
      ecc_page      <= entry_writeback_q[in_entry_q] ? entry_ppn_q[in_entry_q][19:0] : entry_frame_q[in_entry_q];
      ecc_beat      <= write_pointer_q[6:0];
      ecc_writeback <= entry_writeback_q[in_entry_q];
    end
  end

endmodule
