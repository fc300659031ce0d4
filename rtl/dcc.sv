// Matera-DCC top: translation and page-fill controller of one DRAM-cache cluster.
module dcc #(
  parameter int MISS_ENTRIES = 16
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // SCAN
  input  logic         scan_en,
  // Read by the scan chains, which the flow inserts.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // MISS REQUESTS, ONE PORT PER CORE
  input  logic [7:0]   miss_req_valid,
  output logic [7:0]   miss_req_ready,
  input  logic [23:0]  miss_req_ctx,
  input  logic [287:0] miss_req_vpn,
  input  logic [23:0]  miss_req_tag,
  input  logic [7:0]   miss_req_write,
  input  logic [7:0]   miss_req_evict_valid,
  input  logic [159:0] miss_req_evict_frame,

  // MISS RESPONSES
  output logic [7:0]   miss_rsp_valid,
  output logic [23:0]  miss_rsp_tag,
  output logic [287:0] miss_rsp_pfn,
  output logic [7:0]   miss_rsp_nc,
  output logic [7:0]   miss_rsp_fault,

  // SHOOTDOWNS
  output logic [7:0]   sd_req_valid,
  output logic [19:0]  sd_req_frame,
  input  logic [7:0]   sd_ack,

  // PAGE-TABLE PORT
  output logic         pt_req_valid,
  input  logic         pt_req_ready,
  output logic [44:0]  pt_req_addr,
  output logic         pt_req_write,
  output logic [63:0]  pt_req_wdata,
  output logic [5:0]   pt_req_tag,
  input  logic         pt_rsp_valid,
  input  logic [5:0]   pt_rsp_tag,
  input  logic [63:0]  pt_rsp_rdata,
  input  logic         pt_rsp_err,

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

  // AHB-LITE REGISTER PORT
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic [31:0]  ahb_rdata,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic         fab_irq
);

  localparam int E = $clog2(MISS_ENTRIES);

  // RESETS
  logic core_reset;
  logic fab_reset;

  dcc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset_out  (core_reset)
  );

  dcc_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .reset_n_in (fab_rst_n),
    .reset_out  (fab_reset)
  );

  // SCAN
  // The chains are stitched by scan insertion in the flow, which connects scan_in and drives scan_out.
  assign scan_out = 8'b0;

  // MISS TABLE NETS
  logic                          lookup_valid;
  logic                          lookup_ready;
  logic [E-1:0]                  lookup_entry;
  logic [3*MISS_ENTRIES-1:0]     entry_slot;
  logic [36*MISS_ENTRIES-1:0]    entry_vpn;
  logic                          result_valid;
  logic [E-1:0]                  result_entry;
  logic [35:0]                   result_pfn;
  logic                          result_nc;
  logic                          result_fault;
  logic                          result_writable;
  logic                          replay_valid;
  logic [E-1:0]                  replay_entry;
  logic                          replay_alloc;
  logic                          alloc_wake_valid;
  logic [E-1:0]                  alloc_wake_entry;
  logic                          fill_result_valid;
  logic [E-1:0]                  fill_result_entry;
  logic [19:0]                   fill_result_frame;
  logic                          fill_result_writable;
  logic                          fill_result_fault;
  logic                          fill_result_replay;
  logic                          inv_key_valid;
  logic [2:0]                    inv_slot;
  logic [35:0]                   inv_vpn;
  logic                          inv_all_valid;
  logic                          root_write_valid;
  logic [2:0]                    root_write_slot;
  logic [MISS_ENTRIES-1:0]       walk_stale;
  logic [MISS_ENTRIES-1:0]       entry_stale;
  logic                          unlock_valid;
  logic                          drain_valid;
  logic                          drain_done;
  logic [19:0]                   drain_frame;
  logic                          miss_frame_busy;
  logic [7:0]                    shootdown_ack;
  logic                          res_set_valid;
  logic                          res_set_ready;
  logic [19:0]                   res_set_frame;
  logic [7:0]                    res_set_mask;
  logic                          res_set_dirty;
  logic                          res_clear_valid;
  logic [19:0]                   res_clear_frame;
  logic [2:0]                    res_clear_core;

  // WALKER NETS
  logic                          result_hit;
  logic [287:0]                  root_ppn;
  logic                          inv_done;
  logic                          walker_init_done;
  logic                          event_walk;
  logic                          lock_event_valid;
  logic [44:0]                   lock_event_addr;
  logic [19:0]                   frame_query;
  logic                          frame_locked;
  logic [44:0]                   addr_query;
  logic                          addr_locked;
  logic [44:0]                   leaf_query;
  logic                          leaf_locked;
  logic                          walker_frame_busy;
  logic                          alloc_valid;
  logic                          alloc_ready;
  logic [E-1:0]                  alloc_entry;
  logic [2:0]                    alloc_slot;
  logic [35:0]                   alloc_vpn;
  logic [44:0]                   alloc_pte_addr;
  logic [63:0]                   alloc_pte;
  logic                          ptec_fill_valid;
  logic                          ptec_fill_ready;
  logic [E-1:0]                  ptec_fill_entry;
  logic [2:0]                    ptec_fill_slot;
  logic [35:0]                   ptec_fill_vpn;
  logic [63:0]                   ptec_fill_pte;
  logic                          ptec_evict_valid;
  logic                          ptec_evict_ready;
  logic [35:0]                   ptec_evict_vpn;
  logic [19:0]                   ptec_evict_frame;
  logic                          walker_pt_req_valid;
  logic                          walker_pt_req_ready;
  logic [44:0]                   walker_pt_req_addr;
  logic [5:0]                    walker_pt_req_tag;
  logic                          pt_rsp_valid_q;
  logic [5:0]                    pt_rsp_tag_q;
  logic [63:0]                   pt_rsp_rdata_q;
  logic                          pt_rsp_err_q;

  // PAGE-TABLE PORT NETS
  logic                          rmap_pt_req_valid;
  logic                          rmap_pt_req_ready;
  logic [44:0]                   rmap_pt_req_addr;
  logic                          rmap_pt_req_write;
  logic [63:0]                   rmap_pt_req_wdata;
  logic [5:0]                    rmap_pt_req_tag;
  logic                          evict_pt_req_valid;
  logic                          evict_pt_req_ready;
  logic [44:0]                   evict_pt_req_addr;
  logic                          evict_pt_req_write;
  logic [63:0]                   evict_pt_req_wdata;
  logic [5:0]                    evict_pt_req_tag;
  logic                          alloc_pt_req_valid;
  logic                          alloc_pt_req_ready;
  logic [44:0]                   alloc_pt_req_addr;
  logic                          alloc_pt_req_write;
  logic [63:0]                   alloc_pt_req_wdata;
  logic [5:0]                    alloc_pt_req_tag;

  // ALLOCATOR NETS
  logic                          enable;
  logic                          free_push_valid;
  logic                          free_push_ready;
  logic [19:0]                   free_push_frame;
  logic [8:0]                    free_level;
  logic                          alloc_lock_valid;
  logic                          alloc_lock_ready;
  logic [19:0]                   alloc_lock_frame;
  logic [44:0]                   alloc_lock_addr;
  logic [2:0]                    alloc_lock_slot;
  logic [35:0]                   alloc_lock_vpn;
  logic [2:0]                    alloc_lock_index;
  logic                          alloc_unlock_valid;
  logic [2:0]                    alloc_unlock_index;
  logic                          alloc_move_valid;
  logic                          alloc_move_ready;
  logic                          alloc_move_writeback;
  logic [19:0]                   alloc_move_frame;
  logic [35:0]                   alloc_move_ppn;
  logic [2:0]                    alloc_move_id;
  logic                          move_done_valid;
  logic [2:0]                    move_done_id;
  logic                          install_valid;
  logic                          install_ready;
  logic [19:0]                   install_frame;
  logic [35:0]                   install_ppn;
  logic [44:0]                   install_pte_addr;
  logic [2:0]                    install_slot;
  logic [35:0]                   install_vpn;
  logic                          install_done;

  // REVERSE MAP NETS
  logic [44:0]                   rmap_base;
  logic                          rmap_init_done;
  logic                          event_clear_dropped;
  logic                          rmap_lookup_valid;
  logic                          rmap_lookup_ready;
  logic [19:0]                   rmap_lookup_frame;
  logic                          rmap_lookup_done;
  logic [1:0]                    rmap_state;
  logic [35:0]                   rmap_ppn;
  logic [44:0]                   rmap_pte_addr;
  logic [2:0]                    rmap_slot;
  logic [35:0]                   rmap_vpn;
  logic [7:0]                    rmap_residence;
  logic                          rmap_dirty;
  logic                          rmap_update_valid;
  logic                          rmap_update_ready;
  logic [19:0]                   rmap_update_frame;
  logic                          rmap_update_invalid;
  logic                          rmap_update_done;
  logic                          rmap_frame_busy;

  // EVICTOR NETS
  logic [20:0]                   frame_count;
  logic [8:0]                    water_low;
  logic [8:0]                    water_high;
  logic                          pte_lock_valid;
  logic [44:0]                   pte_lock_addr;
  logic [2:0]                    pte_lock_slot;
  logic [35:0]                   pte_lock_vpn;
  logic                          pte_lock_busy;
  logic                          pte_lock_empty;
  logic                          pte_lock_error;
  logic                          pte_lock_held;
  logic                          command_lock_valid;
  logic                          command_lock_ready;
  logic                          evict_lock_valid;
  logic                          evict_lock_ready;
  logic [19:0]                   evict_lock_frame;
  logic [44:0]                   evict_lock_addr;
  logic [2:0]                    evict_lock_slot;
  logic [35:0]                   evict_lock_vpn;
  logic [2:0]                    evict_lock_index;
  logic                          evict_unlock_valid;
  logic [2:0]                    evict_unlock_index;
  logic                          shootdown_valid;
  logic [7:0]                    shootdown_mask;
  logic                          shootdown_done;
  logic                          evict_move_valid;
  logic                          evict_move_ready;
  logic                          evict_move_writeback;
  logic [19:0]                   evict_move_frame;
  logic [35:0]                   evict_move_ppn;
  logic [2:0]                    evict_move_id;
  logic                          event_eviction;

  // PAGE MOVER NETS
  logic [3:0]                    ecc_corrected;
  logic [3:0]                    ecc_poisoned;
  logic [19:0]                   ecc_page;
  logic [6:0]                    ecc_beat;
  logic                          ecc_writeback;
  logic                          event_fill;
  logic                          event_writeback;

  // ORDERING UNIT NETS
  logic                          release_valid;
  logic [2:0]                    release_slot;
  logic [35:0]                   release_vpn;
  logic                          event_shootdown;

  // REGISTER FILE NETS
  logic                          reg_request;
  logic [5:0]                    reg_address;
  logic                          reg_write;
  logic [31:0]                   reg_write_data;
  logic                          reg_acknowledge;
  logic [31:0]                   reg_read_data;
  logic                          irq_status;

  // Outputs with no reader in this version.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                          move_done_poisoned;
  logic [19:0]                   lock_event_frame;
  /* verilator lint_on UNUSEDSIGNAL */

  // MISS TABLE
  dcc_miss #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .miss_req_valid       (miss_req_valid),
    .miss_req_ready       (miss_req_ready),
    .miss_req_ctx         (miss_req_ctx),
    .miss_req_vpn         (miss_req_vpn),
    .miss_req_tag         (miss_req_tag),
    .miss_req_write       (miss_req_write),
    .miss_req_evict_valid (miss_req_evict_valid),
    .miss_req_evict_frame (miss_req_evict_frame),
    .miss_rsp_valid       (miss_rsp_valid),
    .miss_rsp_tag         (miss_rsp_tag),
    .miss_rsp_pfn         (miss_rsp_pfn),
    .miss_rsp_nc          (miss_rsp_nc),
    .miss_rsp_fault       (miss_rsp_fault),
    .lookup_valid         (lookup_valid),
    .lookup_ready         (lookup_ready),
    .lookup_entry         (lookup_entry),
    .entry_slot           (entry_slot),
    .entry_vpn            (entry_vpn),
    .result_valid         (result_valid),
    .result_entry         (result_entry),
    .result_pfn           (result_pfn),
    .result_nc            (result_nc),
    .result_fault         (result_fault),
    .result_writable      (result_writable),
    .replay_valid         (replay_valid),
    .replay_entry         (replay_entry),
    .replay_alloc         (replay_alloc),
    .alloc_wake_valid     (alloc_wake_valid),
    .alloc_wake_entry     (alloc_wake_entry),
    .fill_result_valid    (fill_result_valid),
    .fill_result_entry    (fill_result_entry),
    .fill_result_frame    (fill_result_frame),
    .fill_result_writable (fill_result_writable),
    .fill_result_fault    (fill_result_fault),
    .fill_result_replay   (fill_result_replay),
    .inv_key_valid        (inv_key_valid),
    .inv_slot             (inv_slot),
    .inv_vpn              (inv_vpn),
    .inv_all_valid        (inv_all_valid),
    .root_write_valid     (root_write_valid),
    .root_write_slot      (root_write_slot),
    .walk_stale           (walk_stale),
    .entry_stale          (entry_stale),
    .unlock_valid         (unlock_valid),
    .drain_valid          (drain_valid),
    .drain_done           (drain_done),
    .drain_frame          (drain_frame),
    .miss_frame_busy      (miss_frame_busy),
    .shootdown_ack        (shootdown_ack),
    .sd_req_frame         (sd_req_frame),
    .res_set_valid        (res_set_valid),
    .res_set_ready        (res_set_ready),
    .res_set_frame        (res_set_frame),
    .res_set_mask         (res_set_mask),
    .res_set_dirty        (res_set_dirty),
    .res_clear_valid      (res_clear_valid),
    .res_clear_frame      (res_clear_frame),
    .res_clear_core       (res_clear_core)
  );

  // WALKER
  dcc_walker #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_walker (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_ready        (lookup_ready),
    .lookup_entry        (lookup_entry),
    .entry_slot          (entry_slot),
    .entry_vpn           (entry_vpn),
    .result_valid        (result_valid),
    .result_entry        (result_entry),
    .result_pfn          (result_pfn),
    .result_nc           (result_nc),
    .result_fault        (result_fault),
    .result_writable     (result_writable),
    .result_hit          (result_hit),
    .replay_valid        (replay_valid),
    .replay_entry        (replay_entry),
    .replay_alloc        (replay_alloc),
    .alloc_wake_valid    (alloc_wake_valid),
    .alloc_wake_entry    (alloc_wake_entry),
    .entry_stale         (entry_stale),
    .root_ppn            (root_ppn),
    .inv_key_valid       (inv_key_valid),
    .inv_slot            (inv_slot),
    .inv_vpn             (inv_vpn),
    .inv_all_valid       (inv_all_valid),
    .root_write_valid    (root_write_valid),
    .root_write_slot     (root_write_slot),
    .inv_done            (inv_done),
    .walker_init_done    (walker_init_done),
    .event_walk          (event_walk),
    .lock_event_valid    (lock_event_valid),
    .lock_event_addr     (lock_event_addr),
    .walk_stale          (walk_stale),
    .frame_query         (frame_query),
    .frame_locked        (frame_locked),
    .addr_query          (addr_query),
    .addr_locked         (addr_locked),
    .leaf_query          (leaf_query),
    .leaf_locked         (leaf_locked),
    .drain_frame         (drain_frame),
    .walker_frame_busy   (walker_frame_busy),
    .alloc_valid         (alloc_valid),
    .alloc_ready         (alloc_ready),
    .alloc_entry         (alloc_entry),
    .alloc_slot          (alloc_slot),
    .alloc_vpn           (alloc_vpn),
    .alloc_pte_addr      (alloc_pte_addr),
    .alloc_pte           (alloc_pte),
    .ptec_fill_valid     (ptec_fill_valid),
    .ptec_fill_ready     (ptec_fill_ready),
    .ptec_fill_entry     (ptec_fill_entry),
    .ptec_fill_slot      (ptec_fill_slot),
    .ptec_fill_vpn       (ptec_fill_vpn),
    .ptec_fill_pte       (ptec_fill_pte),
    .ptec_evict_valid    (ptec_evict_valid),
    .ptec_evict_ready    (ptec_evict_ready),
    .ptec_evict_vpn      (ptec_evict_vpn),
    .ptec_evict_frame    (ptec_evict_frame),
    .walker_pt_req_valid (walker_pt_req_valid),
    .walker_pt_req_ready (walker_pt_req_ready),
    .walker_pt_req_addr  (walker_pt_req_addr),
    .walker_pt_req_tag   (walker_pt_req_tag),
    .pt_rsp_valid_q      (pt_rsp_valid_q),
    .pt_rsp_tag_q        (pt_rsp_tag_q),
    .pt_rsp_rdata_q      (pt_rsp_rdata_q),
    .pt_rsp_err_q        (pt_rsp_err_q)
  );

  // PAGE-TABLE PORT
  dcc_ptport u_ptport (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .rmap_pt_req_valid   (rmap_pt_req_valid),
    .rmap_pt_req_ready   (rmap_pt_req_ready),
    .rmap_pt_req_addr    (rmap_pt_req_addr),
    .rmap_pt_req_write   (rmap_pt_req_write),
    .rmap_pt_req_wdata   (rmap_pt_req_wdata),
    .rmap_pt_req_tag     (rmap_pt_req_tag),
    .evict_pt_req_valid  (evict_pt_req_valid),
    .evict_pt_req_ready  (evict_pt_req_ready),
    .evict_pt_req_addr   (evict_pt_req_addr),
    .evict_pt_req_write  (evict_pt_req_write),
    .evict_pt_req_wdata  (evict_pt_req_wdata),
    .evict_pt_req_tag    (evict_pt_req_tag),
    .alloc_pt_req_valid  (alloc_pt_req_valid),
    .alloc_pt_req_ready  (alloc_pt_req_ready),
    .alloc_pt_req_addr   (alloc_pt_req_addr),
    .alloc_pt_req_write  (alloc_pt_req_write),
    .alloc_pt_req_wdata  (alloc_pt_req_wdata),
    .alloc_pt_req_tag    (alloc_pt_req_tag),
    .walker_pt_req_valid (walker_pt_req_valid),
    .walker_pt_req_ready (walker_pt_req_ready),
    .walker_pt_req_addr  (walker_pt_req_addr),
    .walker_pt_req_tag   (walker_pt_req_tag),
    .pt_req_valid        (pt_req_valid),
    .pt_req_ready        (pt_req_ready),
    .pt_req_addr         (pt_req_addr),
    .pt_req_write        (pt_req_write),
    .pt_req_wdata        (pt_req_wdata),
    .pt_req_tag          (pt_req_tag),
    .pt_rsp_valid        (pt_rsp_valid),
    .pt_rsp_tag          (pt_rsp_tag),
    .pt_rsp_rdata        (pt_rsp_rdata),
    .pt_rsp_err          (pt_rsp_err),
    .pt_rsp_valid_q      (pt_rsp_valid_q),
    .pt_rsp_tag_q        (pt_rsp_tag_q),
    .pt_rsp_rdata_q      (pt_rsp_rdata_q),
    .pt_rsp_err_q        (pt_rsp_err_q)
  );

  // ALLOCATOR
  dcc_alloc #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_alloc (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .enable               (enable),
    .alloc_valid          (alloc_valid),
    .alloc_ready          (alloc_ready),
    .alloc_entry          (alloc_entry),
    .alloc_slot           (alloc_slot),
    .alloc_vpn            (alloc_vpn),
    .alloc_pte_addr       (alloc_pte_addr),
    .alloc_pte            (alloc_pte),
    .entry_stale          (entry_stale),
    .free_push_valid      (free_push_valid),
    .free_push_ready      (free_push_ready),
    .free_push_frame      (free_push_frame),
    .free_level           (free_level),
    .alloc_lock_valid     (alloc_lock_valid),
    .alloc_lock_ready     (alloc_lock_ready),
    .alloc_lock_frame     (alloc_lock_frame),
    .alloc_lock_addr      (alloc_lock_addr),
    .alloc_lock_slot      (alloc_lock_slot),
    .alloc_lock_vpn       (alloc_lock_vpn),
    .alloc_lock_index     (alloc_lock_index),
    .alloc_unlock_valid   (alloc_unlock_valid),
    .alloc_unlock_index   (alloc_unlock_index),
    .lock_event_valid     (lock_event_valid),
    .lock_event_addr      (lock_event_addr),
    .alloc_pt_req_valid   (alloc_pt_req_valid),
    .alloc_pt_req_ready   (alloc_pt_req_ready),
    .alloc_pt_req_addr    (alloc_pt_req_addr),
    .alloc_pt_req_write   (alloc_pt_req_write),
    .alloc_pt_req_wdata   (alloc_pt_req_wdata),
    .alloc_pt_req_tag     (alloc_pt_req_tag),
    .pt_rsp_valid_q       (pt_rsp_valid_q),
    .pt_rsp_tag_q         (pt_rsp_tag_q),
    .pt_rsp_err_q         (pt_rsp_err_q),
    .alloc_move_valid     (alloc_move_valid),
    .alloc_move_ready     (alloc_move_ready),
    .alloc_move_writeback (alloc_move_writeback),
    .alloc_move_frame     (alloc_move_frame),
    .alloc_move_ppn       (alloc_move_ppn),
    .alloc_move_id        (alloc_move_id),
    .move_done_valid      (move_done_valid),
    .move_done_id         (move_done_id),
    .install_valid        (install_valid),
    .install_ready        (install_ready),
    .install_frame        (install_frame),
    .install_ppn          (install_ppn),
    .install_pte_addr     (install_pte_addr),
    .install_slot         (install_slot),
    .install_vpn          (install_vpn),
    .install_done         (install_done),
    .ptec_fill_valid      (ptec_fill_valid),
    .ptec_fill_ready      (ptec_fill_ready),
    .ptec_fill_entry      (ptec_fill_entry),
    .ptec_fill_slot       (ptec_fill_slot),
    .ptec_fill_vpn        (ptec_fill_vpn),
    .ptec_fill_pte        (ptec_fill_pte),
    .fill_result_valid    (fill_result_valid),
    .fill_result_entry    (fill_result_entry),
    .fill_result_frame    (fill_result_frame),
    .fill_result_writable (fill_result_writable),
    .fill_result_fault    (fill_result_fault),
    .fill_result_replay   (fill_result_replay)
  );

  // REVERSE MAP
  dcc_rmap u_rmap (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .rmap_base           (rmap_base),
    .rmap_init_done      (rmap_init_done),
    .res_set_valid       (res_set_valid),
    .res_set_ready       (res_set_ready),
    .res_set_frame       (res_set_frame),
    .res_set_mask        (res_set_mask),
    .res_set_dirty       (res_set_dirty),
    .res_clear_valid     (res_clear_valid),
    .res_clear_frame     (res_clear_frame),
    .res_clear_core      (res_clear_core),
    .event_clear_dropped (event_clear_dropped),
    .install_valid       (install_valid),
    .install_ready       (install_ready),
    .install_frame       (install_frame),
    .install_ppn         (install_ppn),
    .install_pte_addr    (install_pte_addr),
    .install_slot        (install_slot),
    .install_vpn         (install_vpn),
    .install_done        (install_done),
    .rmap_lookup_valid   (rmap_lookup_valid),
    .rmap_lookup_ready   (rmap_lookup_ready),
    .rmap_lookup_frame   (rmap_lookup_frame),
    .rmap_lookup_done    (rmap_lookup_done),
    .rmap_state          (rmap_state),
    .rmap_ppn            (rmap_ppn),
    .rmap_pte_addr       (rmap_pte_addr),
    .rmap_slot           (rmap_slot),
    .rmap_vpn            (rmap_vpn),
    .rmap_residence      (rmap_residence),
    .rmap_dirty          (rmap_dirty),
    .rmap_update_valid   (rmap_update_valid),
    .rmap_update_ready   (rmap_update_ready),
    .rmap_update_frame   (rmap_update_frame),
    .rmap_update_invalid (rmap_update_invalid),
    .rmap_update_done    (rmap_update_done),
    .drain_frame         (drain_frame),
    .rmap_frame_busy     (rmap_frame_busy),
    .rmap_pt_req_valid   (rmap_pt_req_valid),
    .rmap_pt_req_ready   (rmap_pt_req_ready),
    .rmap_pt_req_addr    (rmap_pt_req_addr),
    .rmap_pt_req_write   (rmap_pt_req_write),
    .rmap_pt_req_wdata   (rmap_pt_req_wdata),
    .rmap_pt_req_tag     (rmap_pt_req_tag),
    .pt_rsp_valid_q      (pt_rsp_valid_q),
    .pt_rsp_tag_q        (pt_rsp_tag_q),
    .pt_rsp_rdata_q      (pt_rsp_rdata_q),
    .pt_rsp_err_q        (pt_rsp_err_q)
  );

  // EVICTOR
  dcc_evict u_evict (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .enable               (enable),
    .frame_count          (frame_count),
    .water_low            (water_low),
    .water_high           (water_high),
    .free_level           (free_level),
    .pte_lock_valid       (pte_lock_valid),
    .pte_lock_addr        (pte_lock_addr),
    .pte_lock_slot        (pte_lock_slot),
    .pte_lock_vpn         (pte_lock_vpn),
    .pte_lock_busy        (pte_lock_busy),
    .pte_lock_empty       (pte_lock_empty),
    .pte_lock_error       (pte_lock_error),
    .rmap_lookup_valid    (rmap_lookup_valid),
    .rmap_lookup_ready    (rmap_lookup_ready),
    .rmap_lookup_frame    (rmap_lookup_frame),
    .rmap_lookup_done     (rmap_lookup_done),
    .rmap_state           (rmap_state),
    .rmap_ppn             (rmap_ppn),
    .rmap_pte_addr        (rmap_pte_addr),
    .rmap_slot            (rmap_slot),
    .rmap_vpn             (rmap_vpn),
    .rmap_residence       (rmap_residence),
    .rmap_dirty           (rmap_dirty),
    .rmap_update_valid    (rmap_update_valid),
    .rmap_update_ready    (rmap_update_ready),
    .rmap_update_frame    (rmap_update_frame),
    .rmap_update_invalid  (rmap_update_invalid),
    .rmap_update_done     (rmap_update_done),
    .install_done         (install_done),
    .free_push_valid      (free_push_valid),
    .free_push_ready      (free_push_ready),
    .free_push_frame      (free_push_frame),
    .evict_lock_valid     (evict_lock_valid),
    .evict_lock_ready     (evict_lock_ready),
    .evict_lock_frame     (evict_lock_frame),
    .evict_lock_addr      (evict_lock_addr),
    .evict_lock_slot      (evict_lock_slot),
    .evict_lock_vpn       (evict_lock_vpn),
    .evict_lock_index     (evict_lock_index),
    .evict_unlock_valid   (evict_unlock_valid),
    .evict_unlock_index   (evict_unlock_index),
    .command_lock_valid   (command_lock_valid),
    .command_lock_ready   (command_lock_ready),
    .drain_valid          (drain_valid),
    .drain_done           (drain_done),
    .shootdown_valid      (shootdown_valid),
    .shootdown_mask       (shootdown_mask),
    .shootdown_done       (shootdown_done),
    .evict_pt_req_valid   (evict_pt_req_valid),
    .evict_pt_req_ready   (evict_pt_req_ready),
    .evict_pt_req_addr    (evict_pt_req_addr),
    .evict_pt_req_write   (evict_pt_req_write),
    .evict_pt_req_wdata   (evict_pt_req_wdata),
    .evict_pt_req_tag     (evict_pt_req_tag),
    .pt_rsp_valid_q       (pt_rsp_valid_q),
    .pt_rsp_tag_q         (pt_rsp_tag_q),
    .pt_rsp_rdata_q       (pt_rsp_rdata_q),
    .pt_rsp_err_q         (pt_rsp_err_q),
    .evict_move_valid     (evict_move_valid),
    .evict_move_ready     (evict_move_ready),
    .evict_move_writeback (evict_move_writeback),
    .evict_move_frame     (evict_move_frame),
    .evict_move_ppn       (evict_move_ppn),
    .evict_move_id        (evict_move_id),
    .move_done_valid      (move_done_valid),
    .move_done_id         (move_done_id),
    .ptec_evict_valid     (ptec_evict_valid),
    .ptec_evict_ready     (ptec_evict_ready),
    .ptec_evict_vpn       (ptec_evict_vpn),
    .ptec_evict_frame     (ptec_evict_frame),
    .event_eviction       (event_eviction)
  );

  // PAGE MOVER
  dcc_mover u_mover (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .alloc_move_valid     (alloc_move_valid),
    .alloc_move_ready     (alloc_move_ready),
    .alloc_move_writeback (alloc_move_writeback),
    .alloc_move_frame     (alloc_move_frame),
    .alloc_move_ppn       (alloc_move_ppn),
    .alloc_move_id        (alloc_move_id),
    .evict_move_valid     (evict_move_valid),
    .evict_move_ready     (evict_move_ready),
    .evict_move_writeback (evict_move_writeback),
    .evict_move_frame     (evict_move_frame),
    .evict_move_ppn       (evict_move_ppn),
    .evict_move_id        (evict_move_id),
    .move_done_valid      (move_done_valid),
    .move_done_id         (move_done_id),
    .move_done_poisoned   (move_done_poisoned),
    .mem_cmd_valid        (mem_cmd_valid),
    .mem_cmd_ready        (mem_cmd_ready),
    .mem_cmd_write        (mem_cmd_write),
    .mem_cmd_cache        (mem_cmd_cache),
    .mem_cmd_page         (mem_cmd_page),
    .mem_in_valid         (mem_in_valid),
    .mem_in_data          (mem_in_data),
    .mem_in_ecc           (mem_in_ecc),
    .mem_in_credit        (mem_in_credit),
    .mem_out_valid        (mem_out_valid),
    .mem_out_data         (mem_out_data),
    .mem_out_ecc          (mem_out_ecc),
    .mem_out_credit       (mem_out_credit),
    .ecc_corrected        (ecc_corrected),
    .ecc_poisoned         (ecc_poisoned),
    .ecc_page             (ecc_page),
    .ecc_beat             (ecc_beat),
    .ecc_writeback        (ecc_writeback),
    .event_fill           (event_fill),
    .event_writeback      (event_writeback)
  );

  // ORDERING UNIT
  dcc_order u_order (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .alloc_lock_valid   (alloc_lock_valid),
    .alloc_lock_ready   (alloc_lock_ready),
    .alloc_lock_frame   (alloc_lock_frame),
    .alloc_lock_addr    (alloc_lock_addr),
    .alloc_lock_slot    (alloc_lock_slot),
    .alloc_lock_vpn     (alloc_lock_vpn),
    .alloc_lock_index   (alloc_lock_index),
    .alloc_unlock_valid (alloc_unlock_valid),
    .alloc_unlock_index (alloc_unlock_index),
    .evict_lock_valid   (evict_lock_valid),
    .evict_lock_ready   (evict_lock_ready),
    .evict_lock_frame   (evict_lock_frame),
    .evict_lock_addr    (evict_lock_addr),
    .evict_lock_slot    (evict_lock_slot),
    .evict_lock_vpn     (evict_lock_vpn),
    .evict_lock_index   (evict_lock_index),
    .evict_unlock_valid (evict_unlock_valid),
    .evict_unlock_index (evict_unlock_index),
    .command_lock_valid (command_lock_valid),
    .command_lock_ready (command_lock_ready),
    .command_lock_addr  (pte_lock_addr),
    .command_lock_slot  (pte_lock_slot),
    .command_lock_vpn   (pte_lock_vpn),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .release_vpn        (release_vpn),
    .pte_lock_held      (pte_lock_held),
    .frame_query        (frame_query),
    .frame_locked       (frame_locked),
    .addr_query         (addr_query),
    .addr_locked        (addr_locked),
    .leaf_query         (leaf_query),
    .leaf_locked        (leaf_locked),
    .lock_event_valid   (lock_event_valid),
    .lock_event_frame   (lock_event_frame),
    .lock_event_addr    (lock_event_addr),
    .unlock_valid       (unlock_valid),
    .drain_valid        (drain_valid),
    .drain_done         (drain_done),
    .drain_frame        (drain_frame),
    .walker_frame_busy  (walker_frame_busy),
    .miss_frame_busy    (miss_frame_busy),
    .rmap_frame_busy    (rmap_frame_busy),
    .shootdown_valid    (shootdown_valid),
    .shootdown_mask     (shootdown_mask),
    .shootdown_done     (shootdown_done),
    .sd_req_valid       (sd_req_valid),
    .sd_req_frame       (sd_req_frame),
    .sd_ack             (sd_ack),
    .shootdown_ack      (shootdown_ack),
    .event_shootdown    (event_shootdown)
  );

  // REGISTER FILE
  dcc_regs u_regs (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .reg_request         (reg_request),
    .reg_address         (reg_address),
    .reg_write           (reg_write),
    .reg_write_data      (reg_write_data),
    .reg_acknowledge     (reg_acknowledge),
    .reg_read_data       (reg_read_data),
    .enable              (enable),
    .frame_count         (frame_count),
    .rmap_base           (rmap_base),
    .water_low           (water_low),
    .water_high          (water_high),
    .root_ppn            (root_ppn),
    .walker_init_done    (walker_init_done),
    .rmap_init_done      (rmap_init_done),
    .inv_key_valid       (inv_key_valid),
    .inv_all_valid       (inv_all_valid),
    .inv_slot            (inv_slot),
    .inv_vpn             (inv_vpn),
    .root_write_valid    (root_write_valid),
    .root_write_slot     (root_write_slot),
    .inv_done            (inv_done),
    .pte_lock_valid      (pte_lock_valid),
    .pte_lock_addr       (pte_lock_addr),
    .pte_lock_slot       (pte_lock_slot),
    .pte_lock_vpn        (pte_lock_vpn),
    .pte_lock_busy       (pte_lock_busy),
    .pte_lock_empty      (pte_lock_empty),
    .pte_lock_error      (pte_lock_error),
    .pte_lock_held       (pte_lock_held),
    .release_valid       (release_valid),
    .release_slot        (release_slot),
    .release_vpn         (release_vpn),
    .event_hit           (result_hit),
    .event_walk          (event_walk),
    .event_fill          (event_fill),
    .event_writeback     (event_writeback),
    .event_eviction      (event_eviction),
    .event_shootdown     (event_shootdown),
    .event_clear_dropped (event_clear_dropped),
    .ecc_corrected       (ecc_corrected),
    .ecc_poisoned        (ecc_poisoned),
    .ecc_page            (ecc_page),
    .ecc_beat            (ecc_beat),
    .ecc_writeback       (ecc_writeback),
    .irq_status          (irq_status)
  );

  // AHB-LITE SLAVE AND CROSSING
  dcc_ahb u_ahb (
    .fab_clk         (fab_clk),
    .fab_reset       (fab_reset),
    .scan_en         (scan_en),
    .ahb_sel         (ahb_sel),
    .ahb_addr        (ahb_addr),
    .ahb_trans       (ahb_trans),
    .ahb_write       (ahb_write),
    .ahb_size        (ahb_size),
    .ahb_wdata       (ahb_wdata),
    .ahb_ready       (ahb_ready),
    .ahb_rdata       (ahb_rdata),
    .ahb_readyout    (ahb_readyout),
    .ahb_resp        (ahb_resp),
    .fab_irq         (fab_irq),
    .core_reset      (core_reset),
    .irq_status      (irq_status),
    .reg_request     (reg_request),
    .reg_address     (reg_address),
    .reg_write       (reg_write),
    .reg_write_data  (reg_write_data),
    .reg_acknowledge (reg_acknowledge),
    .reg_read_data   (reg_read_data)
  );

endmodule
