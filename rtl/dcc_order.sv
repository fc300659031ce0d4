// Ordering unit: pending-update lock table, drain check and shootdown engine.
module dcc_order (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // LOCKS FROM THE ALLOCATOR
  input  logic        alloc_lock_valid,
  output logic        alloc_lock_ready,
  input  logic [19:0] alloc_lock_frame,
  input  logic [44:0] alloc_lock_addr,
  input  logic [2:0]  alloc_lock_slot,
  input  logic [35:0] alloc_lock_vpn,
  output logic [2:0]  alloc_lock_index,
  input  logic        alloc_unlock_valid,
  input  logic [2:0]  alloc_unlock_index,

  // LOCKS FROM THE EVICTOR
  input  logic        evict_lock_valid,
  output logic        evict_lock_ready,
  input  logic [19:0] evict_lock_frame,
  input  logic [44:0] evict_lock_addr,
  input  logic [2:0]  evict_lock_slot,
  input  logic [35:0] evict_lock_vpn,
  output logic [2:0]  evict_lock_index,
  input  logic        evict_unlock_valid,
  input  logic [2:0]  evict_unlock_index,

  // PTE-LOCK COMMAND
  input  logic        command_lock_valid,
  output logic        command_lock_ready,
  input  logic [44:0] command_lock_addr,
  input  logic [2:0]  command_lock_slot,
  input  logic [35:0] command_lock_vpn,
  input  logic        release_valid,         // INV_COMMAND 4
  input  logic [2:0]  release_slot,
  input  logic [35:0] release_vpn,
  output logic        pte_lock_held,

  // QUERIES, ANSWERED IN THE CYCLE
  input  logic [19:0] frame_query,
  output logic        frame_locked,
  input  logic [44:0] addr_query,
  output logic        addr_locked,
  input  logic [44:0] leaf_query,            // leaf read at issue
  output logic        leaf_locked,

  // BROADCASTS
  output logic        lock_event_valid,
  output logic [19:0] lock_event_frame,
  output logic [44:0] lock_event_addr,
  output logic        unlock_valid,

  // DRAIN
  input  logic        drain_valid,
  output logic        drain_done,
  output logic [19:0] drain_frame,
  input  logic        walker_frame_busy,
  input  logic        miss_frame_busy,
  input  logic        rmap_frame_busy,

  // SHOOTDOWNS
  input  logic        shootdown_valid,
  input  logic [7:0]  shootdown_mask,
  output logic        shootdown_done,
  output logic [7:0]  sd_req_valid,
  output logic [19:0] sd_req_frame,
  input  logic [7:0]  sd_ack,
  output logic [7:0]  shootdown_ack,        // acknowledgments taken this cycle for sd_req_frame
  output logic        event_shootdown
);

  localparam int LOCKS = 8;

  // LOCK TABLE
  logic [LOCKS-1:0] lock_valid;
  logic [LOCKS-1:0] lock_frame_valid;
  logic [LOCKS-1:0] lock_kept;              // the PTE-lock command's, freed by its release
  logic [LOCKS-1:0] lock_fill;              // a fill's
  logic [19:0]      lock_frame [LOCKS];
  logic [44:0]      lock_addr [LOCKS];
  logic [2:0]       lock_slot [LOCKS];
  logic [35:0]      lock_vpn [LOCKS];

  // QUERIES
  logic [LOCKS-1:0] frame_match;
  logic [LOCKS-1:0] addr_match;
  logic [LOCKS-1:0] leaf_match;
  logic [LOCKS-1:0] alloc_conflict;
  logic [LOCKS-1:0] evict_conflict;
  logic [LOCKS-1:0] command_conflict;
  logic [LOCKS-1:0] release_match;

  always_comb begin
    for (int i = 0; i < LOCKS; i++) begin
      frame_match[i]         = lock_valid[i] & lock_frame_valid[i] & (lock_frame[i] == frame_query);
      addr_match[i]          = lock_valid[i] & (lock_addr[i] == addr_query);
      leaf_match[i]          = lock_valid[i] & (lock_addr[i] == leaf_query);
      alloc_conflict[i]      = lock_valid[i] & lock_frame_valid[i] & (lock_frame[i] == alloc_lock_frame);
      evict_conflict[i]      = lock_valid[i] & ((lock_frame_valid[i] & (lock_frame[i] == evict_lock_frame))
                                                | (lock_fill[i] & (lock_addr[i][19:0] == evict_lock_addr[19:0])));
      command_conflict[i]    = lock_valid[i] & (lock_addr[i] == command_lock_addr);
      release_match[i]       = lock_valid[i] & lock_kept[i] & (lock_slot[i] == release_slot)
                               & (lock_vpn[i] == release_vpn);
    end
  end

  assign frame_locked  = |frame_match;
  assign addr_locked   = |addr_match;
  assign leaf_locked   = |leaf_match;
  assign pte_lock_held = |(lock_valid & lock_kept);

  // FREE ENTRY
  logic [2:0] free_index;
  logic       table_full;

  always_comb begin
    free_index = '0;
    for (int i = LOCKS - 1; i >= 0; i--) begin
      if (!lock_valid[i]) begin
        free_index = 3'(i);
      end
    end
  end

  assign table_full = &lock_valid;

  // GRANT, COMMAND FIRST, THEN EVICTOR
  // Timing: a requester's frame or address reaches its ready through eight compares in the cycle.
  // An eviction or a fill waits while its frame is locked, and the PTE-lock command while its
  // address is. An eviction also waits while a fill holds its PTE address: a frame can stay valid
  // for a page whose PTE no longer names it, and a fill of that page into another frame then marks
  // the PTE with PU as the frame's own failed fill would, so the eviction reads the PTE only between
  // fills of it. Address bits 19:0 are compared, as for the broadcast, because the full compare
  // took 2,600 more cells in synthesis and a false match only delays the eviction. A fill never
  // asks while its PTE address is locked: it gives up on a lock broadcast since its walk, and holds
  // its request in the cycle of a broadcast. The eviction that the command starts locks the address
  // a second time: a page with VC set is never allocated, and the command waits for fills. One
  // entry is granted in a cycle.
  logic evict_grant;
  logic command_grant;
  logic alloc_grant;

  assign command_lock_ready = ~table_full & ~(|command_conflict);
  assign evict_lock_ready   = ~table_full & ~(|evict_conflict) & ~(command_lock_valid & command_lock_ready);
  assign alloc_lock_ready   = ~table_full & ~(|alloc_conflict)
                              & ~(evict_lock_valid & evict_lock_ready)
                              & ~(command_lock_valid & command_lock_ready);
  assign evict_grant        = evict_lock_valid & evict_lock_ready;
  assign command_grant      = command_lock_valid & command_lock_ready;
  assign alloc_grant        = alloc_lock_valid & alloc_lock_ready;
  assign evict_lock_index = free_index;
  assign alloc_lock_index = free_index;

  logic        grant;
  logic [19:0] grant_frame;
  logic [44:0] grant_addr;
  logic [2:0]  grant_slot;
  logic [35:0] grant_vpn;

  assign grant       = command_grant | evict_grant | alloc_grant;
  assign grant_frame = evict_grant ? evict_lock_frame : alloc_lock_frame;
  assign grant_addr  = command_grant ? command_lock_addr : evict_grant ? evict_lock_addr : alloc_lock_addr;
  assign grant_slot  = command_grant ? command_lock_slot : evict_grant ? evict_lock_slot : alloc_lock_slot;
  assign grant_vpn   = command_grant ? command_lock_vpn : evict_grant ? evict_lock_vpn : alloc_lock_vpn;

  // ENTRY STATE
  // The command's entry has no frame and is freed only by the release that names its key.
  logic [LOCKS-1:0] entry_free;

  always_comb begin
    for (int i = 0; i < LOCKS; i++) begin
      entry_free[i] = (alloc_unlock_valid & (alloc_unlock_index == 3'(i)))
                      | (evict_unlock_valid & (evict_unlock_index == 3'(i)))
                      | (release_valid & release_match[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lock_valid       <= '0;
      lock_frame_valid <= '0;
      lock_kept        <= '0;
      lock_fill        <= '0;
    end else begin
      for (int i = 0; i < LOCKS; i++) begin
        if (grant && free_index == 3'(i)) begin
          lock_valid[i]       <= 1'b1;
          lock_frame_valid[i] <= ~command_grant;
          lock_kept[i]        <= command_grant;
          lock_fill[i]        <= alloc_grant & ~command_grant & ~evict_grant;
        end else if (entry_free[i]) begin
          lock_valid[i]       <= 1'b0;
          lock_frame_valid[i] <= 1'b0;
          lock_kept[i]        <= 1'b0;
          lock_fill[i]        <= 1'b0;
        end
      end
    end
  end

  // ENTRY KEYS, ONE GATED GROUP EACH
  for (genvar i = 0; i < LOCKS; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = grant & (free_index == 3'(i));

    dcc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [19:0] frame_q;
    logic [44:0] addr_q;
    logic [2:0]  slot_q;
    logic [35:0] vpn_q;

    always_ff @(posedge entry_clk) begin
      frame_q <= grant_frame;
      addr_q  <= grant_addr;
      slot_q  <= grant_slot;
      vpn_q   <= grant_vpn;
    end

    assign lock_frame[i] = frame_q;
    assign lock_addr[i]  = addr_q;
    assign lock_slot[i]  = slot_q;
    assign lock_vpn[i]   = vpn_q;
  end

  // BROADCASTS
  // The event rises in the first cycle in which the new entry answers queries.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lock_event_valid <= 1'b0;
      unlock_valid     <= 1'b0;
    end else begin
      lock_event_valid <= grant;
      unlock_valid     <= |entry_free;
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant) begin
      lock_event_frame <= grant_frame;
      lock_event_addr  <= grant_addr;
    end
  end

  // DRAIN
  // The evictor's lock names the frame. Busy is sampled in a register, and the drain ends
  // after two quiet samples, so a one-cycle hand-over gap between units is not taken as quiet.
  logic       busy_q;
  logic       drain_active;
  logic [1:0] quiet_count;

  always_ff @(posedge core_clk) begin
    if (evict_grant) begin
      drain_frame <= evict_lock_frame;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      busy_q       <= 1'b0;
      drain_active <= 1'b0;
      quiet_count  <= '0;
      drain_done   <= 1'b0;
    end else begin
      busy_q     <= walker_frame_busy | miss_frame_busy | rmap_frame_busy;
      drain_done <= 1'b0;
      if (drain_valid) begin
        drain_active <= 1'b1;
        quiet_count  <= '0;
      end else if (drain_active) begin
        if (busy_q) begin
          quiet_count <= '0;
        end else if (quiet_count == 2'd2) begin
          drain_active <= 1'b0;
          drain_done   <= 1'b1;
        end else begin
          quiet_count <= quiet_count + 2'd1;
        end
      end
    end
  end

  // SHOOTDOWN ENGINE
  // sd_req_valid and the acknowledgment register load at the same edge, so in the cycle after the pulse the register
  // still holds the port value of the pulse cycle. Counting starts one cycle later, because an acknowledgment in the
  // pulse cycle is not for this request.
  logic [7:0] ack_q;
  logic [7:0] shoot_mask;
  logic [7:0] shoot_acked;
  logic       shoot_pulse;                  // cycle of the sd_req_valid pulse
  logic       shoot_after;                  // cycle after it
  logic       shoot_active;
  logic       shoot_counting;
  logic [7:0] shoot_acked_next;

  assign shoot_counting   = shoot_active & ~shoot_pulse & ~shoot_after;
  assign shoot_acked_next = shoot_acked | (ack_q & shoot_mask);

  // A taken acknowledgment voids that core's notices for the frame still on their way to the
  // clear queue, because they were sent before the shootdown and would clear a later set.
  assign shootdown_ack = shoot_counting ? (ack_q & shoot_mask & ~shoot_acked) : 8'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ack_q           <= '0;
      sd_req_valid    <= '0;
      shoot_pulse     <= 1'b0;
      shoot_after     <= 1'b0;
      shoot_active    <= 1'b0;
      shoot_acked     <= '0;
      shootdown_done  <= 1'b0;
      event_shootdown <= 1'b0;
    end else begin
      ack_q           <= sd_ack;
      sd_req_valid    <= shootdown_valid ? shootdown_mask : 8'd0;
      event_shootdown <= shootdown_valid;
      shootdown_done  <= 1'b0;
      shoot_pulse     <= shootdown_valid;
      shoot_after     <= shoot_pulse;
      if (shootdown_valid) begin
        shoot_active <= 1'b1;
        shoot_acked  <= '0;
      end else if (shoot_counting) begin
        shoot_acked <= shoot_acked_next;
        if (shoot_acked_next == shoot_mask) begin
          shoot_active   <= 1'b0;
          shootdown_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (shootdown_valid) begin
      shoot_mask   <= shootdown_mask;
      sd_req_frame <= drain_frame;
    end
  end

endmodule
