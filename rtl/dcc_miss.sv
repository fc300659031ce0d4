// Miss ports, round-robin arbitration, fully associative miss table and response sequencing.
module dcc_miss #(
  parameter int MISS_ENTRIES = 24,
  localparam int E = $clog2(MISS_ENTRIES),
  localparam int GROUPS = (MISS_ENTRIES + 7) / 8
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // MISS PORTS
  input  logic [7:0]              miss_req_valid,
  output logic [7:0]              miss_req_ready,
  input  logic [23:0]             miss_req_ctx,
  input  logic [287:0]            miss_req_vpn,
  input  logic [23:0]             miss_req_tag,
  input  logic [7:0]              miss_req_write,
  input  logic [7:0]              miss_req_evict_valid,
  input  logic [159:0]            miss_req_evict_frame,
  output logic [7:0]              miss_rsp_valid,
  output logic [23:0]             miss_rsp_tag,
  output logic [287:0]            miss_rsp_pfn,
  output logic [7:0]              miss_rsp_nc,
  output logic [7:0]              miss_rsp_fault,

  // LOOKUPS TO THE WALKER
  output logic                    lookup_valid,
  input  logic                    lookup_ready,
  output logic [E-1:0]            lookup_entry,
  output logic [3*MISS_ENTRIES-1:0]  entry_slot,    // keys of all entries, read by the walker
  output logic [36*MISS_ENTRIES-1:0] entry_vpn,

  // RESULTS FROM THE WALKER AND THE ALLOCATOR
  input  logic                    result_valid,
  input  logic [E-1:0]            result_entry,
  input  logic [35:0]             result_pfn,
  input  logic                    result_nc,
  input  logic                    result_fault,
  input  logic                    result_writable,
  input  logic                    replay_valid,
  input  logic [E-1:0]            replay_entry,
  input  logic                    replay_alloc,         // parked until the walker wakes the entry
  input  logic                    alloc_wake_valid,
  input  logic [E-1:0]            alloc_wake_entry,
  input  logic                    fill_result_valid,
  input  logic [E-1:0]            fill_result_entry,
  input  logic [19:0]             fill_result_frame,
  input  logic                    fill_result_writable,
  input  logic                    fill_result_fault,
  input  logic                    fill_result_replay,   // the allocation gave up before its lock

  // STALE MARKING, LOCKS AND DRAIN
  input  logic                    inv_key_valid,
  input  logic [2:0]              inv_slot,
  input  logic [35:0]             inv_vpn,
  input  logic                    inv_all_valid,
  input  logic                    root_write_valid,
  input  logic [2:0]              root_write_slot,
  input  logic [MISS_ENTRIES-1:0] walk_stale,
  output logic [MISS_ENTRIES-1:0] entry_stale,
  input  logic                    unlock_valid,
  input  logic                    drain_valid,
  input  logic                    drain_done,
  input  logic [19:0]             drain_frame,
  output logic                    miss_frame_busy,
  input  logic [7:0]              shootdown_ack,
  input  logic [19:0]             sd_req_frame,

  // RESIDENCE UPDATES
  output logic                    res_set_valid,
  input  logic                    res_set_ready,
  output logic [19:0]             res_set_frame,
  output logic [7:0]              res_set_mask,
  output logic                    res_set_dirty,
  output logic                    res_clear_valid,
  output logic [19:0]             res_clear_frame,
  output logic [2:0]              res_clear_core
);

  function automatic logic [E-1:0] encode_entry(input logic [MISS_ENTRIES-1:0] onehot);
    logic [E-1:0] index;
    index = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (onehot[i]) begin
        index |= E'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [MISS_ENTRIES-1:0] decode_entry(input logic [E-1:0] index);
    logic [MISS_ENTRIES-1:0] onehot;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      onehot[i] = (index == E'(i));
    end
    return onehot;
  endfunction

  function automatic logic [2:0] encode_port(input logic [7:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < 8; i++) begin
      if (onehot[i]) begin
        index |= 3'(i);
      end
    end
    return index;
  endfunction

  // ENTRY STATE, SEEN BY EVERY STAGE
  logic [MISS_ENTRIES-1:0] entry_valid;
  logic [MISS_ENTRIES-1:0] entry_done;
  logic [MISS_ENTRIES-1:0] entry_need_lookup;
  logic [MISS_ENTRIES-1:0] entry_frame;      // done with a frame: not NC, no fault
  logic [7:0]              entry_waiter [MISS_ENTRIES];
  logic [23:0]             entry_tag [MISS_ENTRIES];
  logic [7:0]              entry_write [MISS_ENTRIES];
  logic [35:0]             entry_pfn [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] entry_nc;
  logic [MISS_ENTRIES-1:0] entry_fault;
  logic [MISS_ENTRIES-1:0] entry_writable;

  // PORT REGISTERS (STAGE 0)
  logic [7:0]  port_full;
  logic [7:0]  port_full_next;
  logic [7:0]  port_inflight;
  logic [7:0]  port_load;
  logic [7:0]  port_consume;
  logic [7:0]  port_release;
  logic [2:0]  port_slot [8];
  logic [35:0] port_vpn [8];
  logic [2:0]  port_tag [8];
  logic [7:0]  port_write;
  logic [7:0]  port_evict_valid;
  logic [19:0] port_evict_frame [8];
  logic [7:0]  notice_void;
  logic [7:0]  pin_notice_void;
  logic [7:0]  rsp_frame_valid;

  assign port_load = miss_req_valid & miss_req_ready;
  assign port_full_next = (port_full & ~port_consume) | port_load;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        port_clk;
    logic [2:0]  slot_q;
    logic [35:0] vpn_q;
    logic [2:0]  tag_q;
    logic        write_q;
    logic [19:0] evict_frame_q;

    // The port register samples the pins on every cycle that its port is ready, so that its clock gate is enabled
    // from the registered ready and not from the late request input: with the enable from valid and ready, the path
    // from miss_req_valid through the clock gate's enable setup missed by 49.8 ps at SS after global routing. The
    // register is read only through the arbiter, which grants a full port only, and a full port is not ready, so
    // the register holds the request that was taken.
    dcc_clock_gate u_port_gate (
      .clk         (core_clk),
      .enable      (miss_req_ready[p]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      slot_q <= miss_req_ctx[3*p +: 3];
      vpn_q <= miss_req_vpn[36*p +: 36];
      tag_q <= miss_req_tag[3*p +: 3];
      write_q <= miss_req_write[p];
      evict_frame_q <= miss_req_evict_frame[20*p +: 20];
    end

    assign port_slot[p] = slot_q;
    assign port_vpn[p] = vpn_q;
    assign port_tag[p] = tag_q;
    assign port_write[p] = write_q;
    assign port_evict_frame[p] = evict_frame_q;

    // NOTICES OLDER THAN A RESPONSE
    // A notice for a frame whose response has reached the core would clear the newer bit, so it is voided. A notice
    // on the pins is compared a cycle later, against registered copies of itself and of the response, which keeps
    // the late request inputs off the comparator. The request is stable while it waits, so the copy stays exact.
    logic [19:0] pin_frame_q;
    logic [19:0] rsp_frame_q;
    logic        pin_notice_q;     // the pins carried a notice last cycle
    logic        pin_taken_q;      // and it was taken into the port register
    logic        rsp_named_q;      // the response last cycle named a frame
    logic        pin_hit;
    logic        wait_void_q;      // the notice still on the pins is older than a response
    logic        pin_clk;
    logic        rsp_copy_clk;

    dcc_clock_gate u_pin_gate (
      .clk         (core_clk),
      .enable      (miss_req_valid[p] & miss_req_evict_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      pin_frame_q <= miss_req_evict_frame[20*p +: 20];
    end

    dcc_clock_gate u_rsp_copy_gate (
      .clk         (core_clk),
      .enable      (rsp_frame_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (rsp_copy_clk)
    );

    always_ff @(posedge rsp_copy_clk) begin
      rsp_frame_q <= miss_rsp_pfn[36*p +: 20];
    end

    assign pin_hit = pin_notice_q & rsp_named_q & (pin_frame_q == rsp_frame_q);
    assign pin_notice_void[p] = wait_void_q | (pin_hit & ~pin_taken_q);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        pin_notice_q <= 1'b0;
        pin_taken_q <= 1'b0;
        rsp_named_q <= 1'b0;
        wait_void_q <= 1'b0;
      end else begin
        pin_notice_q <= miss_req_valid[p] & miss_req_evict_valid[p];
        pin_taken_q <= port_load[p];
        rsp_named_q <= rsp_frame_valid[p];
        wait_void_q <= pin_notice_void[p] & ~port_load[p];
      end
    end

    // A notice still waiting here when its core acknowledges a shootdown of the frame was sent before the
    // shootdown, so after the frame's next fill it would clear a bit that a later answer needs.
    assign notice_void[p] = (shootdown_ack[p] & (evict_frame_q == sd_req_frame))
                          | (rsp_frame_valid[p] & (evict_frame_q == miss_rsp_pfn[36*p +: 20]))
                          | (pin_hit & pin_taken_q);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_evict_valid <= '0;
    end else begin
      port_evict_valid <= (port_load & miss_req_evict_valid & ~pin_notice_void)
                        | (~port_load & port_evict_valid & ~notice_void);
    end
  end

  // ARBITRATION (STAGE 1)
  // An INV_COMMAND key takes stage 1 in place of a miss, so the stage 2 comparators mark its entries stale. The
  // oldest port waiting for an entry is granted first, from a copy of the admission order one cycle old. The
  // round-robin pointer moves only on its own grants, so the two cycles in which the preferred port is in flight go
  // on round the ring, and a port further round is granted, takes its drop and starts its wait.
  logic [7:0]  arb_base;
  logic [7:0]  arb_prefer;
  logic        arb_preferred;
  logic [7:0]  arb_request;
  logic [7:0]  arb_grant;
  logic        s1_load;
  logic [2:0]  win_slot;
  logic [35:0] win_vpn;
  logic [2:0]  win_tag;
  logic        win_write;
  logic [19:0] win_evict_frame;

  assign arb_base = port_full & ~port_inflight & {8{~inv_key_valid}};
  assign arb_preferred = |(arb_base & arb_prefer);
  assign arb_request = arb_preferred ? arb_prefer : arb_base;
  assign s1_load = (|arb_request) | inv_key_valid;

  dcc_round_robin #(
    .WIDTH (8)
  ) u_port_arbiter (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .request    (arb_request),
    .advance    (~arb_preferred),
    .grant      (arb_grant)
  );

  always_comb begin
    win_slot = '0;
    win_vpn = '0;
    win_tag = '0;
    win_write = 1'b0;
    win_evict_frame = '0;
    for (int p = 0; p < 8; p++) begin
      win_slot |= {3{arb_grant[p]}} & port_slot[p];
      win_vpn |= {36{arb_grant[p]}} & port_vpn[p];
      win_tag |= {3{arb_grant[p]}} & port_tag[p];
      win_write |= arb_grant[p] & port_write[p];
      win_evict_frame |= {20{arb_grant[p]}} & port_evict_frame[p];
    end
  end

  logic        s1_valid;
  logic        s1_inv;
  logic [7:0]  s1_port;
  logic        s1_first;      // the miss is from the oldest waiting port
  logic [7:0]  admit_first_onehot;
  logic [2:0]  s1_slot [GROUPS];
  logic [35:0] s1_vpn [GROUPS];
  logic [2:0]  s1_tag;
  logic        s1_write;
  logic [19:0] s1_evict_frame;
  logic        s1_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s1_inv <= 1'b0;
      s1_port <= '0;
      s1_first <= 1'b0;
      arb_prefer <= '0;
    end else begin
      s1_valid <= s1_load;
      s1_inv <= inv_key_valid;
      s1_port <= arb_grant & arb_request;
      s1_first <= |(arb_grant & arb_request & admit_first_onehot);
      arb_prefer <= admit_first_onehot;
    end
  end

  dcc_clock_gate u_s1_gate (
    .clk         (core_clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_tag <= win_tag;
    s1_write <= win_write;
    s1_evict_frame <= win_evict_frame;
  end

  // Timing: the key is the known long path into stage 2. It is registered once for each group of eight entries,
  // so no copy drives more than eight comparators. Each copy has its own clock gate, which keeps synthesis from
  // merging the copies back into one register.
  for (genvar g = 0; g < GROUPS; g++) begin : g_key_copy
    logic        copy_clk;
    logic [2:0]  slot_copy;
    logic [35:0] vpn_copy;

    dcc_clock_gate u_copy_gate (
      .clk         (core_clk),
      .enable      (s1_load),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      slot_copy <= inv_key_valid ? inv_slot : win_slot;
      vpn_copy <= inv_key_valid ? inv_vpn : win_vpn;
    end

    assign s1_slot[g] = slot_copy;
    assign s1_vpn[g] = vpn_copy;
  end

  // COMPARE, MERGE OR ALLOCATE (STAGE 2)
  logic                    drain_active;
  logic [MISS_ENTRIES-1:0] drain_match;
  logic [MISS_ENTRIES-1:0] key_match;
  logic [MISS_ENTRIES-1:0] entry_accepting;
  logic [MISS_ENTRIES-1:0] merge_onehot;
  logic [MISS_ENTRIES-1:0] free_vector;
  logic [MISS_ENTRIES-1:0] free_onehot;
  logic [MISS_ENTRIES-1:0] entry_take;
  logic [MISS_ENTRIES-1:0] entry_alloc;
  logic [MISS_ENTRIES-1:0] inv_mark;
  logic                    s1_request;
  logic                    match_any;
  logic                    free_any;
  logic                    admit_ok;
  logic                    free_take;
  logic                    do_alloc;
  logic                    consume;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_compare
    assign key_match[e] = entry_valid[e]
                        && (entry_slot[3*e +: 3] == s1_slot[e/8])
                        && (entry_vpn[36*e +: 36] == s1_vpn[e/8]);
  end

  // A done entry naming the frame under drain takes no new waiters, so the drain cannot be held off.
  assign entry_accepting = ~entry_stale & ~({MISS_ENTRIES{drain_active}} & drain_match);
  assign free_vector = ~entry_valid;
  assign free_onehot = free_vector & (~free_vector + MISS_ENTRIES'(1));
  assign free_any = |free_vector;

  assign s1_request = s1_valid & ~s1_inv;
  assign match_any = |key_match;
  assign merge_onehot = key_match & entry_accepting;
  assign free_take = free_any & admit_ok;
  assign do_alloc = s1_request & ~match_any & free_take;
  assign consume = s1_request & ((|merge_onehot) | (~match_any & free_take));
  assign entry_take = {MISS_ENTRIES{s1_request}}
                    & (merge_onehot | ({MISS_ENTRIES{~match_any & admit_ok}} & free_onehot));
  assign entry_alloc = {MISS_ENTRIES{do_alloc}} & free_onehot;
  assign inv_mark = {MISS_ENTRIES{s1_valid & s1_inv}} & key_match;

  assign port_consume = {8{consume}} & s1_port;
  assign port_release = {8{s1_request & ~consume}} & s1_port;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_full <= '0;
      port_inflight <= '0;
      miss_req_ready <= '0;
    end else begin
      port_full <= port_full_next;
      port_inflight <= (port_inflight | (arb_grant & arb_request)) & ~port_consume & ~port_release;
      miss_req_ready <= ~port_full_next;
    end
  end

  // ADMISSION ORDER
  // A port whose miss needs an entry and gets none waits in the order of its first such drop. While ports wait, a
  // free entry is allocated only to the miss of the oldest waiting port, so a freed entry cannot go again and again
  // to whichever port happens to be in stage 2. A port stops waiting when its miss is merged or allocated, or when
  // it matches an entry, since it then waits for that entry and not for a free one.
  logic [7:0] admit_waiting;
  logic [7:0] admit_older [8];    // for each waiting port, the ports that wait longer
  logic       admit_any;
  logic       admit_push;
  logic       admit_leave;
  logic       admit_clk;

  assign admit_any = |admit_waiting;
  assign admit_ok = ~admit_any | s1_first;
  assign admit_push = s1_request & ~match_any & ~free_take & ~(|(admit_waiting & s1_port));
  assign admit_leave = s1_request & (consume | match_any);

  for (genvar p = 0; p < 8; p++) begin : g_admit_first
    assign admit_first_onehot[p] = admit_waiting[p] & ~(|(admit_older[p] & admit_waiting));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      admit_waiting <= '0;
    end else begin
      admit_waiting <= (admit_waiting | ({8{admit_push}} & s1_port)) & ~({8{admit_leave}} & s1_port);
    end
  end

  dcc_clock_gate u_admit_gate (
    .clk         (core_clk),
    .enable      (admit_push),
    .test_enable (scan_en),
    .gated_clk   (admit_clk)
  );

  always_ff @(posedge admit_clk) begin
    for (int p = 0; p < 8; p++) begin
      if (s1_port[p]) begin
        admit_older[p] <= admit_waiting;
      end else begin
        admit_older[p] <= admit_older[p] & ~s1_port;
      end
    end
  end

  // EVICTION NOTICE TO THE RESIDENCE-CLEAR QUEUE
  // The port register keeps the miss through stage 2, so its notice flag, voided in this cycle, is the one taken.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      res_clear_valid <= 1'b0;
    end else begin
      res_clear_valid <= consume & (|(s1_port & port_evict_valid & ~notice_void));
    end
  end

  always_ff @(posedge core_clk) begin
    res_clear_frame <= s1_evict_frame;
    res_clear_core <= encode_port(s1_port);
  end

  // LOOKUP REGISTER
  // New entries go straight to the walker unless a replay waited through the previous new entry.
  logic                    lookup_free;
  logic                    lookup_accept;
  logic [MISS_ENTRIES-1:0] accept_onehot;
  logic [MISS_ENTRIES-1:0] replay_grant;
  logic                    need_any;
  logic                    favor_replay;
  logic                    take_new;
  logic                    take_replay;

  assign lookup_free = ~lookup_valid | lookup_ready;
  assign lookup_accept = lookup_valid & lookup_ready;
  assign accept_onehot = {MISS_ENTRIES{lookup_accept}} & decode_entry(lookup_entry);
  assign need_any = |entry_need_lookup;
  assign take_new = do_alloc & lookup_free & ~(favor_replay & need_any);
  assign take_replay = lookup_free & need_any & ~take_new;

  dcc_round_robin #(
    .WIDTH (MISS_ENTRIES)
  ) u_replay_arbiter (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .request    (entry_need_lookup),
    .advance    (take_replay),
    .grant      (replay_grant)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      favor_replay <= 1'b0;
    end else begin
      lookup_valid <= take_new | take_replay | (lookup_valid & ~lookup_ready);
      favor_replay <= take_new;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_entry <= '0;
    end else if (take_new | take_replay) begin
      lookup_entry <= take_new ? encode_entry(free_onehot) : encode_entry(replay_grant);
    end
  end

  // STALE MARKING
  logic                    root_q;
  logic [2:0]              root_slot_q;
  logic                    all_q;
  logic [MISS_ENTRIES-1:0] stale_set;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      root_q <= 1'b0;
      all_q <= 1'b0;
    end else begin
      root_q <= root_write_valid;
      all_q <= inv_all_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    root_slot_q <= root_write_slot;
  end

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_mark
    assign stale_set[e] = entry_valid[e]
                        & (inv_mark[e] | all_q | walk_stale[e] | (root_q & (entry_slot[3*e +: 3] == root_slot_q)));
  end

  // RESULT DECODE
  logic [MISS_ENTRIES-1:0] result_onehot;
  logic [MISS_ENTRIES-1:0] fill_onehot;
  logic [MISS_ENTRIES-1:0] replay_onehot;
  logic [MISS_ENTRIES-1:0] wake_onehot;
  logic [MISS_ENTRIES-1:0] answer_onehot;

  assign result_onehot = {MISS_ENTRIES{result_valid}} & decode_entry(result_entry);
  assign fill_onehot = {MISS_ENTRIES{fill_result_valid & ~fill_result_replay}} & decode_entry(fill_result_entry);
  assign replay_onehot = ({MISS_ENTRIES{replay_valid & ~replay_alloc}} & decode_entry(replay_entry))
                       | ({MISS_ENTRIES{fill_result_valid & fill_result_replay}} & decode_entry(fill_result_entry));
  assign wake_onehot = {MISS_ENTRIES{alloc_wake_valid}} & decode_entry(alloc_wake_entry);

  // MISS-TABLE ENTRIES
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    logic        key_clk;
    logic        waiter_clk;
    logic        result_clk;
    logic [2:0]  slot_q;
    logic [35:0] vpn_q;
    logic [23:0] tag_q;
    logic [7:0]  write_q;
    logic [35:0] pfn_q;
    logic        nc_q;
    logic        fault_q;
    logic        writable_q;
    logic        valid_q;
    logic        done_q;
    logic        need_q;
    logic        wait_unlock_q;
    logic        retry_q;
    logic        stale_q;
    logic [7:0]  waiter_q;
    logic        retry_any;
    logic        freed;

    // A replay retries at once if a lock was released or the entry was marked since its lookup left, because
    // that release may have come before the replay and will not come again.
    assign retry_any = retry_q | stale_set[e] | unlock_valid;
    assign freed = answer_onehot[e] & ~entry_take[e];

    dcc_clock_gate u_key_gate (
      .clk         (core_clk),
      .enable      (entry_alloc[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      slot_q <= s1_slot[e/8];
      vpn_q <= s1_vpn[e/8];
    end

    dcc_clock_gate u_waiter_gate (
      .clk         (core_clk),
      .enable      (entry_take[e]),
      .test_enable (scan_en),
      .gated_clk   (waiter_clk)
    );

    always_ff @(posedge waiter_clk) begin
      for (int p = 0; p < 8; p++) begin
        if (s1_port[p]) begin
          tag_q[3*p +: 3] <= s1_tag;
          write_q[p] <= s1_write;
        end
      end
    end

    dcc_clock_gate u_result_gate (
      .clk         (core_clk),
      .enable      (result_onehot[e] | fill_onehot[e]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      if (fill_onehot[e]) begin
        pfn_q <= {16'b0, fill_result_frame};
        nc_q <= 1'b0;
        fault_q <= fill_result_fault;
        writable_q <= fill_result_writable;
      end else begin
        pfn_q <= result_pfn;
        nc_q <= result_nc;
        fault_q <= result_fault;
        writable_q <= result_writable;
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        valid_q <= 1'b0;
        done_q <= 1'b0;
        need_q <= 1'b0;
        wait_unlock_q <= 1'b0;
        retry_q <= 1'b0;
        stale_q <= 1'b0;
        waiter_q <= '0;
      end else if (entry_alloc[e]) begin
        valid_q <= 1'b1;
        done_q <= 1'b0;
        need_q <= ~take_new;
        wait_unlock_q <= 1'b0;
        retry_q <= 1'b0;
        stale_q <= 1'b0;
        waiter_q <= s1_port;
      end else begin
        if (freed) begin
          valid_q <= 1'b0;
        end

        if (result_onehot[e] | fill_onehot[e]) begin
          done_q <= 1'b1;
        end else if (freed) begin
          done_q <= 1'b0;
        end

        if (answer_onehot[e]) begin
          waiter_q <= {8{entry_take[e]}} & s1_port;
        end else if (entry_take[e]) begin
          waiter_q <= waiter_q | s1_port;
        end

        if ((replay_onehot[e] & retry_any) | (wait_unlock_q & unlock_valid) | wake_onehot[e]) begin
          need_q <= 1'b1;
        end else if (take_replay & replay_grant[e]) begin
          need_q <= 1'b0;
        end

        if (replay_onehot[e] & ~retry_any) begin
          wait_unlock_q <= 1'b1;
        end else if (unlock_valid) begin
          wait_unlock_q <= 1'b0;
        end

        // Marking wins over the lookup that clears it, so a lookup racing a command is replayed.
        if (stale_set[e] | unlock_valid) begin
          retry_q <= 1'b1;
        end else if (accept_onehot[e]) begin
          retry_q <= 1'b0;
        end

        if (stale_set[e]) begin
          stale_q <= 1'b1;
        end else if (accept_onehot[e]) begin
          stale_q <= 1'b0;
        end
      end
    end

    assign entry_valid[e] = valid_q;
    assign entry_done[e] = done_q;
    assign entry_need_lookup[e] = need_q;
    assign entry_stale[e] = stale_q;
    assign entry_frame[e] = ~nc_q & ~fault_q;
    assign entry_slot[3*e +: 3] = slot_q;
    assign entry_vpn[36*e +: 36] = vpn_q;
    assign entry_waiter[e] = waiter_q;
    assign entry_tag[e] = tag_q;
    assign entry_write[e] = write_q;
    assign entry_pfn[e] = pfn_q;
    assign entry_nc[e] = nc_q;
    assign entry_fault[e] = fault_q;
    assign entry_writable[e] = writable_q;
  end

  // RESPONSE SELECTION (STAGE 6)
  // One done entry answers all its waiters in a cycle. Every done entry has at least one waiter.
  logic                    can_answer;
  logic [MISS_ENTRIES-1:0] answer_grant;
  logic                    answer_any;
  logic [7:0]              sel_waiter;
  logic [23:0]             sel_tag;
  logic [7:0]              sel_write;
  logic [35:0]             sel_pfn;
  logic                    sel_nc;
  logic                    sel_fault;
  logic                    sel_writable;
  logic [7:0]              deny;
  logic [7:0]              rsp_fire;
  logic [7:0]              set_mask;
  logic                    set_load;

  assign can_answer = ~res_set_valid | res_set_ready;

  dcc_round_robin #(
    .WIDTH (MISS_ENTRIES)
  ) u_answer_arbiter (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .request    (entry_done),
    .advance    (can_answer),
    .grant      (answer_grant)
  );

  assign answer_onehot = answer_grant & {MISS_ENTRIES{can_answer}};
  assign answer_any = |answer_onehot;

  always_comb begin
    sel_waiter = '0;
    sel_tag = '0;
    sel_write = '0;
    sel_pfn = '0;
    sel_nc = 1'b0;
    sel_fault = 1'b0;
    sel_writable = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      sel_waiter |= {8{answer_grant[e]}} & entry_waiter[e];
      sel_tag |= {24{answer_grant[e]}} & entry_tag[e];
      sel_write |= {8{answer_grant[e]}} & entry_write[e];
      sel_pfn |= {36{answer_grant[e]}} & entry_pfn[e];
      sel_nc |= answer_grant[e] & entry_nc[e];
      sel_fault |= answer_grant[e] & entry_fault[e];
      sel_writable |= answer_grant[e] & entry_writable[e];
    end
  end

  assign deny = sel_write & {8{~sel_writable}};
  assign rsp_frame_valid = miss_rsp_valid & ~miss_rsp_nc & ~miss_rsp_fault;
  assign rsp_fire = {8{answer_any}} & sel_waiter;

  // RESPONSE PORT REGISTERS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      miss_rsp_valid <= '0;
    end else begin
      miss_rsp_valid <= rsp_fire;
    end
  end

  for (genvar p = 0; p < 8; p++) begin : g_response
    logic        response_clk;
    logic        fault;
    logic [2:0]  tag_q;
    logic [35:0] pfn_q;
    logic        nc_q;
    logic        fault_q;

    assign fault = sel_fault | deny[p];

    dcc_clock_gate u_response_gate (
      .clk         (core_clk),
      .enable      (rsp_fire[p]),
      .test_enable (scan_en),
      .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
      tag_q <= sel_tag[3*p +: 3];
      pfn_q <= fault ? 36'b0 : sel_pfn;
      nc_q <= sel_nc & ~fault;
      fault_q <= fault;
    end

    assign miss_rsp_tag[3*p +: 3] = tag_q;
    assign miss_rsp_pfn[36*p +: 36] = pfn_q;
    assign miss_rsp_nc[p] = nc_q;
    assign miss_rsp_fault[p] = fault_q;
  end

  // RESIDENCE SET
  assign set_mask = sel_waiter & ~deny;
  assign set_load = answer_any & ~sel_nc & ~sel_fault & (|set_mask);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      res_set_valid <= 1'b0;
    end else if (set_load) begin
      res_set_valid <= 1'b1;
    end else if (res_set_ready) begin
      res_set_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (set_load) begin
      res_set_frame <= sel_pfn[19:0];
      res_set_mask <= set_mask;
      res_set_dirty <= |(set_mask & sel_write);
    end
  end

  // DRAIN CHECK
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drain_active <= 1'b0;
    end else if (drain_valid) begin
      drain_active <= 1'b1;
    end else if (drain_done) begin
      drain_active <= 1'b0;
    end
  end

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_drain
    assign drain_match[e] = entry_done[e] & entry_frame[e] & (entry_pfn[e][19:0] == drain_frame);
  end

  assign miss_frame_busy = (|drain_match) | (res_set_valid & (res_set_frame == drain_frame));

endmodule
