// Reverse-map cache with residence and dirty bits in flip-flops.
module dcc_rmap (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [44:0]  rmap_base,
  output logic         rmap_init_done,

  // RESIDENCE SETS, NEVER DROPPED
  input  logic         res_set_valid,
  output logic         res_set_ready,
  input  logic [19:0]  res_set_frame,
  input  logic [7:0]   res_set_mask,
  input  logic         res_set_dirty,

  // RESIDENCE CLEARS, NEVER STALLED
  input  logic         res_clear_valid,
  input  logic [19:0]  res_clear_frame,
  input  logic [2:0]   res_clear_core,
  output logic         event_clear_dropped,

  // INSTALL FROM THE ALLOCATOR, FIELDS HELD UNTIL DONE
  input  logic         install_valid,
  output logic         install_ready,
  input  logic [19:0]  install_frame,
  input  logic [35:0]  install_ppn,
  input  logic [44:0]  install_pte_addr,
  input  logic [2:0]   install_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  install_vpn,      // bits 8:0 are the PTE address's low bits, not stored twice
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         install_done,

  // LOOKUP AND UPDATE FROM THE EVICTOR, FRAME HELD UNTIL DONE
  input  logic         rmap_lookup_valid,
  output logic         rmap_lookup_ready,
  input  logic [19:0]  rmap_lookup_frame,
  output logic         rmap_lookup_done,
  output logic [1:0]   rmap_state,
  output logic [35:0]  rmap_ppn,
  output logic [44:0]  rmap_pte_addr,
  output logic [2:0]   rmap_slot,
  output logic [35:0]  rmap_vpn,
  output logic [7:0]   rmap_residence,
  output logic         rmap_dirty,
  input  logic         rmap_update_valid,
  output logic         rmap_update_ready,
  input  logic [19:0]  rmap_update_frame,
  input  logic         rmap_update_invalid,  // the entry becomes invalid instead of queued
  output logic         rmap_update_done,

  // DRAIN
  input  logic [19:0]  drain_frame,
  output logic         rmap_frame_busy,

  // PAGE-TABLE CLIENT, TAGS 48 TO 51
  output logic         rmap_pt_req_valid,
  input  logic         rmap_pt_req_ready,
  output logic [44:0]  rmap_pt_req_addr,
  output logic         rmap_pt_req_write,
  output logic [63:0]  rmap_pt_req_wdata,
  output logic [5:0]   rmap_pt_req_tag,
  input  logic         pt_rsp_valid_q,
  input  logic [5:0]   pt_rsp_tag_q,
  input  logic [63:0]  pt_rsp_rdata_q,
  input  logic         pt_rsp_err_q
);

  localparam int SETS   = 4;      // residence-set pool
  localparam int CLEARS = 8;      // residence-clear queue

  // SRAM WORD
  // 35:0 PPN, 80:36 PTE address, 83:81 slot, 110:84 VPN 35:9, 121:111 tag, 122 valid,
  // 123 queued, 124 present (the word holds a frame's entry), 127:125 zero.
  localparam int W_VALID   = 122;
  localparam int W_QUEUED  = 123;
  localparam int W_PRESENT = 124;
  localparam int W_FREED   = 125;     // made invalid here, memory still to be told

  function automatic logic [1:0] lowest4(input logic [3:0] request);
    lowest4 = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (request[i]) begin
        lowest4 = 2'(i);
      end
    end
  endfunction

  function automatic logic [2:0] lowest8(input logic [7:0] request);
    lowest8 = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (request[i]) begin
        lowest8 = 3'(i);
      end
    end
  endfunction

  // TAG INIT SWEEP
  logic       init_active;
  logic [7:0] init_index;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_active    <= 1'b1;
      init_index     <= '0;
      rmap_init_done <= 1'b0;
    end else if (init_active) begin
      init_index <= init_index + 8'd1;
      if (init_index == 8'hFF) begin
        init_active    <= 1'b0;
        rmap_init_done <= 1'b1;
      end
    end
  end

  // ENGINE STATE
  typedef enum logic [3:0] {
    ENG_IDLE,
    ENG_READ,          // read the slot
    ENG_READ_WAIT,     // SRAM word into the engine register
    ENG_CHECK,         // tag compare, residence snapshot
    ENG_WB0,           // write back the old entry
    ENG_WB1,
    ENG_FETCH0,        // fetch the new entry
    ENG_FETCH1,
    ENG_RESPONSE_WAIT, // every page-table response in
    ENG_WRITE,         // write the slot; its flip-flop write follows down stages B and C
    ENG_WRITE_B,
    ENG_WRITE_C,
    ENG_DONE
  } engine_step_t;

  typedef enum logic [1:0] {
    OP_FETCH,          // bring a frame's entry in for a waiting residence set
    OP_LOOKUP,
    OP_UPDATE,
    OP_INSTALL
  } engine_op_t;

  engine_step_t engine_step;
  engine_op_t   engine_op;
  logic [19:0]  engine_frame;
  logic         engine_hold;
  logic [8:0]   engine_slot;

  assign engine_hold = engine_step != ENG_IDLE;
  assign engine_slot = engine_frame[8:0];

  // RESIDENCE-SET POOL
  // A set stays in the pool until its tag check hits, so the drain sees it all the way.
  logic [SETS-1:0] set_valid;
  logic [SETS-1:0] set_issued;
  logic [SETS-1:0] set_needs_fill;
  logic [19:0]     set_frame [SETS];
  logic [7:0]      set_mask [SETS];
  logic [SETS-1:0] set_dirty;

  logic       set_accept;
  logic [1:0] set_free_pick;

  assign res_set_ready = ~(&set_valid);
  assign set_accept    = res_set_valid & res_set_ready;
  assign set_free_pick = lowest4(~set_valid);

  // RESIDENCE-CLEAR QUEUE
  logic [CLEARS-1:0] clear_valid;
  logic [19:0]       clear_frame [CLEARS];
  logic [2:0]        clear_core [CLEARS];

  logic       clear_full;
  logic       clear_cancel_new;
  logic       clear_insert;
  logic [2:0] clear_free_pick;

  assign clear_full       = &clear_valid;
  assign clear_cancel_new = set_accept & (res_set_frame == res_clear_frame) & res_set_mask[res_clear_core];
  assign clear_insert     = res_clear_valid & ~clear_full & ~clear_cancel_new;
  assign clear_free_pick  = lowest8(~clear_valid);

  // A set cancels every older clear of its frame and core still waiting or in its tag check.
  logic [CLEARS-1:0] clear_cancel;

  always_comb begin
    for (int i = 0; i < CLEARS; i++) begin
      clear_cancel[i] = set_accept & (clear_frame[i] == res_set_frame) & res_set_mask[clear_core[i]];
    end
  end

  // BANK PIPELINES
  // Stage A picks one access for each bank, stage B registers the tag check and the slot's
  // flip-flops, stage C writes them. An engine access takes stage A and carries its flip-flop read
  // or write down to stage C, so each bank's flip-flops have one read and one write port.
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   bank_address [2];
  logic [127:0] bank_write_data [2];
  logic [127:0] bank_read_data [2];

  logic [1:0]   engine_bank_read;
  logic [1:0]   engine_bank_write;
  logic [127:0] engine_write_word;

  logic [SETS-1:0]   set_eligible [2];
  logic [CLEARS-1:0] clear_eligible [2];
  logic [1:0]        issue_set;
  logic [1:0]        issue_clear;
  logic [1:0]        set_pick [2];
  logic [2:0]        clear_pick [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < SETS; k++) begin
        set_eligible[b][k] = set_valid[k] & ~set_issued[k] & ~set_needs_fill[k] & (set_frame[k][0] == b[0])
                             & ~(engine_hold & (set_frame[k][8:0] == engine_slot));
      end
      for (int k = 0; k < CLEARS; k++) begin
        clear_eligible[b][k] = clear_valid[k] & (clear_frame[k][0] == b[0])
                               & ~(engine_hold & (clear_frame[k][8:0] == engine_slot));
      end
      set_pick[b]   = lowest4(set_eligible[b]);
      clear_pick[b] = lowest8(clear_eligible[b]);
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      issue_set[b]   = 1'b0;
      issue_clear[b] = 1'b0;
      if (init_active) begin
        bank_enable[b]     = 1'b1;
        bank_write[b]      = 1'b1;
        bank_address[b]    = init_index;
        bank_write_data[b] = '0;
      end else if (engine_bank_read[b] || engine_bank_write[b]) begin
        bank_enable[b]     = 1'b1;
        bank_write[b]      = engine_bank_write[b];
        bank_address[b]    = engine_frame[8:1];
        bank_write_data[b] = engine_write_word;
      end else begin
        issue_set[b]       = |set_eligible[b];
        issue_clear[b]     = ~(|set_eligible[b]) & (|clear_eligible[b]);
        bank_enable[b]     = issue_set[b] | issue_clear[b];
        bank_write[b]      = 1'b0;
        bank_address[b]    = issue_set[b] ? set_frame[set_pick[b]][8:1] : clear_frame[clear_pick[b]][8:1];
        bank_write_data[b] = engine_write_word;
      end
    end
  end

  dcc_sram_256x128 u_bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  dcc_sram_256x128 u_bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  logic [1:0]  engine_write_b;
  logic [1:0]  engine_access_b;

  // Stage B
  logic [1:0]  b_valid;
  logic [1:0]  b_engine;
  logic [1:0]  b_write;
  logic [1:0]  b_set;
  logic [1:0]  b_set_index [2];
  logic [19:0] b_frame [2];
  logic [2:0]  b_core [2];
  logic [1:0]  b_cancel;

  // Stage C
  logic [1:0]  c_valid;
  logic [1:0]  c_engine;
  logic [1:0]  c_write;
  logic [1:0]  c_set;
  logic [1:0]  c_set_index [2];
  logic [7:0]  c_index [2];
  logic [2:0]  c_core [2];
  logic [1:0]  c_cancel;
  logic [1:0]  c_hit;

  logic [1:0]  b_cancel_now;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      b_cancel_now[b] = set_accept & (b_frame[b] == res_set_frame) & res_set_mask[b_core[b]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      b_valid <= '0;
      c_valid <= '0;
    end else begin
      b_valid <= issue_set | issue_clear | engine_access_b;
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      b_engine[b]    <= engine_access_b[b];
      b_write[b]     <= engine_write_b[b];
      b_set[b]       <= issue_set[b];
      b_set_index[b] <= set_pick[b];
      b_frame[b]     <= engine_access_b[b] ? engine_frame
                                          : (issue_set[b] ? set_frame[set_pick[b]] : clear_frame[clear_pick[b]]);
      b_core[b]      <= clear_core[clear_pick[b]];
      b_cancel[b]    <= clear_cancel[clear_pick[b]];

      c_engine[b]    <= b_engine[b];
      c_write[b]     <= b_write[b];
      c_set[b]       <= b_set[b];
      c_set_index[b] <= b_set_index[b];
      c_index[b]     <= b_frame[b][8:1];
      c_core[b]      <= b_core[b];
      c_cancel[b]    <= b_cancel[b] | b_cancel_now[b];
      c_hit[b]       <= bank_read_data[b][W_PRESENT] & (bank_read_data[b][121:111] == b_frame[b][19:9]);
    end
  end

  // SET POOL UPDATE
  logic [SETS-1:0] set_done;
  logic [SETS-1:0] set_missed;
  logic            engine_release;

  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      set_done[k]   = 1'b0;
      set_missed[k] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        if (c_valid[b] && !c_engine[b] && c_set[b] && c_set_index[b] == 2'(k)) begin
          set_done[k]   = set_done[k] | c_hit[b];
          set_missed[k] = set_missed[k] | ~c_hit[b];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      set_valid      <= '0;
      set_issued     <= '0;
      set_needs_fill <= '0;
    end else begin
      for (int k = 0; k < SETS; k++) begin
        if (set_accept && set_free_pick == 2'(k)) begin
          set_valid[k]      <= 1'b1;
          set_issued[k]     <= 1'b0;
          set_needs_fill[k] <= 1'b0;
        end else begin
          if (set_done[k]) begin
            set_valid[k] <= 1'b0;
          end
          if (set_done[k] || set_missed[k]) begin
            set_issued[k] <= 1'b0;
          end
          if (set_missed[k]) begin
            set_needs_fill[k] <= 1'b1;
          end else if (engine_release) begin
            set_needs_fill[k] <= 1'b0;
          end
          for (int b = 0; b < 2; b++) begin
            if (issue_set[b] && set_pick[b] == 2'(k)) begin
              set_issued[k] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < SETS; k++) begin
      if (set_accept && set_free_pick == 2'(k)) begin
        set_frame[k] <= res_set_frame;
        set_mask[k]  <= res_set_mask;
        set_dirty[k] <= res_set_dirty;
      end
    end
  end

  // CLEAR QUEUE UPDATE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clear_valid         <= '0;
      event_clear_dropped <= 1'b0;
    end else begin
      event_clear_dropped <= res_clear_valid & clear_full & ~clear_cancel_new;
      for (int k = 0; k < CLEARS; k++) begin
        if (clear_insert && clear_free_pick == 3'(k)) begin
          clear_valid[k] <= 1'b1;
        end else if (clear_cancel[k]) begin
          clear_valid[k] <= 1'b0;
        end else begin
          for (int b = 0; b < 2; b++) begin
            if (issue_clear[b] && clear_pick[b] == 3'(k)) begin
              clear_valid[k] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < CLEARS; k++) begin
      if (clear_insert && clear_free_pick == 3'(k)) begin
        clear_frame[k] <= res_clear_frame;
        clear_core[k]  <= res_clear_core;
      end
    end
  end

  // DRAIN BUSY
  // The incoming set counts, so the hand-over from the response stage leaves no gap.
  logic [SETS-1:0] set_drain_match;

  always_comb begin
    for (int k = 0; k < SETS; k++) begin
      set_drain_match[k] = set_valid[k] & (set_frame[k] == drain_frame);
    end
  end

  assign rmap_frame_busy = (res_set_valid & (res_set_frame == drain_frame)) | (|set_drain_match);

  // RESIDENCE AND DIRTY FLIP-FLOPS
  // Each slot holds {dirty, residence[7:0]}. Stage B reads the slot of its access, with the value
  // that stage C writes in the same cycle forwarded, and registers it. Stage C computes the new
  // value once for the bank and drives it to every slot; only the written slot's clock gate opens,
  // so a slot needs no logic of its own besides the gate. Timing: the new value fans out to the
  // 2,304 flip-flops of a bank, and the stage B read is a 256-way AND-OR; both end in flip-flops.
  logic [8:0] slot_value [2][256];
  logic [8:0] b_read [2];
  logic [8:0] c_old [2];
  logic [8:0] c_new [2];
  logic [1:0] slot_write;

  logic [7:0] engine_residence_new;
  logic       engine_dirty_new;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_write[b] = c_valid[b] & (c_engine[b] ? c_write[b] : (c_hit[b] & (c_set[b] | ~c_cancel[b])));
      if (c_engine[b]) begin
        c_new[b] = {engine_dirty_new, engine_residence_new};
      end else if (c_set[b]) begin
        c_new[b] = c_old[b] | {set_dirty[c_set_index[b]], set_mask[c_set_index[b]]};
      end else begin
        c_new[b] = c_old[b] & ~{1'b0, 8'd1 << c_core[b]};
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [255:0] write_select;
    logic [255:0] read_select;
    logic [8:0]   read_value;

    always_comb begin
      write_select = '0;
      write_select[c_index[b]] = slot_write[b];
      read_select = '0;
      read_select[b_frame[b][8:1]] = 1'b1;
      read_value = '0;
      for (int i = 0; i < 256; i++) begin
        read_value = read_value | ({9{read_select[i]}} & slot_value[b][i]);
      end
    end

    assign b_read[b] = (slot_write[b] && c_index[b] == b_frame[b][8:1]) ? c_new[b] : read_value;

    always_ff @(posedge core_clk) begin
      c_old[b] <= b_read[b];
    end

    for (genvar i = 0; i < 256; i++) begin : g_slot
      logic       slot_clk;
      logic [8:0] value_q;

      dcc_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write_select[i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value_q <= c_new[b];
      end

      assign slot_value[b][i] = value_q;
    end
  end

  // ENGINE
  // One lookup, update, install or fill at a time. It holds its slot against sets and clears
  // from its read until its write, so the flip-flop snapshot and the write-back agree.
  logic [127:0] engine_word;
  logic         engine_invalid;
  logic [7:0]   engine_residence;
  logic         engine_dirty;
  logic [3:0]   tag_pending;          // tags 48 to 51 outstanding
  logic         access_failed;        // an access of this replacement was answered with an error

  logic         engine_start;
  engine_op_t   start_op;
  logic [19:0]  start_frame;
  logic [1:0]   fill_pick;

  assign fill_pick         = lowest4(set_needs_fill);
  assign engine_start      = rmap_init_done & ~engine_hold
                             & ((|set_needs_fill) | install_valid | rmap_update_valid | rmap_lookup_valid);
  assign install_ready     = rmap_init_done & ~engine_hold & ~(|set_needs_fill);
  assign rmap_update_ready = install_ready & ~install_valid;
  assign rmap_lookup_ready = rmap_update_ready & ~rmap_update_valid;

  always_comb begin
    if (|set_needs_fill) begin
      start_op    = OP_FETCH;
      start_frame = set_frame[fill_pick];
    end else if (install_valid) begin
      start_op    = OP_INSTALL;
      start_frame = install_frame;
    end else if (rmap_update_valid) begin
      start_op    = OP_UPDATE;
      start_frame = rmap_update_frame;
    end else begin
      start_op    = OP_LOOKUP;
      start_frame = rmap_lookup_frame;
    end
  end

  // Tag check and write-back decision on the registered word.
  logic        engine_hit;
  logic        old_live;
  logic [19:0] old_frame;

  assign engine_hit = engine_word[W_PRESENT] & (engine_word[121:111] == engine_frame[19:9]);
  assign old_live   = engine_word[W_PRESENT] & (engine_word[W_VALID] | engine_word[W_QUEUED] | engine_word[W_FREED]);
  assign old_frame  = {engine_word[121:111], engine_frame[8:0]};

  // Bank access requests.
  always_comb begin
    engine_bank_read  = '0;
    engine_bank_write = '0;
    if (engine_step == ENG_READ) begin
      engine_bank_read[engine_frame[0]] = 1'b1;
    end
    if (engine_step == ENG_WRITE) begin
      engine_bank_write[engine_frame[0]] = 1'b1;
    end
  end

  // Written word: an install, a queued entry, or the entry as fetched. An entry that an update makes invalid is
  // written back as invalid when it leaves the cache, because memory still holds it as valid.
  always_comb begin
    case (engine_op)
      OP_INSTALL: engine_write_word = {3'd0, 1'b1, 1'b0, 1'b1, engine_frame[19:9], install_vpn[35:9],
                                       install_slot, install_pte_addr, install_ppn};
      OP_UPDATE:  engine_write_word = {2'd0, engine_invalid, 1'b1, ~engine_invalid, 1'b0, engine_frame[19:9],
                                       111'd0};
      default:    engine_write_word = engine_word;
    endcase
  end

  assign engine_write_b       = engine_bank_write;
  assign engine_access_b      = engine_bank_read | engine_bank_write;
  assign engine_residence_new = ((engine_op == OP_FETCH) | (engine_op == OP_LOOKUP)) ? engine_residence : 8'd0;
  assign engine_dirty_new     = ((engine_op == OP_FETCH) | (engine_op == OP_LOOKUP)) & engine_dirty;

  // Waiting sets retry on the fast path once the engine lets its slot go.
  assign engine_release = engine_step == ENG_DONE;

  // Page-table requests: write-back words 0 and 1 on tags 48 and 49, fetches on 50 and 51.
  logic [44:0] pt_address;
  logic [1:0]  pt_which;
  logic        pt_grant;
  logic        rsp_mine;
  logic [1:0]  rsp_which;
  logic [63:0] old_word0;
  logic [63:0] old_word1;

  always_comb begin
    case (engine_step)
      ENG_WB0:    pt_which = 2'd0;
      ENG_WB1:    pt_which = 2'd1;
      ENG_FETCH0: pt_which = 2'd2;
      default:    pt_which = 2'd3;
    endcase
  end

  assign old_word0 = {engine_word[W_VALID], engine_word[110:84], engine_word[35:0]};
  assign old_word1 = {6'd0, engine_word[W_QUEUED], engine_dirty, engine_residence, engine_word[83:81],
                      engine_word[80:36]};

  assign rmap_pt_req_valid = ((engine_step == ENG_WB0) | (engine_step == ENG_WB1)
                              | (engine_step == ENG_FETCH0) | (engine_step == ENG_FETCH1))
                             & ~tag_pending[pt_which];
  assign rmap_pt_req_addr  = pt_address;
  assign rmap_pt_req_write = ~pt_which[1];
  assign rmap_pt_req_wdata = pt_which[0] ? old_word1 : old_word0;
  assign rmap_pt_req_tag   = {4'b1100, pt_which};
  assign pt_grant          = rmap_pt_req_valid & rmap_pt_req_ready;
  assign rsp_mine          = pt_rsp_valid_q & (pt_rsp_tag_q[5:2] == 4'b1100);
  assign rsp_which         = pt_rsp_tag_q[1:0];

  // Entry word address: the base plus twice the frame, plus the word. The sum is registered one
  // state ahead of the request that uses it. Timing: from the tag check through the 45-bit adder
  // is the engine's longest path.
  logic [19:0] address_frame;
  logic        address_word;
  logic        address_load;

  always_comb begin
    address_frame = engine_frame;
    address_word  = 1'b0;
    address_load  = 1'b0;
    case (engine_step)
      ENG_CHECK: begin
        address_frame = old_live ? old_frame : engine_frame;
        address_load  = 1'b1;
      end
      ENG_WB0: begin
        address_frame = old_frame;
        address_word  = 1'b1;
        address_load  = pt_grant;
      end
      ENG_WB1: begin
        address_load = pt_grant;
      end
      ENG_FETCH0: begin
        address_word = 1'b1;
        address_load = pt_grant;
      end
      default: begin
        address_load = 1'b0;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (address_load) begin
      pt_address <= rmap_base + {24'd0, address_frame, address_word};
    end
  end

  // Sequencer.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      engine_step      <= ENG_IDLE;
      tag_pending      <= '0;
      install_done     <= 1'b0;
      rmap_update_done <= 1'b0;
      rmap_lookup_done <= 1'b0;
    end else begin
      install_done     <= 1'b0;
      rmap_update_done <= 1'b0;
      rmap_lookup_done <= 1'b0;

      for (int t = 0; t < 4; t++) begin
        if (pt_grant && pt_which == 2'(t)) begin
          tag_pending[t] <= 1'b1;
        end else if (rsp_mine && rsp_which == 2'(t)) begin
          tag_pending[t] <= 1'b0;
        end
      end

      case (engine_step)
        ENG_IDLE: begin
          if (engine_start) begin
            engine_step <= ENG_READ;
          end
        end
        ENG_READ: begin
          engine_step <= ENG_READ_WAIT;
        end
        ENG_READ_WAIT: begin
          engine_step <= ENG_CHECK;
        end
        ENG_CHECK: begin
          // A lookup that hits answers at once; its word and snapshot stay in the engine registers.
          if (engine_hit && engine_op == OP_LOOKUP) begin
            engine_step      <= ENG_IDLE;
            rmap_lookup_done <= 1'b1;
          end else if (engine_hit && engine_op == OP_FETCH) begin
            engine_step <= ENG_DONE;
          end else if (engine_hit) begin
            engine_step <= ENG_WRITE;
          end else if (old_live) begin
            engine_step <= ENG_WB0;
          end else if ((engine_op == OP_LOOKUP) | (engine_op == OP_FETCH)) begin
            engine_step <= ENG_FETCH0;
          end else begin
            engine_step <= ENG_WRITE;
          end
        end
        ENG_WB0: begin
          if (pt_grant) begin
            engine_step <= ENG_WB1;
          end
        end
        ENG_WB1: begin
          if (pt_grant && ((engine_op == OP_LOOKUP) || (engine_op == OP_FETCH))) begin
            engine_step <= ENG_FETCH0;
          end else if (pt_grant) begin
            engine_step <= ENG_RESPONSE_WAIT;
          end
        end
        ENG_FETCH0: begin
          if (pt_grant) begin
            engine_step <= ENG_FETCH1;
          end
        end
        ENG_FETCH1: begin
          if (pt_grant) begin
            engine_step <= ENG_RESPONSE_WAIT;
          end
        end
        ENG_RESPONSE_WAIT: begin
          // A failed write-back or fetch starts the replacement again from the read of the slot, which
          // still holds the old entry and its flip-flops because the engine has kept the slot.
          if (!(|tag_pending) && access_failed) begin
            engine_step <= ENG_READ;
          end else if (!(|tag_pending)) begin
            engine_step <= ENG_WRITE;
          end
        end
        ENG_WRITE: begin
          engine_step <= ENG_WRITE_B;
        end
        ENG_WRITE_B: begin
          engine_step <= ENG_WRITE_C;
        end
        ENG_WRITE_C: begin
          engine_step <= ENG_DONE;
        end
        ENG_DONE: begin
          engine_step      <= ENG_IDLE;
          install_done     <= engine_op == OP_INSTALL;
          rmap_update_done <= engine_op == OP_UPDATE;
          rmap_lookup_done <= engine_op == OP_LOOKUP;
        end
        default: begin
          engine_step <= ENG_IDLE;
        end
      endcase
    end
  end

  // Engine registers: the op, the frame, the word and the flip-flop snapshot.
  // The engine's read of the slot passed stage B with its SRAM read, so stage C holds the
  // residence and dirty bits of the slot in the cycle of the tag check.
  logic [8:0] snapshot;

  assign snapshot = c_old[engine_frame[0]];

  always_ff @(posedge core_clk) begin
    if (engine_step == ENG_IDLE && engine_start) begin
      engine_op      <= start_op;
      engine_frame   <= start_frame;
      engine_invalid <= rmap_update_invalid;
    end
    if (engine_step == ENG_READ_WAIT) begin
      engine_word <= bank_read_data[engine_frame[0]];
    end
    if (engine_step == ENG_CHECK) begin
      engine_residence <= snapshot[7:0];
      engine_dirty     <= snapshot[8];
      access_failed    <= 1'b0;
    end
    if (rsp_mine && pt_rsp_err_q) begin
      access_failed <= 1'b1;
    end
    if (engine_step == ENG_FETCH0 && pt_grant) begin
      engine_word[127:111] <= {3'd0, 1'b1, 1'b0, 1'b0, engine_frame[19:9]};
    end
    if (rsp_mine && rsp_which == 2'd2) begin
      engine_word[W_VALID] <= pt_rsp_rdata_q[63];
      engine_word[110:84]  <= pt_rsp_rdata_q[62:36];
      engine_word[35:0]    <= pt_rsp_rdata_q[35:0];
    end
    if (rsp_mine && rsp_which == 2'd3) begin
      engine_word[W_QUEUED] <= pt_rsp_rdata_q[57];
      engine_word[83:81]    <= pt_rsp_rdata_q[47:45];
      engine_word[80:36]    <= pt_rsp_rdata_q[44:0];
      engine_residence      <= pt_rsp_rdata_q[55:48];
      engine_dirty          <= pt_rsp_rdata_q[56];
    end
  end

  // LOOKUP ANSWER
  assign rmap_state     = engine_word[W_VALID] ? 2'd2 : (engine_word[W_QUEUED] ? 2'd1 : 2'd0);
  assign rmap_ppn       = engine_word[35:0];
  assign rmap_pte_addr  = engine_word[80:36];
  assign rmap_slot      = engine_word[83:81];
  assign rmap_vpn       = {engine_word[110:84], engine_word[44:36]};
  assign rmap_residence = engine_residence;
  assign rmap_dirty     = engine_dirty;

endmodule
