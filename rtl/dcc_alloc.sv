// Frame allocator: free-frame queue and the four-slot fill sequencer.
module dcc_alloc #(
  parameter int MISS_ENTRIES = 24
) (
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            scan_en,
  input  logic                            enable,

  // ENTRIES FROM THE WALKER
  input  logic                            alloc_valid,
  output logic                            alloc_ready,
  input  logic [$clog2(MISS_ENTRIES)-1:0] alloc_entry,
  input  logic [2:0]                      alloc_slot,
  input  logic [35:0]                     alloc_vpn,
  input  logic [44:0]                     alloc_pte_addr,
  input  logic [63:0]                     alloc_pte,
  input  logic [MISS_ENTRIES-1:0]         entry_stale,

  // FREE-QUEUE PUSH FROM THE EVICTOR
  input  logic                            free_push_valid,
  output logic                            free_push_ready,
  input  logic [19:0]                     free_push_frame,
  output logic [8:0]                      free_level,

  // LOCKS
  output logic                            alloc_lock_valid,
  input  logic                            alloc_lock_ready,
  output logic [19:0]                     alloc_lock_frame,
  output logic [44:0]                     alloc_lock_addr,
  output logic [2:0]                      alloc_lock_slot,
  output logic [35:0]                     alloc_lock_vpn,
  input  logic [2:0]                      alloc_lock_index,
  output logic                            alloc_unlock_valid,
  output logic [2:0]                      alloc_unlock_index,
  input  logic                            lock_event_valid,
  input  logic [44:0]                     lock_event_addr,

  // PAGE-TABLE CLIENT, TAGS 32 TO 39
  output logic                            alloc_pt_req_valid,
  input  logic                            alloc_pt_req_ready,
  output logic [44:0]                     alloc_pt_req_addr,
  output logic                            alloc_pt_req_write,
  output logic [63:0]                     alloc_pt_req_wdata,
  output logic [5:0]                      alloc_pt_req_tag,
  input  logic                            pt_rsp_valid_q,
  input  logic [5:0]                      pt_rsp_tag_q,
  input  logic                            pt_rsp_err_q,

  // MOVER, IDS 0 TO 3
  output logic                            alloc_move_valid,
  input  logic                            alloc_move_ready,
  output logic                            alloc_move_writeback,
  output logic [19:0]                     alloc_move_frame,
  output logic [35:0]                     alloc_move_ppn,
  output logic [2:0]                      alloc_move_id,
  input  logic                            move_done_valid,
  input  logic [2:0]                      move_done_id,

  // REVERSE-MAP INSTALL
  output logic                            install_valid,
  input  logic                            install_ready,
  output logic [19:0]                     install_frame,
  output logic [35:0]                     install_ppn,
  output logic [44:0]                     install_pte_addr,
  output logic [2:0]                      install_slot,
  output logic [35:0]                     install_vpn,
  input  logic                            install_done,

  // PTE-CACHE FILL
  output logic                            ptec_fill_valid,
  input  logic                            ptec_fill_ready,
  output logic [$clog2(MISS_ENTRIES)-1:0] ptec_fill_entry,
  output logic [2:0]                      ptec_fill_slot,
  output logic [35:0]                     ptec_fill_vpn,
  output logic [63:0]                     ptec_fill_pte,

  // RESULT TO THE MISS TABLE
  output logic                            fill_result_valid,
  output logic [$clog2(MISS_ENTRIES)-1:0] fill_result_entry,
  output logic [19:0]                     fill_result_frame,
  output logic                            fill_result_writable,
  output logic                            fill_result_fault,
  output logic                            fill_result_replay
);

  localparam int E     = $clog2(MISS_ENTRIES);
  localparam int FILLS = 4;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_FRAME,         // 1: wait for a free frame
    STEP_LOCK,          // 2: lock frame and PTE address
    STEP_MARK,          // 3: write the PTE with PU added
    STEP_MARK_WAIT,
    STEP_MOVE,          // 4: fill the page into the frame
    STEP_MOVE_WAIT,
    STEP_INSTALL,       // 5: install the reverse-map entry
    STEP_INSTALL_WAIT,
    STEP_FINAL,         // 6: write the final PTE
    STEP_FINAL_WAIT,
    STEP_PTEC,          // 7: fill the PTE cache
    STEP_RETURN,        // frame back to the free queue after a failed mark or a lost PTE
    STEP_DONE           // unlock and answer, or replay
  } step_t;

  // Final PTE of a fill: VC set, PU clear, the frame in bits 47:12, every other bit as read.
  function automatic logic [63:0] final_pte(input logic [63:0] pte, input logic [19:0] frame);
    final_pte = (pte & ~64'h0000_FFFF_FFFF_F018) | {32'd0, frame, 12'h008};
  endfunction

  function automatic logic [1:0] lowest(input logic [FILLS-1:0] request);
    lowest = 2'd0;
    for (int i = FILLS - 1; i >= 0; i--) begin
      if (request[i]) begin
        lowest = 2'(i);
      end
    end
  endfunction

  // SLOT STATE
  step_t            slot_step [FILLS];
  logic [FILLS-1:0] slot_fault;
  logic [FILLS-1:0] slot_lost;        // a lock on the PTE address was broadcast since the hand-over
  logic [FILLS-1:0] slot_stale;       // the entry is marked stale
  logic [FILLS-1:0] slot_give_up;
  logic [FILLS-1:0] slot_replay;      // given up before its lock
  logic [E-1:0]     slot_entry [FILLS];
  logic [2:0]       slot_ctx [FILLS];
  logic [35:0]      slot_vpn [FILLS];
  logic [44:0]      slot_addr [FILLS];
  logic [63:0]      slot_pte [FILLS];
  logic [19:0]      slot_frame [FILLS];
  logic [2:0]       slot_lock [FILLS];

  // REQUEST VECTORS
  logic [FILLS-1:0] want_idle;
  logic [FILLS-1:0] want_frame;
  logic [FILLS-1:0] want_lock;
  logic [FILLS-1:0] want_pt;
  logic [FILLS-1:0] want_move;
  logic [FILLS-1:0] want_install;
  logic [FILLS-1:0] want_ptec;
  logic [FILLS-1:0] want_return;
  logic [FILLS-1:0] want_done;

  // GIVING UP
  // The walk read the PTE before the fill locks it. A lock on that address in between, by another fill, an
  // eviction or the PTE-lock command, may have changed the PTE, and a marking means the PTE may no longer be the
  // key's, so the fill writes nothing: it takes no lock, returns its frame and its entry is walked again. Lock
  // events are watched from the cycle after the walk's lock check, first on the walker's request and then in the
  // slot, and a lock request waits out the event of its cycle, whose lock it cannot see yet. So the request never
  // meets its address locked. The entry's stale flag stays set until its next lookup, which does not come before the
  // fill answers.
  logic [FILLS-1:0] slot_event;
  logic             request_event;
  logic             request_lost;

  assign request_event = lock_event_valid & (lock_event_addr == alloc_pte_addr);

  always_comb begin
    for (int i = 0; i < FILLS; i++) begin
      slot_event[i]   = lock_event_valid & (lock_event_addr == slot_addr[i]);
      slot_stale[i]   = |(entry_stale & (MISS_ENTRIES'(1) << slot_entry[i]));
      slot_give_up[i] = slot_lost[i] | slot_stale[i];
    end
  end

  always_comb begin
    for (int i = 0; i < FILLS; i++) begin
      want_idle[i]    = slot_step[i] == STEP_IDLE;
      want_frame[i]   = (slot_step[i] == STEP_FRAME) & ~slot_give_up[i];
      want_lock[i]    = (slot_step[i] == STEP_LOCK) & ~slot_give_up[i] & ~slot_event[i];
      want_pt[i]      = (slot_step[i] == STEP_MARK) | (slot_step[i] == STEP_FINAL);
      want_move[i]    = slot_step[i] == STEP_MOVE;
      want_install[i] = slot_step[i] == STEP_INSTALL;
      want_ptec[i]    = slot_step[i] == STEP_PTEC;
      want_return[i]  = slot_step[i] == STEP_RETURN;
      want_done[i]    = slot_step[i] == STEP_DONE;
    end
  end

  logic [1:0] idle_pick;
  logic [1:0] frame_pick;
  logic [1:0] lock_pick;
  logic [1:0] pt_pick;
  logic [1:0] move_pick;
  logic [1:0] install_pick;
  logic [1:0] ptec_pick;
  logic [1:0] return_pick;
  logic [1:0] done_pick;

  logic [FILLS-1:0] frame_onehot;
  logic [FILLS-1:0] move_onehot;
  logic             move_grant;

  logic pop;

  // Frames and the mover go round robin over the waiting slots. They are the resources that stay scarce under load,
  // and with the lowest slot first a slot freed by a finished fill takes the next walk and competes again at once,
  // so the highest waiting slot would never be served.
  dcc_round_robin #(
    .WIDTH (FILLS)
  ) u_frame_arbiter (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .request    (want_frame),
    .advance    (pop),
    .grant      (frame_onehot)
  );

  dcc_round_robin #(
    .WIDTH (FILLS)
  ) u_move_arbiter (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .request    (want_move),
    .advance    (move_grant),
    .grant      (move_onehot)
  );

  assign idle_pick    = lowest(want_idle);
  assign frame_pick   = lowest(frame_onehot);
  assign lock_pick    = lowest(want_lock);
  assign pt_pick      = lowest(want_pt);
  assign move_pick    = lowest(move_onehot);
  assign install_pick = lowest(want_install);
  assign ptec_pick    = lowest(want_ptec);
  assign return_pick  = lowest(want_return);
  assign done_pick    = lowest(want_done);

  // FREE QUEUE
  // A ring in the SRAM behind a four-entry head in flip-flops. A push goes straight to the head
  // only while the ring is empty and no refill read is in flight, so frames leave in push order.
  localparam int HEAD = 4;

  logic        push_ready;
  logic        push_valid;
  logic [19:0] push_frame;
  logic        return_push;

  logic [7:0]  ring_read_ptr;
  logic [7:0]  ring_write_ptr;
  logic [8:0]  ring_count;
  logic        refill_inflight;
  logic        refill_read;
  logic        ring_write;
  logic        head_bypass;
  // Frames take 20 of the 32 bits; the rest are written zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ring_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [19:0] head_entry [HEAD];
  logic [1:0]  head_read_ptr;
  logic [1:0]  head_write_ptr;
  logic [2:0]  head_count;
  logic        head_valid;
  logic [19:0] head_frame;
  logic        head_insert;
  logic [19:0] head_insert_frame;

  assign head_valid  = head_count != 3'd0;
  assign head_frame  = head_entry[head_read_ptr];
  assign pop         = (|want_frame) & head_valid & enable;

  assign refill_read = (ring_count != 9'd0) & ((head_count + {2'b00, refill_inflight}) < 3'd4);
  assign head_bypass = (ring_count == 9'd0) & ~refill_inflight & (head_count != 3'd4);
  assign push_ready  = head_bypass | (~refill_read & (ring_count != 9'd256));

  assign return_push     = (|want_return) & push_ready;
  assign push_valid      = return_push | free_push_valid;
  assign push_frame      = (|want_return) ? slot_frame[return_pick] : free_push_frame;
  assign free_push_ready = push_ready & ~(|want_return);
  assign ring_write      = push_valid & push_ready & ~head_bypass;

  assign head_insert       = refill_inflight | (push_valid & push_ready & head_bypass);
  assign head_insert_frame = refill_inflight ? ring_read_data[19:0] : push_frame;

  dcc_sram_256x32 u_free_queue (
    .clk        (core_clk),
    .enable     (refill_read | ring_write),
    .write      (ring_write),
    .address    (refill_read ? ring_read_ptr : ring_write_ptr),
    .write_data ({12'd0, push_frame}),
    .read_data  (ring_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ring_read_ptr   <= '0;
      ring_write_ptr  <= '0;
      ring_count      <= '0;
      refill_inflight <= 1'b0;
      head_read_ptr   <= '0;
      head_write_ptr  <= '0;
      head_count      <= '0;
      free_level      <= '0;
    end else begin
      refill_inflight <= refill_read;
      if (refill_read) begin
        ring_read_ptr <= ring_read_ptr + 8'd1;
      end
      if (ring_write) begin
        ring_write_ptr <= ring_write_ptr + 8'd1;
      end
      ring_count <= ring_count + {8'd0, ring_write} - {8'd0, refill_read};
      if (head_insert) begin
        head_write_ptr <= head_write_ptr + 2'd1;
      end
      if (pop) begin
        head_read_ptr <= head_read_ptr + 2'd1;
      end
      head_count <= head_count + {2'd0, head_insert} - {2'd0, pop};
      free_level <= free_level + {8'd0, push_valid & push_ready} - {8'd0, pop};
    end
  end

  // Head entries share one gate, opened when a frame enters.
  logic head_clk;

  dcc_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_insert),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  for (genvar i = 0; i < HEAD; i++) begin : g_head
    logic [19:0] frame_q;

    always_ff @(posedge head_clk) begin
      if (head_write_ptr == 2'(i)) begin
        frame_q <= head_insert_frame;
      end
    end

    assign head_entry[i] = frame_q;
  end

  // ENTRY FROM THE WALKER
  logic accept;

  assign alloc_ready = |want_idle;
  assign accept      = alloc_valid & alloc_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_lost <= 1'b0;
    end else if (accept) begin
      request_lost <= 1'b0;
    end else if (alloc_valid & request_event) begin
      request_lost <= 1'b1;
    end
  end

  // LOCK
  logic lock_grant;

  assign alloc_lock_valid = |want_lock;
  assign alloc_lock_frame = slot_frame[lock_pick];
  assign alloc_lock_addr  = slot_addr[lock_pick];
  assign alloc_lock_slot  = slot_ctx[lock_pick];
  assign alloc_lock_vpn   = slot_vpn[lock_pick];
  assign lock_grant       = alloc_lock_valid & alloc_lock_ready;

  // PAGE-TABLE WRITES
  // Tag 32 + slot marks the PTE with PU, tag 36 + slot writes the final PTE.
  logic        pt_final;
  logic [63:0] pt_pte;
  logic        pt_grant;
  logic        rsp_mine;
  logic [1:0]  rsp_slot;

  assign pt_final           = slot_step[pt_pick] == STEP_FINAL;
  assign pt_pte             = slot_pte[pt_pick];
  assign alloc_pt_req_valid = |want_pt;
  assign alloc_pt_req_addr  = slot_addr[pt_pick];
  assign alloc_pt_req_write = 1'b1;
  assign alloc_pt_req_tag   = {3'b100, pt_final, pt_pick};
  assign alloc_pt_req_wdata = pt_final ? final_pte(pt_pte, slot_frame[pt_pick]) : (pt_pte | 64'h10);
  assign pt_grant           = alloc_pt_req_valid & alloc_pt_req_ready;
  assign rsp_mine           = pt_rsp_valid_q & (pt_rsp_tag_q[5:3] == 3'b100);
  assign rsp_slot           = pt_rsp_tag_q[1:0];

  // MOVER
  assign alloc_move_valid     = |want_move;
  assign alloc_move_writeback = 1'b0;
  assign alloc_move_frame     = slot_frame[move_pick];
  assign alloc_move_ppn       = slot_pte[move_pick][47:12];
  assign alloc_move_id        = {1'b0, move_pick};
  assign move_grant           = alloc_move_valid & alloc_move_ready;

  // REVERSE-MAP INSTALL
  // One install at a time; its fields stay on the port until install_done.
  logic       install_busy;
  logic [1:0] install_owner;
  logic [1:0] install_sel;
  logic       install_grant;

  assign install_sel      = install_busy ? install_owner : install_pick;
  assign install_valid    = (|want_install) & ~install_busy;
  assign install_frame    = slot_frame[install_sel];
  assign install_ppn      = slot_pte[install_sel][47:12];
  assign install_pte_addr = slot_addr[install_sel];
  assign install_slot     = slot_ctx[install_sel];
  assign install_vpn      = slot_vpn[install_sel];
  assign install_grant    = install_valid & install_ready;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      install_busy <= 1'b0;
    end else if (install_grant) begin
      install_busy <= 1'b1;
    end else if (install_done) begin
      install_busy <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (install_grant) begin
      install_owner <= install_pick;
    end
  end

  // PTE-CACHE FILL
  logic [63:0] ptec_pte;
  logic        ptec_grant;

  assign ptec_pte        = slot_pte[ptec_pick];
  assign ptec_fill_valid = |want_ptec;
  assign ptec_fill_entry = slot_entry[ptec_pick];
  assign ptec_fill_slot  = slot_ctx[ptec_pick];
  assign ptec_fill_vpn   = slot_vpn[ptec_pick];
  assign ptec_fill_pte   = final_pte(ptec_pte, slot_frame[ptec_pick]);
  assign ptec_grant      = ptec_fill_valid & ptec_fill_ready;

  // RESULT AND UNLOCK
  logic done_any;

  assign done_any             = |want_done;
  assign fill_result_valid    = done_any;
  assign fill_result_entry    = slot_entry[done_pick];
  assign fill_result_frame    = slot_frame[done_pick];
  assign fill_result_writable = slot_pte[done_pick][1];
  assign fill_result_fault    = slot_fault[done_pick];
  assign fill_result_replay   = slot_replay[done_pick];
  assign alloc_unlock_valid   = done_any & ~slot_replay[done_pick];
  assign alloc_unlock_index   = slot_lock[done_pick];

  // STEP SEQUENCING
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int i = 0; i < FILLS; i++) begin
        slot_step[i] <= STEP_IDLE;
      end
      slot_fault  <= '0;
      slot_lost   <= '0;
      slot_replay <= '0;
    end else begin
      for (int i = 0; i < FILLS; i++) begin
        if (accept && idle_pick == 2'(i)) begin
          slot_lost[i] <= request_lost | request_event;
        end else if (slot_event[i] && (slot_step[i] == STEP_FRAME || slot_step[i] == STEP_LOCK)) begin
          slot_lost[i] <= 1'b1;
        end

        case (slot_step[i])
          STEP_IDLE: begin
            if (accept && idle_pick == 2'(i)) begin
              slot_step[i]   <= STEP_FRAME;
              slot_fault[i]  <= 1'b0;
              slot_replay[i] <= 1'b0;
            end
          end
          STEP_FRAME: begin
            if (slot_give_up[i]) begin
              slot_step[i]   <= STEP_DONE;
              slot_replay[i] <= 1'b1;
            end else if (pop && frame_pick == 2'(i)) begin
              slot_step[i] <= STEP_LOCK;
            end
          end
          STEP_LOCK: begin
            if (slot_give_up[i]) begin
              slot_step[i]   <= STEP_RETURN;
              slot_replay[i] <= 1'b1;
            end else if (lock_grant && lock_pick == 2'(i)) begin
              slot_step[i] <= STEP_MARK;
            end
          end
          STEP_MARK: begin
            if (pt_grant && pt_pick == 2'(i)) begin
              slot_step[i] <= STEP_MARK_WAIT;
            end
          end
          STEP_MARK_WAIT: begin
            if (rsp_mine && !pt_rsp_tag_q[2] && rsp_slot == 2'(i)) begin
              if (pt_rsp_err_q) begin
                slot_step[i]  <= STEP_RETURN;
                slot_fault[i] <= 1'b1;
              end else begin
                slot_step[i] <= STEP_MOVE;
              end
            end
          end
          STEP_MOVE: begin
            if (move_grant && move_pick == 2'(i)) begin
              slot_step[i] <= STEP_MOVE_WAIT;
            end
          end
          STEP_MOVE_WAIT: begin
            if (move_done_valid && move_done_id == {1'b0, 2'(i)}) begin
              slot_step[i] <= STEP_INSTALL;
            end
          end
          STEP_INSTALL: begin
            if (install_grant && install_pick == 2'(i)) begin
              slot_step[i] <= STEP_INSTALL_WAIT;
            end
          end
          STEP_INSTALL_WAIT: begin
            if (install_done) begin
              slot_step[i] <= STEP_FINAL;
            end
          end
          STEP_FINAL: begin
            if (pt_grant && pt_pick == 2'(i)) begin
              slot_step[i] <= STEP_FINAL_WAIT;
            end
          end
          STEP_FINAL_WAIT: begin
            // A failed final write leaves the frame installed; the evictor takes it back and
            // rewrites the PTE with PU clear.
            if (rsp_mine && pt_rsp_tag_q[2] && rsp_slot == 2'(i)) begin
              if (pt_rsp_err_q) begin
                slot_step[i]  <= STEP_DONE;
                slot_fault[i] <= 1'b1;
              end else begin
                slot_step[i] <= STEP_PTEC;
              end
            end
          end
          STEP_PTEC: begin
            if (ptec_grant && ptec_pick == 2'(i)) begin
              slot_step[i] <= STEP_DONE;
            end
          end
          STEP_RETURN: begin
            if (return_push && return_pick == 2'(i)) begin
              slot_step[i] <= STEP_DONE;
            end
          end
          STEP_DONE: begin
            if (done_pick == 2'(i)) begin
              slot_step[i] <= STEP_IDLE;
            end
          end
          default: begin
            slot_step[i] <= STEP_IDLE;
          end
        endcase
      end
    end
  end

  // SLOT FIELDS
  // The walker's fields load once a fill, under one gate for each slot.
  for (genvar i = 0; i < FILLS; i++) begin : g_slot
    logic        load;
    logic        load_clk;
    logic [E-1:0] entry_q;
    logic [2:0]  ctx_q;
    logic [35:0] vpn_q;
    logic [44:0] addr_q;
    logic [63:0] pte_q;
    logic [19:0] frame_q;
    logic [2:0]  lock_q;

    assign load = accept & (idle_pick == 2'(i));

    dcc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      entry_q <= alloc_entry;
      ctx_q   <= alloc_slot;
      vpn_q   <= alloc_vpn;
      addr_q  <= alloc_pte_addr;
      pte_q   <= alloc_pte;
    end

    always_ff @(posedge core_clk) begin
      if (pop && frame_pick == 2'(i)) begin
        frame_q <= head_frame;
      end
      if (lock_grant && lock_pick == 2'(i)) begin
        lock_q <= alloc_lock_index;
      end
    end

    assign slot_entry[i] = entry_q;
    assign slot_ctx[i]   = ctx_q;
    assign slot_vpn[i]   = vpn_q;
    assign slot_addr[i]  = addr_q;
    assign slot_pte[i]   = pte_q;
    assign slot_frame[i] = frame_q;
    assign slot_lock[i]  = lock_q;
  end

endmodule
