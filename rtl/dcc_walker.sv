// Page walker: PTE-cache lookup pipeline, fills and invalidates, and the walk engine.
module dcc_walker #(
  parameter int MISS_ENTRIES = 24,
  localparam int E = $clog2(MISS_ENTRIES),
  localparam int LEAF_DEPTH = 8
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // LOOKUPS FROM THE MISS TABLE
  input  logic                    lookup_valid,
  output logic                    lookup_ready,
  input  logic [E-1:0]            lookup_entry,
  input  logic [3*MISS_ENTRIES-1:0]  entry_slot,    // keys of the miss-table entries
  input  logic [36*MISS_ENTRIES-1:0] entry_vpn,

  // RESULTS TO THE MISS TABLE
  output logic                    result_valid,
  output logic [E-1:0]            result_entry,
  output logic [35:0]             result_pfn,
  output logic                    result_nc,
  output logic                    result_fault,
  output logic                    result_writable,
  output logic                    result_hit,
  output logic                    replay_valid,
  output logic [E-1:0]            replay_entry,
  output logic                    replay_alloc,     // the replay waits for its turn at the allocator
  output logic                    alloc_wake_valid,
  output logic [E-1:0]            alloc_wake_entry,
  input  logic [MISS_ENTRIES-1:0] entry_stale,

  // COMMANDS FROM THE REGISTERS
  input  logic [287:0]            root_ppn,
  input  logic                    inv_key_valid,
  input  logic [2:0]              inv_slot,
  input  logic [35:0]             inv_vpn,
  input  logic                    inv_all_valid,
  input  logic                    root_write_valid,
  input  logic [2:0]              root_write_slot,
  output logic                    inv_done,
  output logic                    walker_init_done,
  output logic                    event_walk,

  // LOCKS AND DRAIN
  input  logic                    lock_event_valid,
  input  logic [44:0]             lock_event_addr,
  output logic [MISS_ENTRIES-1:0] walk_stale,
  output logic [19:0]             frame_query,
  input  logic                    frame_locked,
  output logic [44:0]             addr_query,
  input  logic                    addr_locked,
  output logic [44:0]             leaf_query,
  input  logic                    leaf_locked,
  input  logic [19:0]             drain_frame,
  output logic                    walker_frame_busy,

  // ALLOCATION
  output logic                    alloc_valid,
  input  logic                    alloc_ready,
  output logic [E-1:0]            alloc_entry,
  output logic [2:0]              alloc_slot,
  output logic [35:0]             alloc_vpn,
  output logic [44:0]             alloc_pte_addr,
  output logic [63:0]             alloc_pte,

  // PTE-CACHE UPDATES, FIELDS HELD UNTIL READY
  input  logic                    ptec_fill_valid,
  output logic                    ptec_fill_ready,
  input  logic [E-1:0]            ptec_fill_entry,
  input  logic [2:0]              ptec_fill_slot,
  input  logic [35:0]             ptec_fill_vpn,
  input  logic [63:0]             ptec_fill_pte,
  input  logic                    ptec_evict_valid,
  output logic                    ptec_evict_ready,
  input  logic [35:0]             ptec_evict_vpn,
  input  logic [19:0]             ptec_evict_frame,

  // PAGE-TABLE CLIENT, TAGS 0 TO 31
  output logic                    walker_pt_req_valid,
  input  logic                    walker_pt_req_ready,
  output logic [44:0]             walker_pt_req_addr,
  output logic [5:0]              walker_pt_req_tag,
  input  logic                    pt_rsp_valid_q,
  input  logic [5:0]              pt_rsp_tag_q,
  input  logic [63:0]             pt_rsp_rdata_q,
  input  logic                    pt_rsp_err_q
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

  localparam logic [1:0] WALK_IDLE  = 2'd0;
  localparam logic [1:0] WALK_ISSUE = 2'd1;
  localparam logic [1:0] WALK_WAIT  = 2'd2;
  localparam logic [1:0] WALK_DONE  = 2'd3;   // leaf response queued, or ended by a fault

  // WALK STATE, SEEN BY EVERY STAGE
  logic [1:0]              walk_state [MISS_ENTRIES];
  logic [1:0]              walk_level [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0] walk_fault;
  logic [35:0]             walk_ppn [MISS_ENTRIES];

  // SRAM READ DATA, VALID IN STAGE 4
  logic [63:0] tag_rdata;
  logic [63:0] data0_rdata;
  logic [63:0] data1_rdata;

  // TAG SWEEP AFTER RESET AND FOR INVALIDATE-ALL
  logic       sweep_active;
  logic [7:0] sweep_set;
  logic       sweep_command;
  logic       init_done_q;
  logic       sweep_done;

  // COMMANDS
  logic        inv_key_pending;
  logic        inv_all_pending;
  logic [2:0]  inv_slot_q;
  logic [35:0] inv_vpn_q;

  // SLOT SWEEP FOR A ROOT WRITE
  logic        root_pending;
  logic        root_active;
  logic        root_busy;
  logic [7:0]  root_set;
  logic [2:0]  root_slot_q;
  logic        root_done;

  // STAGE 4 AND 5 REGISTERS
  logic        s4_valid;
  logic        s4_lookup;
  logic        s4_leaf;
  logic        s4_fault;
  logic        s4_fill;
  logic        s4_evict;
  logic        s4_invkey;
  logic        s4_root;
  logic [E-1:0] s4_entry;
  logic [2:0]  s4_slot;
  logic [35:0] s4_vpn;
  logic [35:0] s4_ppn;
  logic        s4_stale;
  logic        s4_class;

  logic        s5_valid;
  logic        s5_lookup;
  logic        s5_leaf;
  logic        s5_fault;
  logic        s5_fill;
  logic        s5_evict;
  logic        s5_invkey;
  logic        s5_root;
  logic [E-1:0] s5_entry;
  logic [2:0]  s5_slot;
  logic [35:0] s5_vpn;
  logic [44:0] s5_addr;
  logic [63:0] s5_pte;
  logic        s5_err;
  logic        s5_hit;
  logic        s5_way;
  logic        s5_tag_write;
  logic [1:0]  s5_data_write;
  logic [63:0] s5_tag_word;
  logic        s5_class;
  logic        s5_sram_write;

  // LEAF QUEUE
  logic [E-1:0] leaf_entry [LEAF_DEPTH];
  logic [63:0]  leaf_pte [LEAF_DEPTH];
  logic [LEAF_DEPTH-1:0] leaf_err;
  logic [LEAF_DEPTH-1:0] leaf_valid;
  logic [2:0]   leaf_head;
  logic [2:0]   leaf_tail;
  logic [3:0]   leaf_count;   // leaf reads issued and not yet retired
  logic         leaf_push;
  logic         leaf_pop;
  logic [E-1:0] head_entry;
  logic [63:0]  head_pte;
  logic         head_err;
  logic         head_valid;

  // An allocation's fill whose entry is stale in the cycle of its write writes nothing, because its PTE may belong
  // to the slot's previous process. The SRAMs still take the cycle, as a read.
  logic        fill_drop;
  logic        tag_write_now;
  logic [1:0]  data_write_now;

  assign s4_class = s4_valid & ~s4_lookup;
  assign s5_class = s5_valid & ~s5_lookup;
  assign s5_sram_write = s5_valid & (s5_tag_write | (|s5_data_write));
  assign tag_write_now = s5_valid & s5_tag_write & ~fill_drop;
  assign data_write_now = {2{s5_valid & ~fill_drop}} & s5_data_write;

  // STAGE 3: SRAM PORT
  // A fill or invalidate reads its set here, skips a cycle and writes it from stage 5. One is in flight at a time,
  // and a lookup to its set waits, so the write never loses a way that changed in between. The slot sweep of a root
  // write is the exception: it reads two sets in a row and writes both, since no other job or lookup runs meanwhile.
  logic                    class_open;
  logic                    src_inv;
  logic                    src_evict;
  logic                    src_fill;
  logic                    src_leaf;
  logic                    src_fault;
  logic                    take_inv;
  logic                    take_evict;
  logic                    take_fill;
  logic                    take_leaf;
  logic                    take_fault;
  logic                    take_root;
  logic                    class_enter;
  logic [MISS_ENTRIES-1:0] fault_vector;
  logic [MISS_ENTRIES-1:0] fault_onehot;
  logic [MISS_ENTRIES-1:0] source_onehot;
  logic [MISS_ENTRIES-1:0] key_onehot;
  logic [2:0]              key_slot;
  logic [35:0]             key_vpn;
  logic [35:0]             key_ppn;
  logic [2:0]              class_slot;
  logic [35:0]             class_vpn;
  logic                    lookup_take;
  logic [7:0]              read_set;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_fault_vector
    assign fault_vector[e] = (walk_state[e] == WALK_DONE) & walk_fault[e];
  end

  assign fault_onehot = fault_vector & (~fault_vector + MISS_ENTRIES'(1));

  assign class_open = ~sweep_active & ~inv_all_pending & ~root_busy & ~(s4_class | s5_class);
  assign src_inv = inv_key_pending;
  assign src_evict = ptec_evict_valid;
  assign src_fill = ptec_fill_valid;
  assign src_leaf = head_valid;
  assign src_fault = |fault_vector;

  assign take_inv = class_open & src_inv;
  assign take_evict = class_open & ~src_inv & src_evict;
  assign take_fill = class_open & ~src_inv & ~src_evict & src_fill;
  assign take_leaf = class_open & ~src_inv & ~src_evict & ~src_fill & src_leaf;
  assign take_fault = class_open & ~src_inv & ~src_evict & ~src_fill & ~src_leaf & src_fault;
  assign take_root = root_active & ~s5_sram_write;
  assign class_enter = take_inv | take_evict | take_fill | take_leaf | take_fault | take_root;

  assign source_onehot = src_leaf ? decode_entry(head_entry) : fault_onehot;

  // One multiplexer reads the key of the entry entering stage 3, a lookup or a walk's end. The key of a new entry
  // is written at the end of stage 2, in time for its lookup.
  assign key_onehot = (take_leaf | take_fault) ? source_onehot : decode_entry(lookup_entry);

  always_comb begin
    key_slot = '0;
    key_vpn = '0;
    key_ppn = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      key_slot |= {3{key_onehot[e]}} & entry_slot[3*e +: 3];
      key_vpn |= {36{key_onehot[e]}} & entry_vpn[36*e +: 36];
      key_ppn |= {36{key_onehot[e]}} & walk_ppn[e];
    end
  end

  always_comb begin
    if (root_active) begin
      class_slot = root_slot_q;
      class_vpn = {28'b0, root_set};
    end else if (src_inv) begin
      class_slot = inv_slot_q;
      class_vpn = inv_vpn_q;
    end else if (src_evict) begin
      class_slot = 3'b0;
      class_vpn = ptec_evict_vpn;
    end else if (src_fill) begin
      class_slot = ptec_fill_slot;
      class_vpn = ptec_fill_vpn;
    end else begin
      class_slot = key_slot;
      class_vpn = key_vpn;
    end
  end

  // Lookups wait during a sweep, while an invalidate command is open, behind a fill or invalidate entering or
  // writing, and when their set is between the read and the write of one.
  assign lookup_ready = ~sweep_active
                      & ~inv_key_pending
                      & ~inv_all_pending
                      & ~root_busy
                      & ~class_enter
                      & ~s5_sram_write
                      & ~(s4_class & (key_vpn[7:0] == s4_vpn[7:0]));
  assign lookup_take = lookup_valid & lookup_ready;
  assign read_set = class_enter ? class_vpn[7:0] : key_vpn[7:0];

  // PTE-CACHE SRAMS
  logic       tag_enable;
  logic       tag_write;
  logic [7:0] tag_address;
  logic [63:0] tag_wdata;
  logic [7:0] write_set;

  assign write_set = s5_vpn[7:0];
  assign tag_enable = sweep_active | s5_tag_write | class_enter | lookup_take;
  assign tag_write = sweep_active | tag_write_now;
  assign tag_address = sweep_active ? sweep_set : (s5_valid & s5_tag_write) ? write_set : read_set;
  assign tag_wdata = sweep_active ? 64'b0 : s5_tag_word;

  dcc_sram_256x64 u_pte_tag (
    .clk        (core_clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_wdata),
    .read_data  (tag_rdata)
  );

  dcc_sram_256x64 u_pte_data0 (
    .clk        (core_clk),
    .enable     ((s5_valid & s5_data_write[0]) | class_enter | lookup_take),
    .write      (data_write_now[0]),
    .address    ((s5_valid & s5_data_write[0]) ? write_set : read_set),
    .write_data (s5_pte),
    .read_data  (data0_rdata)
  );

  dcc_sram_256x64 u_pte_data1 (
    .clk        (core_clk),
    .enable     ((s5_valid & s5_data_write[1]) | class_enter | lookup_take),
    .write      (data_write_now[1]),
    .address    ((s5_valid & s5_data_write[1]) ? write_set : read_set),
    .write_data (s5_pte),
    .read_data  (data1_rdata)
  );

  // STAGE 4 REGISTER
  logic s4_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= class_enter | lookup_take;
    end
  end

  dcc_clock_gate u_s4_gate (
    .clk         (core_clk),
    .enable      (class_enter | lookup_take),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_lookup <= ~class_enter;
    s4_leaf <= take_leaf;
    s4_fault <= take_fault;
    s4_fill <= take_fill;
    s4_evict <= take_evict;
    s4_invkey <= take_inv;
    s4_root <= take_root;
    s4_entry <= take_fill ? ptec_fill_entry : class_enter ? encode_entry(source_onehot) : lookup_entry;
    s4_slot <= class_enter ? class_slot : key_slot;
    s4_vpn <= class_enter ? class_vpn : key_vpn;
    s4_ppn <= key_ppn;
    s4_stale <= |(entry_stale & source_onehot);
  end

  // STAGE 4: TAG COMPARE AND WAY SELECT
  logic [255:0] lru;           // way to replace next, one bit for each set
  logic [1:0]   way_valid;
  logic [1:0]   vpn_match;
  logic [1:0]   key_match;
  logic [1:0]   slot_match;
  logic [1:0]   frame_match;
  logic [1:0]   clear_way;
  logic         hit;
  logic         fill_way;
  logic         leaf_final;
  logic         write_fill;
  logic [31:0]  new_tag;
  logic [63:0]  fill_word;
  logic [63:0]  clear_word;
  logic [63:0]  stage4_pte;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic [31:0] way_tag;

    assign way_tag = tag_rdata[32*w +: 32];
    assign way_valid[w] = way_tag[31];
    assign vpn_match[w] = way_tag[31] & (way_tag[27:0] == s4_vpn[35:8]);
    assign key_match[w] = vpn_match[w] & (way_tag[30:28] == s4_slot);
    assign slot_match[w] = way_tag[31] & (way_tag[30:28] == s4_slot);
  end

  assign frame_match[0] = vpn_match[0] & data0_rdata[3] & (data0_rdata[31:12] == ptec_evict_frame);
  assign frame_match[1] = vpn_match[1] & data1_rdata[3] & (data1_rdata[31:12] == ptec_evict_frame);

  assign hit = |key_match;
  assign fill_way = key_match[0] ? 1'b0
                  : key_match[1] ? 1'b1
                  : ~way_valid[0] ? 1'b0
                  : ~way_valid[1] ? 1'b1
                  : lru[s4_vpn[7:0]];
  assign new_tag = {1'b1, s4_slot, s4_vpn[35:8]};
  assign fill_word = fill_way ? {new_tag, tag_rdata[31:0]} : {tag_rdata[63:32], new_tag};
  assign clear_way = s4_root ? slot_match : s4_invkey ? key_match : frame_match;
  assign clear_word = tag_rdata & ~{clear_way[1], 31'b0, clear_way[0], 31'b0};

  // Only final PTEs are cached: present with NC, or present with VC and PU clear.
  assign leaf_final = head_pte[0] & ~head_err & ~head_pte[4] & (head_pte[2] | head_pte[3]) & ~s4_stale;
  assign write_fill = (s4_leaf & leaf_final) | s4_fill;

  assign stage4_pte = s4_leaf ? head_pte
                    : s4_fill ? ptec_fill_pte
                    : key_match[1] ? data1_rdata
                    : data0_rdata;

  // STAGE 5 REGISTER
  logic s5_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s5_valid <= 1'b0;
      s5_tag_write <= 1'b0;
      s5_data_write <= '0;
    end else begin
      s5_valid <= s4_valid;
      s5_tag_write <= s4_valid & (write_fill | ((s4_evict | s4_invkey | s4_root) & (|clear_way)));
      s5_data_write[0] <= s4_valid & write_fill & ~fill_way;
      s5_data_write[1] <= s4_valid & write_fill & fill_way;
    end
  end

  dcc_clock_gate u_s5_gate (
    .clk         (core_clk),
    .enable      (s4_valid),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_lookup <= s4_lookup;
    s5_leaf <= s4_leaf;
    s5_fault <= s4_fault;
    s5_fill <= s4_fill;
    s5_evict <= s4_evict;
    s5_invkey <= s4_invkey;
    s5_root <= s4_root;
    s5_entry <= s4_entry;
    s5_slot <= s4_slot;
    s5_vpn <= s4_vpn;
    s5_addr <= {s4_ppn, s4_vpn[8:0]};
    s5_pte <= stage4_pte;
    s5_err <= head_err;
    s5_hit <= hit;
    s5_way <= s4_lookup ? key_match[1] : fill_way;
    s5_tag_word <= write_fill ? fill_word : clear_word;
  end

  // STAGE 5: FLAG DECODE, LOCK CHECK, RESULT
  logic pte_present;
  logic pte_writable;
  logic pte_nc;
  logic pte_vc;
  logic pte_pu;
  logic names_frame;
  logic stale_now;
  logic lookup_hit;
  logic leaf_live;
  logic leaf_fault;
  logic leaf_ok;
  logic leaf_nc;
  logic leaf_vc;
  logic leaf_need;
  logic leaf_alloc;
  logic leaf_alloc_wait;
  logic lock_replay;
  logic order_any;
  logic order_mine;
  logic answer_fault;
  logic walk_start;
  logic walk_end;

  assign pte_present = s5_pte[0];
  assign pte_writable = s5_pte[1];
  assign pte_nc = s5_pte[2];
  assign pte_vc = s5_pte[3];
  assign pte_pu = s5_pte[4];
  assign names_frame = ~pte_nc & pte_vc;
  assign stale_now = |(entry_stale & decode_entry(s5_entry));
  assign fill_drop = s5_fill & stale_now;

  assign frame_query = s5_pte[31:12];
  assign addr_query = s5_addr;

  assign lookup_hit = s5_lookup & s5_hit & ~stale_now;
  assign leaf_live = s5_leaf & ~stale_now;
  assign leaf_fault = leaf_live & (s5_err | ~pte_present);
  assign leaf_ok = leaf_live & ~s5_err & pte_present & ~pte_pu & ~addr_locked;
  assign leaf_nc = leaf_ok & pte_nc;
  assign leaf_vc = leaf_ok & names_frame;
  // A walk end that needs a frame takes the allocator's request register only if the register is empty and no
  // older walk end waits for it. Otherwise it is replayed in its turn. It must not wait here: the fills that free a
  // slot need stages 3 to 5.
  assign leaf_need = leaf_ok & ~pte_nc & ~pte_vc;
  assign leaf_alloc = leaf_need & ~alloc_valid & (~order_any | order_mine);
  assign leaf_alloc_wait = leaf_need & ~leaf_alloc;
  assign answer_fault = leaf_fault | (s5_fault & ~stale_now);
  assign lock_replay = (leaf_live & ~s5_err & pte_present & (pte_pu | addr_locked))
                     | ((lookup_hit | leaf_vc) & names_frame & frame_locked);

  assign result_valid = s5_valid & (answer_fault
                                  | leaf_nc
                                  | ((lookup_hit | leaf_vc) & ~(names_frame & frame_locked)));
  assign result_entry = s5_entry;
  assign result_pfn = answer_fault ? 36'b0 : pte_nc ? s5_pte[47:12] : {16'b0, s5_pte[31:12]};
  assign result_nc = pte_nc & ~answer_fault;
  assign result_fault = answer_fault;
  assign result_writable = pte_writable;
  assign result_hit = s5_valid & s5_lookup & result_valid;

  assign replay_valid = s5_valid & ((s5_lookup & stale_now)
                                  | ((s5_leaf | s5_fault) & stale_now)
                                  | lock_replay
                                  | leaf_alloc_wait);
  assign replay_entry = s5_entry;
  assign replay_alloc = leaf_alloc_wait;

  assign walk_start = s5_valid & s5_lookup & ~s5_hit & ~stale_now;
  assign walk_end = s5_valid & (s5_leaf | s5_fault);
  assign event_walk = walk_start;
  assign leaf_pop = s5_valid & s5_leaf;
  assign ptec_fill_ready = s5_valid & s5_fill;
  assign ptec_evict_ready = s5_valid & s5_evict;

  assign walker_frame_busy = s5_valid & (s5_lookup | s5_leaf) & names_frame & (s5_pte[31:12] == drain_frame);

  // LRU
  always_ff @(posedge core_clk) begin
    if (s5_valid & ((s5_lookup & s5_hit) | (|data_write_now))) begin
      lru[write_set] <= ~s5_way;
    end
  end

  // ALLOCATION REQUEST
  logic alloc_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      alloc_valid <= 1'b0;
    end else if (s5_valid & leaf_alloc) begin
      alloc_valid <= 1'b1;
    end else if (alloc_ready) begin
      alloc_valid <= 1'b0;
    end
  end

  dcc_clock_gate u_alloc_gate (
    .clk         (core_clk),
    .enable      (s5_valid & leaf_alloc),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_entry <= s5_entry;
    alloc_slot <= s5_slot;
    alloc_vpn <= s5_vpn;
    alloc_pte_addr <= s5_addr;
    alloc_pte <= s5_pte;
  end

  // ALLOCATION ORDER
  // Walk ends that wait for the request register queue up in the order of their first wait. Only the entry at the
  // head is looked up again, once the register is empty, and it keeps its place through stale replays. It leaves
  // the head when it takes the register, is answered, or waits for a lock, because a lock held by software must not
  // stop every fill.
  logic [E-1:0]            order_ring [MISS_ENTRIES];
  logic [E-1:0]            order_head;
  logic [E-1:0]            order_tail;
  logic [E:0]              order_count;
  logic [MISS_ENTRIES-1:0] order_queued;
  logic                    order_woken;    // the head's lookup was released
  logic [E-1:0]            order_first;
  logic                    order_push;
  logic                    order_pop;
  logic                    order_repark;

  assign order_any = order_count != '0;
  assign order_first = order_ring[order_head];
  assign order_mine = order_any & (order_first == s5_entry);
  assign order_push = s5_valid & leaf_alloc_wait & ~(|(order_queued & decode_entry(s5_entry)));
  assign order_pop = s5_valid & order_mine & (leaf_alloc | result_valid | lock_replay);
  assign order_repark = s5_valid & order_mine & leaf_alloc_wait;

  assign alloc_wake_valid = order_any & ~order_woken & ~alloc_valid;
  assign alloc_wake_entry = order_first;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      order_queued <= '0;
      order_woken <= 1'b0;
    end else begin
      if (order_push) begin
        order_tail <= (order_tail == E'(MISS_ENTRIES - 1)) ? '0 : order_tail + E'(1);
      end
      if (order_pop) begin
        order_head <= (order_head == E'(MISS_ENTRIES - 1)) ? '0 : order_head + E'(1);
      end
      order_count <= order_count + (E+1)'(order_push) - (E+1)'(order_pop);
      order_queued <= (order_queued | ({MISS_ENTRIES{order_push}} & decode_entry(s5_entry)))
                    & ~({MISS_ENTRIES{order_pop}} & decode_entry(order_first));

      if (order_pop | order_repark) begin
        order_woken <= 1'b0;
      end else if (alloc_wake_valid) begin
        order_woken <= 1'b1;
      end
    end
  end

  // Ring places share one gate, opened by a push.
  logic order_clk;

  dcc_clock_gate u_order_gate (
    .clk         (core_clk),
    .enable      (order_push),
    .test_enable (scan_en),
    .gated_clk   (order_clk)
  );

  for (genvar i = 0; i < MISS_ENTRIES; i++) begin : g_order
    logic [E-1:0] entry_q;

    always_ff @(posedge order_clk) begin
      if (order_tail == E'(i)) begin
        entry_q <= s5_entry;
      end
    end

    assign order_ring[i] = entry_q;
  end

  // COMMANDS
  assign sweep_done = sweep_active & (sweep_set == 8'd255);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      inv_key_pending <= 1'b0;
      inv_all_pending <= 1'b0;
      sweep_active <= 1'b1;
      sweep_set <= '0;
      sweep_command <= 1'b0;
      init_done_q <= 1'b0;
    end else begin
      if (inv_key_valid) begin
        inv_key_pending <= 1'b1;
      end else if (s5_valid & s5_invkey) begin
        inv_key_pending <= 1'b0;
      end

      if (inv_all_valid) begin
        inv_all_pending <= 1'b1;
      end else if (~sweep_active & ~(s4_class | s5_class)) begin
        inv_all_pending <= 1'b0;
      end

      if (sweep_active) begin
        sweep_set <= sweep_set + 8'd1;
      end

      if (sweep_done) begin
        sweep_active <= 1'b0;
        sweep_command <= 1'b0;
        init_done_q <= 1'b1;
      end else if (inv_all_pending & ~sweep_active & ~(s4_class | s5_class)) begin
        sweep_active <= 1'b1;
        sweep_command <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (inv_key_valid) begin
      inv_slot_q <= inv_slot;
      inv_vpn_q <= inv_vpn;
    end
  end

  // SLOT SWEEP
  // A root write reads every set and clears the ways of its slot, two sets every four cycles at most. It starts when
  // no job is in flight and holds lookups and jobs off until its last write, so no way of the slot filled before
  // the write survives it. A fill that comes later finds its entry marked stale.
  assign root_busy = root_pending | root_active;
  assign root_done = s5_valid & s5_root & (s5_vpn[7:0] == 8'd255);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      root_pending <= 1'b0;
      root_active <= 1'b0;
      root_set <= '0;
    end else begin
      if (root_write_valid) begin
        root_pending <= 1'b1;
      end else if (root_pending & ~sweep_active & ~(s4_class | s5_class)) begin
        root_pending <= 1'b0;
        root_active <= 1'b1;
        root_set <= '0;
      end
      if (take_root) begin
        root_set <= root_set + 8'd1;
        if (root_set == 8'd255) begin
          root_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (root_write_valid) begin
      root_slot_q <= root_write_slot;
    end
  end

  // The miss table marks its entries one cycle after a command; every completion below comes later than that.
  assign inv_done = (s5_valid & s5_invkey) | (sweep_done & sweep_command) | root_done;
  assign walker_init_done = init_done_q;

  // LEAF QUEUE
  // Leaf reads are issued only while the queue has room for their responses, which have no ready.
  logic [MISS_ENTRIES-1:0] rsp_onehot;
  logic                    rsp_walk;
  logic                    rsp_ok;
  logic [1:0]              rsp_level;

  assign rsp_walk = pt_rsp_valid_q & (pt_rsp_tag_q[5:E] == '0);
  assign rsp_onehot = {MISS_ENTRIES{rsp_walk}} & decode_entry(pt_rsp_tag_q[E-1:0]);
  assign rsp_ok = ~pt_rsp_err_q & pt_rsp_rdata_q[0];

  always_comb begin
    rsp_level = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      rsp_level |= {2{rsp_onehot[e]}} & walk_level[e];
    end
  end

  assign leaf_push = rsp_walk & (rsp_level == 2'd3);

  for (genvar i = 0; i < LEAF_DEPTH; i++) begin : g_leaf
    logic        slot_clk;
    logic [E-1:0] entry_q;
    logic [63:0] pte_q;
    logic        err_q;

    dcc_clock_gate u_leaf_gate (
      .clk         (core_clk),
      .enable      (leaf_push & (leaf_tail == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry_q <= pt_rsp_tag_q[E-1:0];
      pte_q <= pt_rsp_rdata_q;
      err_q <= pt_rsp_err_q;
    end

    assign leaf_entry[i] = entry_q;
    assign leaf_pte[i] = pte_q;
    assign leaf_err[i] = err_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      leaf_valid <= '0;
      leaf_head <= '0;
      leaf_tail <= '0;
    end else begin
      for (int i = 0; i < LEAF_DEPTH; i++) begin
        if (leaf_push & (leaf_tail == 3'(i))) begin
          leaf_valid[i] <= 1'b1;
        end else if (leaf_pop & (leaf_head == 3'(i))) begin
          leaf_valid[i] <= 1'b0;
        end
      end
      if (leaf_push) begin
        leaf_tail <= leaf_tail + 3'd1;
      end
      if (leaf_pop) begin
        leaf_head <= leaf_head + 3'd1;
      end
    end
  end

  assign head_valid = leaf_valid[leaf_head];
  assign head_entry = leaf_entry[leaf_head];
  assign head_pte = leaf_pte[leaf_head];
  assign head_err = leaf_err[leaf_head];

  // WALK ISSUE
  logic                    request_leaf;
  logic [MISS_ENTRIES-1:0] issue_stale;
  logic [MISS_ENTRIES-1:0] issue_eligible;
  logic [MISS_ENTRIES-1:0] issue_grant;
  logic [MISS_ENTRIES-1:0] issue_onehot;
  logic                    request_free;
  logic                    issue_any;
  logic                    leaf_credit;
  logic                    leaf_issue;
  logic [44:0]             issue_addr;
  logic [2:0]              issue_slot;
  logic [35:0]             issue_root;
  logic [1:0]              issue_level;
  logic [44:0]             walk_addr [MISS_ENTRIES];
  logic                    request_clk;

  assign leaf_credit = leaf_count < 4'(LEAF_DEPTH);

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_issue
    assign issue_eligible[e] = (walk_state[e] == WALK_ISSUE) & ((walk_level[e] != 2'd3) | leaf_credit);
  end

  assign request_free = ~walker_pt_req_valid | walker_pt_req_ready;

  dcc_round_robin #(
    .WIDTH (MISS_ENTRIES)
  ) u_issue_arbiter (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .request    (issue_eligible),
    .advance    (request_free),
    .grant      (issue_grant)
  );

  assign issue_onehot = issue_grant & {MISS_ENTRIES{request_free}};
  assign issue_any = |issue_onehot;

  always_comb begin
    issue_addr = '0;
    issue_slot = '0;
    issue_level = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      issue_addr |= {45{issue_grant[e]}} & walk_addr[e];
      issue_slot |= {3{issue_grant[e]}} & entry_slot[3*e +: 3];
      issue_level |= {2{issue_grant[e]}} & walk_level[e];
    end
  end

  assign leaf_issue = issue_any & (issue_level == 2'd3);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      walker_pt_req_valid <= 1'b0;
      leaf_count <= '0;
    end else begin
      walker_pt_req_valid <= issue_any | (walker_pt_req_valid & ~walker_pt_req_ready);
      leaf_count <= leaf_count + 4'(leaf_issue) - 4'(leaf_pop);
    end
  end

  dcc_clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (issue_any),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    walker_pt_req_addr <= {(issue_level == 2'd0) ? issue_root : issue_addr[44:9], issue_addr[8:0]};
    walker_pt_req_tag <= 6'(encode_entry(issue_grant));
    request_leaf <= leaf_issue;
  end

  // LEAF READ UNDER A LOCK
  // A leaf read that waits in the request register while its address is locked returns the PTE as it was before
  // the lock's PU write, or as software is about to change it, so its walk is stale. A lock taken later marks the
  // walk by its broadcast below. The whole address is compared, because a walk that a held PTE lock matches by
  // mistake would go stale at every try until the release.
  assign leaf_query = walker_pt_req_addr;
  assign issue_stale = {MISS_ENTRIES{walker_pt_req_valid & request_leaf & leaf_locked}}
                     & decode_entry(walker_pt_req_tag[E-1:0]);

  // WALKS, ONE FOR EACH MISS-TABLE ENTRY
  logic                    lock_q;
  logic [44:0]             lock_addr_q;
  logic [MISS_ENTRIES-1:0] start_onehot;
  logic [MISS_ENTRIES-1:0] end_onehot;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lock_q <= 1'b0;
    end else begin
      lock_q <= lock_event_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lock_addr_q <= lock_event_addr;
  end

  assign start_onehot = {MISS_ENTRIES{walk_start}} & decode_entry(s5_entry);
  assign end_onehot = {MISS_ENTRIES{walk_end}} & decode_entry(s5_entry);
  // The root is read when level 0 is issued. A root write marks the slot's walks stale in any case.
  assign issue_root = root_ppn[36*issue_slot +: 36];

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_walk
    logic        table_clk;
    logic        advance;
    logic [1:0]  state_q;
    logic [1:0]  level_q;
    logic        fault_q;
    logic [35:0] ppn_q;
    logic [35:0] vpn_q;
    logic [8:0]  index;

    assign vpn_q = entry_vpn[36*e +: 36];

    assign advance = rsp_onehot[e] & (level_q != 2'd3) & rsp_ok;

    dcc_clock_gate u_table_gate (
      .clk         (core_clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
      ppn_q <= pt_rsp_rdata_q[47:12];
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        state_q <= WALK_IDLE;
        level_q <= '0;
        fault_q <= 1'b0;
      end else if (start_onehot[e]) begin
        state_q <= WALK_ISSUE;
        level_q <= '0;
        fault_q <= 1'b0;
      end else if (end_onehot[e]) begin
        state_q <= WALK_IDLE;
      end else if (issue_onehot[e]) begin
        state_q <= WALK_WAIT;
      end else if (rsp_onehot[e]) begin
        if (advance) begin
          state_q <= WALK_ISSUE;
          level_q <= level_q + 2'd1;
        end else begin
          state_q <= WALK_DONE;
          fault_q <= (level_q != 2'd3);
        end
      end
    end

    assign index = (level_q == 2'd0) ? vpn_q[35:27]
                 : (level_q == 2'd1) ? vpn_q[26:18]
                 : (level_q == 2'd2) ? vpn_q[17:9]
                 : vpn_q[8:0];

    assign walk_addr[e] = {ppn_q, index};
    assign walk_state[e] = state_q;
    assign walk_level[e] = level_q;
    assign walk_fault[e] = fault_q;
    assign walk_ppn[e] = ppn_q;
    assign walk_stale[e] = (lock_q & (state_q != WALK_IDLE) & (level_q == 2'd3)
                            & ({ppn_q, vpn_q[8:0]} == lock_addr_q))
                         | issue_stale[e];
  end

endmodule
