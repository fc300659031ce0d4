// Evictor: hand sweep over the frames, eviction sequence and the evict-page command.
module dcc_evict (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [20:0]  frame_count,
  input  logic [8:0]   water_low,
  input  logic [8:0]   water_high,
  input  logic [8:0]   free_level,

  // EVICT-PAGE COMMAND
  input  logic         evict_page_valid,
  input  logic [19:0]  evict_page_frame,
  output logic         evict_page_busy,
  output logic         evict_page_empty,     // the last commanded frame held no page

  // REVERSE MAP
  output logic         rmap_lookup_valid,
  input  logic         rmap_lookup_ready,
  output logic [19:0]  rmap_lookup_frame,
  input  logic         rmap_lookup_done,
  input  logic [1:0]   rmap_state,
  input  logic [35:0]  rmap_ppn,
  input  logic [44:0]  rmap_pte_addr,
  input  logic [2:0]   rmap_slot,
  input  logic [35:0]  rmap_vpn,
  input  logic [7:0]   rmap_residence,
  input  logic         rmap_dirty,
  output logic         rmap_update_valid,
  input  logic         rmap_update_ready,
  output logic [19:0]  rmap_update_frame,
  input  logic         rmap_update_done,

  // FREE QUEUE
  output logic         free_push_valid,
  input  logic         free_push_ready,
  output logic [19:0]  free_push_frame,

  // ORDERING UNIT
  output logic         evict_lock_valid,
  input  logic         evict_lock_ready,
  output logic [19:0]  evict_lock_frame,
  output logic [44:0]  evict_lock_addr,
  output logic [2:0]   evict_lock_slot,
  output logic [35:0]  evict_lock_vpn,
  input  logic [2:0]   evict_lock_index,
  output logic         evict_unlock_valid,
  output logic [2:0]   evict_unlock_index,
  output logic         evict_unlock_keep,
  output logic         drain_valid,
  input  logic         drain_done,
  output logic         shootdown_valid,
  output logic [7:0]   shootdown_mask,
  input  logic         shootdown_done,

  // PAGE-TABLE CLIENT, TAGS 40 TO 43
  output logic         evict_pt_req_valid,
  input  logic         evict_pt_req_ready,
  output logic [44:0]  evict_pt_req_addr,
  output logic         evict_pt_req_write,
  output logic [63:0]  evict_pt_req_wdata,
  output logic [5:0]   evict_pt_req_tag,
  input  logic         pt_rsp_valid_q,
  input  logic [5:0]   pt_rsp_tag_q,
  input  logic [63:0]  pt_rsp_rdata_q,
  input  logic         pt_rsp_err_q,

  // MOVER, IDS 4 (SWEEP) AND 5 (COMMAND)
  output logic         evict_move_valid,
  input  logic         evict_move_ready,
  output logic         evict_move_writeback,
  output logic [19:0]  evict_move_frame,
  output logic [35:0]  evict_move_ppn,
  output logic [2:0]   evict_move_id,
  input  logic         move_done_valid,
  input  logic [2:0]   move_done_id,

  // PTE-CACHE INVALIDATE
  output logic         ptec_evict_valid,
  input  logic         ptec_evict_ready,
  output logic [35:0]  ptec_evict_vpn,
  output logic [19:0]  ptec_evict_frame,

  // COUNTER EVENTS
  output logic         event_eviction
);

  typedef enum logic [4:0] {
    EV_IDLE,
    EV_LOOKUP,          // read the entry at the hand (or the commanded frame)
    EV_LOOKUP_WAIT,
    EV_MARK_FREE,       // invalid entry: mark queued, then push
    EV_MARK_FREE_WAIT,
    EV_PUSH_FREE,
    EV_LOCK,            // 1: lock frame and PTE address
    EV_DRAIN,           // 2: wait for answers naming the frame to leave
    EV_DRAIN_WAIT,
    EV_RESIDENCE,       // 3: read the residence and dirty bits after the drain
    EV_RESIDENCE_WAIT,
    EV_SHOOT,           //    shootdown to the cores whose bit is set
    EV_SHOOT_WAIT,
    EV_PTE_READ,        // 4: read the PTE, write it with PU added
    EV_PTE_READ_WAIT,
    EV_PTE_MARK,
    EV_PTE_MARK_WAIT,
    EV_MOVE,            // 5: write the page back if dirty
    EV_MOVE_WAIT,
    EV_PTE_FINAL,       // 6: final PTE
    EV_PTE_FINAL_WAIT,
    EV_PTEC,            // 7: PTE-cache invalidate, mark queued, push, unlock
    EV_QUEUE,
    EV_QUEUE_WAIT,
    EV_PUSH,
    EV_UNLOCK,
    EV_ABORT            // page-table error: unlock and leave the frame as it is
  } evict_step_t;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_VALID   = 2'd2;

  evict_step_t step;

  // WATER MARKS
  // The sweep starts below the low mark and runs until the high mark.
  logic running;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      running <= 1'b0;
    end else if (!enable || free_level >= water_high) begin
      running <= 1'b0;
    end else if (free_level < water_low) begin
      running <= 1'b1;
    end
  end

  // EVICT-PAGE COMMAND
  logic command_pending;
  logic command_active;
  logic [19:0] command_frame;

  assign evict_page_busy = command_pending | command_active;

  // HAND AND SWEEP
  // sweep_count counts the frames passed since a free frame was last found. A full sweep
  // without one turns on forced eviction; a forced sweep that finds no valid frame either
  // (every frame is queued) parks the hand until the queue level falls.
  logic [19:0] hand;
  logic [20:0] sweep_count;
  logic        forced;
  logic        parked;
  logic [8:0]  parked_level;
  logic [20:0] hand_next;
  logic        sweep_go;

  assign hand_next = {1'b0, hand} + 21'd1;
  assign sweep_go  = running & (frame_count != 21'd0) & ~(parked & (free_level >= parked_level));

  // VICTIM
  logic [19:0] victim_frame;
  logic [35:0] victim_ppn;
  logic [44:0] victim_addr;
  logic [2:0]  victim_slot;
  logic [35:0] victim_vpn;
  logic [7:0]  victim_residence;
  logic        victim_dirty;
  logic [63:0] victim_pte;
  logic [2:0]  victim_lock;
  logic        victim_command;

  // Step outcomes that finish a frame.
  logic finish;
  logic finish_found;

  // LOOKUP DECISION
  logic take_victim;

  assign take_victim = (rmap_state == STATE_VALID)
                       & (victim_command | forced | (rmap_residence == 8'd0));

  // PAGE-TABLE ACCESSES
  // Tag 40 reads the PTE, 41 writes it with PU added, 42 writes the final PTE.
  logic       rsp_mine;
  logic       pt_grant;
  logic [1:0] pt_which;

  always_comb begin
    case (step)
      EV_PTE_READ,
      EV_PTE_READ_WAIT: pt_which = 2'd0;
      EV_PTE_MARK,
      EV_PTE_MARK_WAIT: pt_which = 2'd1;
      default:          pt_which = 2'd2;
    endcase
  end

  assign evict_pt_req_valid = (step == EV_PTE_READ) | (step == EV_PTE_MARK) | (step == EV_PTE_FINAL);
  assign evict_pt_req_addr  = victim_addr;
  assign evict_pt_req_write = step != EV_PTE_READ;
  assign evict_pt_req_tag   = {4'b1010, pt_which};
  assign pt_grant           = evict_pt_req_valid & evict_pt_req_ready;
  assign rsp_mine           = pt_rsp_valid_q & (pt_rsp_tag_q == {4'b1010, pt_which});

  // Final PTE: VC clear, the PPN in bits 47:12, PU kept for the evict-page command.
  always_comb begin
    if (step == EV_PTE_MARK) begin
      evict_pt_req_wdata = victim_pte | 64'h10;
    end else begin
      evict_pt_req_wdata = (victim_pte & ~64'h0000_FFFF_FFFF_F018) | {16'd0, victim_ppn, 12'd0}
                           | {59'd0, victim_command, 4'd0};
    end
  end

  // HANDSHAKES
  assign rmap_lookup_valid = (step == EV_LOOKUP) | (step == EV_RESIDENCE);
  assign rmap_lookup_frame = victim_frame;
  assign rmap_update_valid = (step == EV_MARK_FREE) | (step == EV_QUEUE);
  assign rmap_update_frame = victim_frame;

  assign free_push_valid = (step == EV_PUSH_FREE) | (step == EV_PUSH);
  assign free_push_frame = victim_frame;

  assign evict_lock_valid   = step == EV_LOCK;
  assign evict_lock_frame   = victim_frame;
  assign evict_lock_addr    = victim_addr;
  assign evict_lock_slot    = victim_slot;
  assign evict_lock_vpn     = victim_vpn;
  assign evict_unlock_valid = (step == EV_UNLOCK) | (step == EV_ABORT);
  assign evict_unlock_index = victim_lock;
  assign evict_unlock_keep  = (step == EV_UNLOCK) & victim_command;

  assign drain_valid     = step == EV_DRAIN;
  assign shootdown_valid = step == EV_SHOOT;
  assign shootdown_mask  = victim_residence;

  assign evict_move_valid     = step == EV_MOVE;
  assign evict_move_writeback = 1'b1;
  assign evict_move_frame     = victim_frame;
  assign evict_move_ppn       = victim_ppn;
  assign evict_move_id        = {2'b10, victim_command};

  assign ptec_evict_valid = step == EV_PTEC;
  assign ptec_evict_vpn   = victim_vpn;
  assign ptec_evict_frame = victim_frame;

  assign event_eviction = step == EV_UNLOCK;

  assign finish       = (step == EV_UNLOCK) | (step == EV_ABORT) | ((step == EV_PUSH_FREE) & free_push_ready)
                        | ((step == EV_LOOKUP_WAIT) & rmap_lookup_done & ~take_victim
                           & (victim_command | (rmap_state != STATE_INVALID)));
  assign finish_found = (step == EV_UNLOCK) | (step == EV_PUSH_FREE);

  // SEQUENCER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step            <= EV_IDLE;
      command_pending <= 1'b0;
      command_active  <= 1'b0;
      evict_page_empty <= 1'b0;
    end else begin
      if (evict_page_valid && !evict_page_busy) begin
        command_pending <= 1'b1;
      end

      case (step)
        EV_IDLE: begin
          if (command_pending) begin
            command_pending <= 1'b0;
            command_active  <= 1'b1;
            step            <= EV_LOOKUP;
          end else if (sweep_go) begin
            step <= EV_LOOKUP;
          end
        end
        EV_LOOKUP: begin
          if (rmap_lookup_ready) begin
            step <= EV_LOOKUP_WAIT;
          end
        end
        EV_LOOKUP_WAIT: begin
          if (rmap_lookup_done) begin
            if (take_victim) begin
              step <= EV_LOCK;
            end else if (!victim_command && rmap_state == STATE_INVALID) begin
              step <= EV_MARK_FREE;
            end else begin
              step <= EV_IDLE;
            end
          end
        end
        EV_MARK_FREE: begin
          if (rmap_update_ready) begin
            step <= EV_MARK_FREE_WAIT;
          end
        end
        EV_MARK_FREE_WAIT: begin
          if (rmap_update_done) begin
            step <= EV_PUSH_FREE;
          end
        end
        EV_PUSH_FREE: begin
          if (free_push_ready) begin
            step <= EV_IDLE;
          end
        end
        EV_LOCK: begin
          if (evict_lock_ready) begin
            step <= EV_DRAIN;
          end
        end
        EV_DRAIN: begin
          step <= EV_DRAIN_WAIT;
        end
        EV_DRAIN_WAIT: begin
          if (drain_done) begin
            step <= EV_RESIDENCE;
          end
        end
        EV_RESIDENCE: begin
          if (rmap_lookup_ready) begin
            step <= EV_RESIDENCE_WAIT;
          end
        end
        EV_RESIDENCE_WAIT: begin
          if (rmap_lookup_done) begin
            if (rmap_state != STATE_VALID) begin
              step <= EV_ABORT;
            end else if (rmap_residence != 8'd0) begin
              step <= EV_SHOOT;
            end else begin
              step <= EV_PTE_READ;
            end
          end
        end
        EV_SHOOT: begin
          step <= EV_SHOOT_WAIT;
        end
        EV_SHOOT_WAIT: begin
          if (shootdown_done) begin
            step <= EV_PTE_READ;
          end
        end
        EV_PTE_READ: begin
          if (pt_grant) begin
            step <= EV_PTE_READ_WAIT;
          end
        end
        EV_PTE_READ_WAIT: begin
          if (rsp_mine) begin
            step <= pt_rsp_err_q ? EV_ABORT : EV_PTE_MARK;
          end
        end
        EV_PTE_MARK: begin
          if (pt_grant) begin
            step <= EV_PTE_MARK_WAIT;
          end
        end
        EV_PTE_MARK_WAIT: begin
          if (rsp_mine) begin
            if (pt_rsp_err_q) begin
              step <= EV_ABORT;
            end else if (victim_dirty) begin
              step <= EV_MOVE;
            end else begin
              step <= EV_PTE_FINAL;
            end
          end
        end
        EV_MOVE: begin
          if (evict_move_ready) begin
            step <= EV_MOVE_WAIT;
          end
        end
        EV_MOVE_WAIT: begin
          if (move_done_valid && move_done_id == evict_move_id) begin
            step <= EV_PTE_FINAL;
          end
        end
        EV_PTE_FINAL: begin
          if (pt_grant) begin
            step <= EV_PTE_FINAL_WAIT;
          end
        end
        EV_PTE_FINAL_WAIT: begin
          if (rsp_mine) begin
            step <= pt_rsp_err_q ? EV_ABORT : EV_PTEC;
          end
        end
        EV_PTEC: begin
          if (ptec_evict_ready) begin
            step <= EV_QUEUE;
          end
        end
        EV_QUEUE: begin
          if (rmap_update_ready) begin
            step <= EV_QUEUE_WAIT;
          end
        end
        EV_QUEUE_WAIT: begin
          if (rmap_update_done) begin
            step <= EV_PUSH;
          end
        end
        EV_PUSH: begin
          if (free_push_ready) begin
            step <= EV_UNLOCK;
          end
        end
        EV_UNLOCK: begin
          step <= EV_IDLE;
        end
        EV_ABORT: begin
          step <= EV_IDLE;
        end
        default: begin
          step <= EV_IDLE;
        end
      endcase

      // A commanded frame that holds no page only reports it.
      if (finish && victim_command) begin
        command_active   <= 1'b0;
        evict_page_empty <= (step == EV_LOOKUP_WAIT);
      end
    end
  end

  // SWEEP STATE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hand        <= '0;
      sweep_count <= '0;
      forced      <= 1'b0;
      parked      <= 1'b0;
    end else begin
      if (parked && free_level < parked_level) begin
        parked <= 1'b0;
      end
      if (finish && !victim_command) begin
        hand <= (hand_next >= frame_count) ? 20'd0 : hand_next[19:0];
        if (finish_found) begin
          sweep_count <= '0;
          forced      <= 1'b0;
        end else if (sweep_count + 21'd1 >= frame_count) begin
          sweep_count <= '0;
          forced      <= 1'b1;
          parked      <= forced;
        end else begin
          sweep_count <= sweep_count + 21'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish && !victim_command && !finish_found && sweep_count + 21'd1 >= frame_count && forced) begin
      parked_level <= free_level;
    end
  end

  // VICTIM REGISTERS
  // The entry fields load at every lookup of the sweep, under one gate.
  logic victim_load;
  logic victim_clk;

  assign victim_load = (step == EV_LOOKUP_WAIT) & rmap_lookup_done;

  dcc_clock_gate u_victim_gate (
    .clk         (core_clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_ppn  <= rmap_ppn;
    victim_addr <= rmap_pte_addr;
    victim_slot <= rmap_slot;
    victim_vpn  <= rmap_vpn;
  end

  always_ff @(posedge core_clk) begin
    if (step == EV_IDLE) begin
      victim_command <= command_pending;
      victim_frame   <= command_pending ? command_frame : hand;
    end
    if (step == EV_RESIDENCE_WAIT && rmap_lookup_done) begin
      victim_residence <= rmap_residence;
      victim_dirty     <= rmap_dirty;
    end
    if (step == EV_LOCK && evict_lock_ready) begin
      victim_lock <= evict_lock_index;
    end
    if (step == EV_PTE_READ_WAIT && rsp_mine) begin
      victim_pte <= pt_rsp_rdata_q;
    end
    if (evict_page_valid && !evict_page_busy) begin
      command_frame <= evict_page_frame;
    end
  end

endmodule
