// Evictor: hand sweep over the frames, eviction sequence and the PTE-lock command.
module dcc_evict (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [20:0]  frame_count,
  input  logic [8:0]   water_low,
  input  logic [8:0]   water_high,
  input  logic [8:0]   free_level,

  // PTE-LOCK COMMAND, ITS ADDRESS AND KEY HELD BY THE REGISTERS
  input  logic         pte_lock_valid,
  input  logic [44:0]  pte_lock_addr,
  input  logic [2:0]   pte_lock_slot,
  input  logic [35:0]  pte_lock_vpn,
  output logic         pte_lock_busy,
  output logic         pte_lock_empty,       // the locked PTE named no frame
  output logic         pte_lock_error,       // a page-table error ended the command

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
  output logic         rmap_update_invalid,  // the entry becomes invalid instead of queued
  input  logic         rmap_update_done,
  input  logic         install_done,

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
  output logic         command_lock_valid,
  input  logic         command_lock_ready,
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

  // The front end finds a victim and takes it through steps 1 to 4 and passes it to the waiting
  // stage, which asks for its writeback while the back end is busy; the back end takes steps 5 to 7.
  // The next eviction's lookups, lock, drain and shootdown run while the back end writes the
  // previous victim back, so the mover gets its next writeback while a page streams.
  typedef enum logic [4:0] {
    EV_IDLE,
    EV_COMMAND_READ,    // command: read the locked PTE for the frame that it names
    EV_COMMAND_READ_WAIT,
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
    EV_PTE_READ,        // 4: read the PTE, write it with PU added if it still names the frame
    EV_PTE_READ_WAIT,
    EV_PTE_MARK,
    EV_PTE_MARK_WAIT,
    EV_HAND_OVER,       // wait for the waiting stage to take the victim
    EV_ABORT            // page-table error: unlock and leave the frame as it is
  } evict_step_t;

  typedef enum logic [3:0] {
    BACK_IDLE,
    BACK_MOVE,          // 5: write the page back if dirty
    BACK_MOVE_WAIT,
    BACK_FINAL,         // 6: final PTE
    BACK_FINAL_WAIT,
    BACK_PTEC,          // 7: PTE-cache invalidate, mark queued (invalid for the command), push, unlock
    BACK_QUEUE,
    BACK_QUEUE_WAIT,
    BACK_PUSH,
    BACK_UNLOCK,
    BACK_ABORT          // page-table error: unlock and leave the frame as it is
  } back_step_t;

  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_VALID   = 2'd2;

  evict_step_t step;
  back_step_t  back_step;

  // WAITING-STAGE VICTIM
  logic        wait_valid;
  logic [19:0] wait_frame;
  logic [44:0] wait_addr;
  logic [35:0] wait_vpn;
  logic [63:0] wait_pte;             // final PTE, the PPN for the writeback in bits 47:12
  logic [2:0]  wait_lock;
  logic        wait_command;
  logic        wait_dirty;
  logic        wait_reclaim;

  // WATER MARKS
  // The sweep starts below the low mark, or on an empty queue so that a low mark of 0 starts it, and
  // runs until the high mark. The frames in the waiting stage and the back end count as free already,
  // so the front end does not take a victim too many; the high mark is also checked in the cycle of a
  // pass, ahead of the running flag. The command's frame is not pushed and does not count.
  logic       back_pending;
  logic       wait_pending;
  logic [9:0] level_ahead;
  logic       below_high;
  logic       running;
  logic       back_command;

  assign back_pending = (back_step != BACK_IDLE) & (back_step != BACK_UNLOCK) & (back_step != BACK_ABORT)
                        & ~back_command;
  assign wait_pending = wait_valid & ~wait_command;
  assign level_ahead  = {1'b0, free_level} + {9'd0, back_pending} + {9'd0, wait_pending};
  assign below_high   = level_ahead < {1'b0, water_high};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      running <= 1'b0;
    end else if (!enable || !below_high) begin
      running <= 1'b0;
    end else if (level_ahead < {1'b0, water_low} || level_ahead == 10'd0) begin
      running <= 1'b1;
    end
  end

  // PTE-LOCK COMMAND
  // The command's lock is asked for as soon as the command arrives, ahead of the front end, which may still be busy
  // with a frame of the sweep. A walk that reads the PTE after the command's invalidate then finds it locked, and
  // no fill starts on it while the command waits for the front end.
  logic command_pending;
  logic command_locked;
  logic command_active;
  logic command_start;

  assign pte_lock_busy      = command_pending | command_active;
  assign command_lock_valid = command_pending & ~command_locked;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_locked <= 1'b0;
    end else if (command_lock_valid && command_lock_ready) begin
      command_locked <= 1'b1;
    end else if (command_start) begin
      command_locked <= 1'b0;
    end
  end

  // HAND AND SWEEP
  // sweep_count counts the frames passed since a free frame was last found. A full sweep
  // without one turns on forced eviction; a forced sweep that finds no valid frame either
  // (every frame is queued) parks the hand until the queue level falls.
  logic [19:0] hand;
  logic [20:0] sweep_count;
  logic        forced;
  logic        parked;
  logic [9:0]  parked_level;
  logic [20:0] hand_next;
  logic [19:0] hand_wrapped;
  logic        sweep_wraps;
  logic        sweep_go;

  assign hand_next    = {1'b0, hand} + 21'd1;
  assign hand_wrapped = (hand_next >= frame_count) ? 20'd0 : hand_next[19:0];
  assign sweep_wraps  = (sweep_count + 21'd1) >= frame_count;
  assign sweep_go     = running & below_high & (frame_count != 21'd0) & ~(parked & (level_ahead >= parked_level));

  // FRONT-END VICTIM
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
  logic        victim_reclaim;       // step 4 found a PTE that no longer names the frame

  // BACK-END VICTIM
  // The final PTE carries the PPN for the writeback in bits 47:12.
  logic [19:0] back_frame;
  logic [44:0] back_addr;
  logic [35:0] back_vpn;
  logic [63:0] back_pte;
  logic [2:0]  back_lock;
  logic        back_busy;
  logic        back_failed;          // the final PTE write was answered with an error

  assign back_busy = back_step != BACK_IDLE;

  // LOOKUP DECISION
  // The frames that the waiting stage and the back end still hold are skipped like queued ones.
  logic own_frame;
  logic take_victim;
  logic take_free;
  logic lookup_end;
  logic sweep_on;

  assign own_frame   = (back_busy & (victim_frame == back_frame)) | (wait_valid & (victim_frame == wait_frame));
  assign take_victim = (rmap_state == STATE_VALID) & ~own_frame
                       & (victim_command | forced | (rmap_residence == 8'd0));
  assign take_free   = ~victim_command & (rmap_state == STATE_INVALID);
  assign lookup_end  = (step == EV_LOOKUP_WAIT) & rmap_lookup_done;

  // A skipped frame goes straight to the next lookup, except at the end of a sweep and when a
  // command waits, which pass through EV_IDLE.
  assign sweep_on = ~victim_command & ~command_pending & sweep_go & ~sweep_wraps;

  // PASS AND HAND-OVER
  logic pass;
  logic hand_over;

  assign pass      = (step == EV_HAND_OVER) & ~wait_valid;
  assign hand_over = wait_valid & ~back_busy;

  // PAGE-TABLE ACCESSES
  // Tag 40 reads the PTE (the command's, and at step 4), 41 writes it with PU added, 42 writes
  // the final PTE. The back end goes first; each tag has at most one request outstanding.
  logic front_pt_valid;
  logic back_pt_valid;
  logic front_pt_grant;
  logic back_pt_grant;
  logic rsp_read;
  logic rsp_mark;
  logic rsp_final;

  assign front_pt_valid     = (step == EV_COMMAND_READ) | (step == EV_PTE_READ) | (step == EV_PTE_MARK);
  assign back_pt_valid      = back_step == BACK_FINAL;
  assign evict_pt_req_valid = front_pt_valid | back_pt_valid;
  assign evict_pt_req_addr  = back_pt_valid ? back_addr : victim_addr;
  assign evict_pt_req_write = back_pt_valid | (step == EV_PTE_MARK);
  assign evict_pt_req_wdata = back_pt_valid ? back_pte : (victim_pte | 64'h10);
  assign evict_pt_req_tag   = {4'b1010, back_pt_valid, ~back_pt_valid & (step == EV_PTE_MARK)};
  assign front_pt_grant     = front_pt_valid & ~back_pt_valid & evict_pt_req_ready;
  assign back_pt_grant      = back_pt_valid & evict_pt_req_ready;
  assign rsp_read           = pt_rsp_valid_q & (pt_rsp_tag_q == 6'd40);
  assign rsp_mark           = pt_rsp_valid_q & (pt_rsp_tag_q == 6'd41);
  assign rsp_final          = pt_rsp_valid_q & (pt_rsp_tag_q == 6'd42);

  // REVERSE-MAP ACCESSES
  // One update at a time: the back end's mark goes first, and neither starts while the other
  // waits for its done.
  logic front_update_valid;
  logic back_update_valid;

  assign back_update_valid  = (back_step == BACK_QUEUE) & (step != EV_MARK_FREE_WAIT);
  assign front_update_valid = (step == EV_MARK_FREE) & (back_step != BACK_QUEUE) & (back_step != BACK_QUEUE_WAIT);
  assign rmap_update_valid   = front_update_valid | back_update_valid;
  assign rmap_update_frame   = back_update_valid ? back_frame : victim_frame;
  assign rmap_update_invalid = back_update_valid & back_command;
  assign rmap_lookup_valid  = (step == EV_LOOKUP) | (step == EV_RESIDENCE);
  assign rmap_lookup_frame  = victim_frame;

  // FREE QUEUE
  logic back_push;
  logic front_push_grant;
  logic back_push_grant;

  assign back_push        = back_step == BACK_PUSH;
  assign free_push_valid  = back_push | (step == EV_PUSH_FREE);
  assign free_push_frame  = back_push ? back_frame : victim_frame;
  assign back_push_grant  = back_push & free_push_ready;
  assign front_push_grant = (step == EV_PUSH_FREE) & ~back_push & free_push_ready;

  // ORDERING UNIT
  logic back_unlock;
  logic front_unlock;

  assign back_unlock  = (back_step == BACK_UNLOCK) | (back_step == BACK_ABORT);
  assign front_unlock = (step == EV_ABORT) & ~back_unlock;

  assign evict_lock_valid   = step == EV_LOCK;
  assign evict_lock_frame   = victim_frame;
  assign evict_lock_addr    = victim_addr;
  assign evict_lock_slot    = victim_slot;
  assign evict_lock_vpn     = victim_vpn;
  assign evict_unlock_valid = back_unlock | (step == EV_ABORT);
  assign evict_unlock_index = back_unlock ? back_lock : victim_lock;

  assign drain_valid     = step == EV_DRAIN;
  assign shootdown_valid = step == EV_SHOOT;
  assign shootdown_mask  = victim_residence;

  // MOVER AND PTE CACHE
  // A dirty victim in the waiting stage sends its writeback while the back end is busy, so the mover has
  // it when the back end's writeback ends. Done pulses come in command order, so the first one after both
  // commands belongs to the back end while it waits in BACK_MOVE_WAIT.
  logic back_move;
  logic wait_move;
  logic wait_move_sent;
  logic wait_move_done;
  logic move_done_evict;
  logic wait_done_now;

  assign back_move       = back_step == BACK_MOVE;
  assign wait_move       = wait_valid & back_busy & ~back_move & wait_dirty & ~wait_reclaim & ~wait_move_sent;
  assign move_done_evict = move_done_valid & (move_done_id[2:1] == 2'b10);
  assign wait_done_now   = move_done_evict & wait_move_sent & (back_step != BACK_MOVE_WAIT);

  assign evict_move_valid     = back_move | wait_move;
  assign evict_move_writeback = 1'b1;
  assign evict_move_frame     = back_move ? back_frame : wait_frame;
  assign evict_move_ppn       = back_move ? back_pte[47:12] : wait_pte[47:12];
  assign evict_move_id        = {2'b10, back_move ? back_command : wait_command};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      wait_move_sent <= 1'b0;
      wait_move_done <= 1'b0;
    end else if (hand_over) begin
      wait_move_sent <= 1'b0;
      wait_move_done <= 1'b0;
    end else begin
      if (wait_move && evict_move_ready) begin
        wait_move_sent <= 1'b1;
      end
      if (wait_done_now) begin
        wait_move_done <= 1'b1;
      end
    end
  end

  assign ptec_evict_valid = back_step == BACK_PTEC;
  assign ptec_evict_vpn   = back_vpn;
  assign ptec_evict_frame = back_frame;

  assign event_eviction = back_step == BACK_UNLOCK;

  // Front-end outcomes that finish a frame of the sweep or the command.
  logic finish;
  logic finish_found;
  logic lookup_skip;
  logic back_finish;

  assign lookup_skip  = lookup_end & ~take_victim & ~take_free;
  assign finish       = pass | front_unlock | front_push_grant | lookup_skip;
  assign finish_found = pass | front_push_grant;
  assign back_finish  = back_unlock;

  // COMMAND PTE
  // The frame is evicted when the PTE has P and VC set and NC clear. Otherwise the command ends
  // with the lock held and no frame.
  logic command_read_end;
  logic command_names_frame;

  assign command_read_end    = (step == EV_COMMAND_READ_WAIT) & rsp_read;
  assign command_names_frame = pt_rsp_rdata_q[0] & ~pt_rsp_rdata_q[2] & pt_rsp_rdata_q[3];

  // STEP 4 CHECK
  // The PTE is written only if it names the frame with VC set, or holds its page with PU set and
  // VC clear after a failed fill, of this frame or another. Any other PTE has changed since the
  // frame was filled, so the eviction only frees the frame.
  logic pte_names_victim;

  assign pte_names_victim = (pt_rsp_rdata_q[3] & (pt_rsp_rdata_q[31:12] == victim_frame))
                          | (pt_rsp_rdata_q[4] & ~pt_rsp_rdata_q[3] & (pt_rsp_rdata_q[47:12] == victim_ppn));

  // FRONT-END SEQUENCER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      step            <= EV_IDLE;
      command_pending <= 1'b0;
      command_active  <= 1'b0;
      pte_lock_empty  <= 1'b0;
      pte_lock_error  <= 1'b0;
    end else begin
      if (pte_lock_valid && !pte_lock_busy) begin
        command_pending <= 1'b1;
        pte_lock_empty  <= 1'b0;
        pte_lock_error  <= 1'b0;
      end

      case (step)
        EV_IDLE: begin
          // A command waits for the back end, so its eviction never meets another one.
          if (command_start) begin
            command_pending <= 1'b0;
            command_active  <= 1'b1;
            step            <= EV_COMMAND_READ;
          end else if (!command_pending && sweep_go) begin
            step <= EV_LOOKUP;
          end
        end
        EV_COMMAND_READ: begin
          if (front_pt_grant) begin
            step <= EV_COMMAND_READ_WAIT;
          end
        end
        EV_COMMAND_READ_WAIT: begin
          if (rsp_read) begin
            if (!pt_rsp_err_q && command_names_frame) begin
              step <= EV_LOOKUP;
            end else begin
              step <= EV_IDLE;
            end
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
            end else if (take_free) begin
              step <= EV_MARK_FREE;
            end else if (sweep_on) begin
              step <= EV_LOOKUP;
            end else begin
              step <= EV_IDLE;
            end
          end
        end
        EV_MARK_FREE: begin
          if (front_update_valid && rmap_update_ready) begin
            step <= EV_MARK_FREE_WAIT;
          end
        end
        EV_MARK_FREE_WAIT: begin
          if (rmap_update_done) begin
            step <= EV_PUSH_FREE;
          end
        end
        EV_PUSH_FREE: begin
          if (front_push_grant) begin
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
              if (victim_command) begin
                pte_lock_empty <= 1'b1;
              end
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
          if (front_pt_grant) begin
            step <= EV_PTE_READ_WAIT;
          end
        end
        EV_PTE_READ_WAIT: begin
          if (rsp_read) begin
            if (pt_rsp_err_q) begin
              step <= EV_ABORT;
            end else if (pte_names_victim) begin
              step <= EV_PTE_MARK;
            end else begin
              step <= EV_HAND_OVER;
            end
          end
        end
        EV_PTE_MARK: begin
          if (front_pt_grant) begin
            step <= EV_PTE_MARK_WAIT;
          end
        end
        EV_PTE_MARK_WAIT: begin
          if (rsp_mark) begin
            if (pt_rsp_err_q) begin
              step <= EV_ABORT;
            end else begin
              step <= EV_HAND_OVER;
            end
          end
        end
        EV_HAND_OVER: begin
          if (pass) begin
            step <= EV_IDLE;
          end
        end
        EV_ABORT: begin
          if (front_unlock) begin
            step <= EV_IDLE;
          end
        end
        default: begin
          step <= EV_IDLE;
        end
      endcase

      // A command ends with its PTE read when the PTE names no frame, after the lookup when the
      // frame holds no page, or with its eviction. A page-table error keeps the lock and is reported.
      if (command_read_end && (pt_rsp_err_q || !command_names_frame)) begin
        command_active <= 1'b0;
        pte_lock_empty <= ~pt_rsp_err_q;
        pte_lock_error <= pt_rsp_err_q;
      end
      if (victim_command && finish && !pass) begin
        command_active <= 1'b0;
        if (lookup_skip) begin
          pte_lock_empty <= 1'b1;
        end
      end
      if (victim_command && pt_rsp_err_q && ((step == EV_PTE_READ_WAIT && rsp_read)
                                             || (step == EV_PTE_MARK_WAIT && rsp_mark))) begin
        pte_lock_error <= 1'b1;
      end
      if (back_command && back_finish) begin
        command_active <= 1'b0;
        if (back_step == BACK_ABORT) begin
          pte_lock_error <= 1'b1;
        end
      end
    end
  end

  // BACK-END SEQUENCER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      back_step <= BACK_IDLE;
    end else begin
      case (back_step)
        BACK_IDLE: begin
          if (hand_over) begin
            if (wait_reclaim) begin
              back_step <= BACK_PTEC;
            end else if (wait_move_done || wait_done_now) begin
              back_step <= BACK_FINAL;
            end else if (wait_move_sent) begin
              back_step <= BACK_MOVE_WAIT;
            end else if (wait_dirty) begin
              back_step <= BACK_MOVE;
            end else begin
              back_step <= BACK_FINAL;
            end
          end
        end
        BACK_MOVE: begin
          if (evict_move_ready) begin
            back_step <= BACK_MOVE_WAIT;
          end
        end
        BACK_MOVE_WAIT: begin
          if (move_done_evict) begin
            back_step <= BACK_FINAL;
          end
        end
        BACK_FINAL: begin
          if (back_pt_grant) begin
            back_step <= BACK_FINAL_WAIT;
          end
        end
        BACK_FINAL_WAIT: begin
          if (rsp_final) begin
            back_step <= BACK_PTEC;
          end
        end
        BACK_PTEC: begin
          if (ptec_evict_ready) begin
            if (back_failed) begin
              back_step <= BACK_ABORT;
            end else begin
              back_step <= BACK_QUEUE;
            end
          end
        end
        BACK_QUEUE: begin
          if (back_update_valid && rmap_update_ready) begin
            back_step <= BACK_QUEUE_WAIT;
          end
        end
        BACK_QUEUE_WAIT: begin
          // The command's frame is left invalid for the hand to push.
          if (rmap_update_done) begin
            if (back_command) begin
              back_step <= BACK_UNLOCK;
            end else begin
              back_step <= BACK_PUSH;
            end
          end
        end
        BACK_PUSH: begin
          if (back_push_grant) begin
            back_step <= BACK_UNLOCK;
          end
        end
        BACK_UNLOCK: begin
          back_step <= BACK_IDLE;
        end
        BACK_ABORT: begin
          back_step <= BACK_IDLE;
        end
        default: begin
          back_step <= BACK_IDLE;
        end
      endcase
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
      // A parked hand also goes on when a fill installs a frame, which it may then evict.
      if (parked && (level_ahead < parked_level || install_done)) begin
        parked <= 1'b0;
      end
      if (finish && !victim_command) begin
        hand <= hand_wrapped;
        if (finish_found) begin
          sweep_count <= '0;
          forced      <= 1'b0;
        end else if (sweep_wraps) begin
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
    if (finish && !victim_command && !finish_found && sweep_wraps && forced) begin
      parked_level <= level_ahead;
    end
  end

  // VICTIM REGISTERS
  // The entry fields load at every lookup of the sweep, under one gate, and take the command's
  // PTE address and key when a command starts.
  logic victim_load;
  logic victim_clk;

  assign command_start = (step == EV_IDLE) & command_pending & command_locked & ~wait_valid & ~back_busy;
  assign victim_load   = lookup_end | command_start;

  dcc_clock_gate u_victim_gate (
    .clk         (core_clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (victim_clk)
  );

  always_ff @(posedge victim_clk) begin
    victim_ppn  <= rmap_ppn;
    victim_addr <= command_start ? pte_lock_addr : rmap_pte_addr;
    victim_slot <= command_start ? pte_lock_slot : rmap_slot;
    victim_vpn  <= command_start ? pte_lock_vpn : rmap_vpn;
  end

  always_ff @(posedge core_clk) begin
    if (step == EV_IDLE) begin
      victim_command <= command_pending;
      victim_frame   <= hand;
    end
    if (command_read_end) begin
      victim_frame <= pt_rsp_rdata_q[31:12];
    end
    // A PTE with VC clear names no frame, so no answer has named the victim since it was filled or last
    // written back. Its data is then either unread or older than the page, and is never written back.
    if (step == EV_PTE_READ_WAIT && rsp_read) begin
      victim_reclaim <= ~pte_names_victim;
      if (!pt_rsp_rdata_q[3]) begin
        victim_dirty <= 1'b0;
      end
    end
    if (lookup_end && !take_victim && !take_free && sweep_on) begin
      victim_frame <= hand_wrapped;
    end
    if (step == EV_RESIDENCE_WAIT && rmap_lookup_done) begin
      victim_residence <= rmap_residence;
      victim_dirty     <= rmap_dirty;
    end
    if (step == EV_LOCK && evict_lock_ready) begin
      victim_lock <= evict_lock_index;
    end
    if (step == EV_PTE_READ_WAIT && rsp_read) begin
      victim_pte <= pt_rsp_rdata_q;
    end
  end

  // A failed final write may still have taken effect, so the PTE-cache ways that name the frame are
  // invalidated before the frame is unlocked and left valid.
  always_ff @(posedge core_clk) begin
    if (hand_over) begin
      back_failed <= 1'b0;
    end else if (back_step == BACK_FINAL_WAIT && rsp_final) begin
      back_failed <= pt_rsp_err_q;
    end
  end

  // WAITING-STAGE REGISTERS
  // Final PTE: VC and PU clear, the PPN in bits 47:12.
  logic wait_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      wait_valid <= 1'b0;
    end else if (pass) begin
      wait_valid <= 1'b1;
    end else if (hand_over) begin
      wait_valid <= 1'b0;
    end
  end

  dcc_clock_gate u_wait_gate (
    .clk         (core_clk),
    .enable      (pass),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_frame   <= victim_frame;
    wait_addr    <= victim_addr;
    wait_vpn     <= victim_vpn;
    wait_pte     <= (victim_pte & ~64'h0000_FFFF_FFFF_F018) | {16'd0, victim_ppn, 12'd0};
    wait_lock    <= victim_lock;
    wait_command <= victim_command;
    wait_dirty   <= victim_dirty;
    wait_reclaim <= victim_reclaim;
  end

  // BACK-END REGISTERS
  logic back_clk;

  dcc_clock_gate u_back_gate (
    .clk         (core_clk),
    .enable      (hand_over),
    .test_enable (scan_en),
    .gated_clk   (back_clk)
  );

  always_ff @(posedge back_clk) begin
    back_frame   <= wait_frame;
    back_addr    <= wait_addr;
    back_vpn     <= wait_vpn;
    back_pte     <= wait_pte;
    back_lock    <= wait_lock;
    back_command <= wait_command;
  end

endmodule
