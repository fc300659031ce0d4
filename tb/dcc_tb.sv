module dcc_tb;

  // PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         fab_clk;
  logic         fab_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [7:0]   miss_req_valid;
  logic [7:0]   miss_req_ready;
  logic [23:0]  miss_req_ctx;
  logic [287:0] miss_req_vpn;
  logic [23:0]  miss_req_tag;
  logic [7:0]   miss_req_write;
  logic [7:0]   miss_req_evict_valid;
  logic [159:0] miss_req_evict_frame;
  logic [7:0]   miss_rsp_valid;
  logic [23:0]  miss_rsp_tag;
  logic [287:0] miss_rsp_pfn;
  logic [7:0]   miss_rsp_nc;
  logic [7:0]   miss_rsp_fault;
  logic [7:0]   sd_req_valid;
  logic [19:0]  sd_req_frame;
  logic [7:0]   sd_ack;
  logic         pt_req_valid;
  logic         pt_req_ready;
  logic [44:0]  pt_req_addr;
  logic         pt_req_write;
  logic [63:0]  pt_req_wdata;
  logic [5:0]   pt_req_tag;
  logic         pt_rsp_valid;
  logic [5:0]   pt_rsp_tag;
  logic [63:0]  pt_rsp_rdata;
  logic         pt_rsp_err;
  logic         mem_cmd_valid;
  logic         mem_cmd_ready;
  logic         mem_cmd_write;
  logic         mem_cmd_cache;
  logic [35:0]  mem_cmd_page;
  logic         mem_in_valid;
  logic [255:0] mem_in_data;
  logic [31:0]  mem_in_ecc;
  logic         mem_in_credit;
  logic         mem_out_valid;
  logic [255:0] mem_out_data;
  logic [31:0]  mem_out_ecc;
  logic         mem_out_credit;
  logic         ahb_sel;
  logic [11:0]  ahb_addr;
  logic [1:0]   ahb_trans;
  logic         ahb_write;
  logic [2:0]   ahb_size;
  logic [31:0]  ahb_wdata;
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         fab_irq;

  dcc dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fab_clk             (fab_clk),
    .fab_rst_n           (fab_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .miss_req_valid      (miss_req_valid),
    .miss_req_ready      (miss_req_ready),
    .miss_req_ctx        (miss_req_ctx),
    .miss_req_vpn        (miss_req_vpn),
    .miss_req_tag        (miss_req_tag),
    .miss_req_write      (miss_req_write),
    .miss_req_evict_valid(miss_req_evict_valid),
    .miss_req_evict_frame(miss_req_evict_frame),
    .miss_rsp_valid      (miss_rsp_valid),
    .miss_rsp_tag        (miss_rsp_tag),
    .miss_rsp_pfn        (miss_rsp_pfn),
    .miss_rsp_nc         (miss_rsp_nc),
    .miss_rsp_fault      (miss_rsp_fault),
    .sd_req_valid        (sd_req_valid),
    .sd_req_frame        (sd_req_frame),
    .sd_ack              (sd_ack),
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
    .mem_cmd_valid       (mem_cmd_valid),
    .mem_cmd_ready       (mem_cmd_ready),
    .mem_cmd_write       (mem_cmd_write),
    .mem_cmd_cache       (mem_cmd_cache),
    .mem_cmd_page        (mem_cmd_page),
    .mem_in_valid        (mem_in_valid),
    .mem_in_data         (mem_in_data),
    .mem_in_ecc          (mem_in_ecc),
    .mem_in_credit       (mem_in_credit),
    .mem_out_valid       (mem_out_valid),
    .mem_out_data        (mem_out_data),
    .mem_out_ecc         (mem_out_ecc),
    .mem_out_credit      (mem_out_credit),
    .ahb_sel             (ahb_sel),
    .ahb_addr            (ahb_addr),
    .ahb_trans           (ahb_trans),
    .ahb_write           (ahb_write),
    .ahb_size            (ahb_size),
    .ahb_wdata           (ahb_wdata),
    .ahb_ready           (ahb_ready),
    .ahb_rdata           (ahb_rdata),
    .ahb_readyout        (ahb_readyout),
    .ahb_resp            (ahb_resp),
    .fab_irq             (fab_irq)
  );

  // A single slave sits on the bus, so HREADY is its own HREADYOUT.
  assign ahb_ready = ahb_readyout;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h008;
  localparam logic [11:0] REG_CONTROL        = 12'h100;
  localparam logic [11:0] REG_FRAME_COUNT    = 12'h104;
  localparam logic [11:0] REG_RMAP_BASE_LO   = 12'h108;
  localparam logic [11:0] REG_RMAP_BASE_HI   = 12'h10C;
  localparam logic [11:0] REG_WATER_MARKS    = 12'h110;
  localparam logic [11:0] REG_INIT_STATUS    = 12'h114;
  localparam logic [11:0] REG_INV_VPN_LO     = 12'h120;
  localparam logic [11:0] REG_INV_VPN_HI     = 12'h124;
  localparam logic [11:0] REG_INV_COMMAND    = 12'h128;
  localparam logic [11:0] REG_COMMAND_STATUS = 12'h12C;
  localparam logic [11:0] REG_LOCK_PTE_LO    = 12'h130;
  localparam logic [11:0] REG_LOCK_PTE_HI    = 12'h134;
  localparam logic [11:0] REG_ROOT_LO        = 12'h140;
  localparam logic [11:0] REG_ROOT_HI        = 12'h144;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h180;
  localparam logic [11:0] REG_ECC_LOG        = 12'h184;
  localparam logic [11:0] REG_ECC_CORRECTED  = 12'h188;
  localparam logic [11:0] REG_ECC_POISONED   = 12'h18C;
  localparam logic [11:0] REG_HITS           = 12'h1C0;
  localparam logic [11:0] REG_WALKS          = 12'h1C4;
  localparam logic [11:0] REG_FILLS          = 12'h1C8;
  localparam logic [11:0] REG_WRITEBACKS     = 12'h1CC;
  localparam logic [11:0] REG_EVICTIONS      = 12'h1D0;
  localparam logic [11:0] REG_SHOOTDOWNS     = 12'h1D4;
  localparam logic [11:0] REG_CLEARS_DROPPED = 12'h1D8;

  // OUTCOMES AND LIMITS
  localparam int KIND_FAULT = 0;
  localparam int KIND_NC    = 1;
  localparam int KIND_FRAME = 2;
  localparam int OUTCOMES   = 6;
  localparam int TLB_MAX    = 64;
  localparam int POOL_MAX   = 512;
  localparam int WRITES_MAX = 256;
  localparam int READS_MAX  = 64;
  localparam logic [44:0] RMAP_BASE = 45'h0_0C00_0000;
  localparam int STARVATION_CYCLES = 36000;
  // A miss waits at most for a full table of the largest accepted size (32 entries) and the other seven ports,
  // each at a fill and a writeback of 128 cycles a page, plus a quarter.
  localparam int MISS_LATENCY_LIMIT = 320 * (32 + 8);

  // RUN CONTROL
  string       test_name;
  string       case_name;
  string       case_current;
  int          case_errors_start;
  int          cases_run;
  int          demand_pages;
  longint      case_start_cycle;
  int          trace_frame;
  int          seed;
  real         period_ns;
  longint      cycle;
  longint      fab_cycle;
  int          errors;

  // SEC-DED
  logic [63:0] ecc_mask [7];

  // PAGE DATA
  // Every lane names its page, version, lane and beat under a fixed per-lane scramble, so the memory stop can
  // tell which page any written beat belongs to without keeping page images.
  logic [63:0] lane_scramble [512];

  // content: {valid, page, version}
  typedef logic [55:0] content_t;

  // PAGE TABLES
  logic [63:0] pt_mem [logic [44:0]];
  logic [35:0] leaf_page [logic [44:0]];
  bit          table_ppn [logic [35:0]];
  logic [35:0] next_table;
  logic [35:0] next_data_page;
  logic [35:0] next_nc_page;
  logic [35:0] root_sw [8];
  logic [35:0] root_old [8];
  bit          root_window [8];
  logic [18:0] page_version [logic [35:0]];

  // CONFIGURATION OF THE MODELS
  int cfg_frame_count;
  int pt_ready_pct;
  int pt_latency_min;
  int pt_latency_max;
  int pt_stall_pct;
  int pt_stall_length;
  int pt_stall_left;
  int stop_cmd_ready_pct;
  int stop_gap_pct;
  int stop_drain_pct;
  int stop_commit_max;
  int stop_read_min;                  // first beat of a read this many cycles after its command (0: at once)
  int stop_read_max;
  int stop_credit_delay;              // outbound credit this many cycles after its beat (0: stop_drain_pct)
  int rmap_writeback_err_pct;         // reverse-map write-backs (tags 48 and 49) failed and not performed
  int rmap_writeback_errors;
  int ack_min;
  int ack_max;
  bit notices_on;

  // FRAME TRACKING
  bit          frame_live [logic [19:0]];
  logic [35:0] frame_page [logic [19:0]];
  int          frame_holders [logic [19:0]];
  logic [35:0] frame_holder_page [logic [19:0]];
  bit          frame_filled [logic [19:0]];
  logic [7:0]  frame_answered [logic [19:0]];  // cores answered with the frame since its fill
  bit          page_dirty [logic [35:0]];      // a write miss was answered since the page's last writeback
  int          writebacks_of [logic [35:0]];

  // SHOOTDOWN TRACKING
  logic [7:0]  sd_wait_mask;
  logic [19:0] sd_frame;
  bit          sd_last_cycle;
  int          shootdowns_seen;
  int          shootdowns_of [logic [19:0]];
  logic [7:0]  shootdown_mask_of [logic [19:0]];
  longint      shootdown_cycle_of [logic [19:0]];
  longint      notice_accept_cycle [8];
  logic [19:0] notice_accept_frame [8];

  // CORE MODELS
  bit          tlb_valid [8][TLB_MAX];
  logic [38:0] tlb_key [8][TLB_MAX];
  bit          tlb_nc [8][TLB_MAX];
  logic [35:0] tlb_pfn [8][TLB_MAX];
  logic [35:0] tlb_page [8][TLB_MAX];
  longint      tlb_stamp [8][TLB_MAX];
  int          tlb_size [8];
  int          tlb_index [logic [41:0]];
  longint      tlb_clock;

  bit          notice_valid [8];
  logic [19:0] notice_frame [8];
  int          late_notices;

  bit          inf_valid [8][8];
  logic [38:0] inf_key [8][8];
  bit          inf_write [8][8];
  bit          inf_strict [8][8];
  bit          inf_directed [8][8];
  longint      inf_accept [8][8];
  int          inf_count [8][8];
  int          inf_kind [8][8][OUTCOMES];
  logic [35:0] inf_value [8][8][OUTCOMES];
  bit          inflight_key [logic [41:0]];
  int          inflight_total;

  bit          req_active [8];
  logic [38:0] req_key [8];
  bit          req_write [8];
  int          req_tag [8];
  bit          req_evict_valid [8];
  logic [19:0] req_evict_frame [8];
  bit          req_strict [8];
  bit          req_directed [8];

  bit          dir_pending [8];
  bit          dir_busy [8];
  logic [38:0] dir_key [8];
  bit          dir_write [8];
  bit          dir_strict [8];
  longint      dir_accept [8];
  longint      dir_rsp_cycle [8];
  logic [35:0] dir_pfn [8];
  bit          dir_nc [8];
  bit          dir_fault [8];

  bit          gen_on [8];
  int          gen_budget [8];
  int          gen_idle_pct;
  int          gen_write_pct;
  int          gen_max_inflight [8];
  int          pool_size [8];
  int          pool_cursor [8];
  logic [38:0] pool_key [8][POOL_MAX];
  bit          pool_write [8][POOL_MAX];

  longint      ack_due [8];
  logic [7:0]  ack_driven;
  logic [7:0]  spurious_ack;
  logic [7:0]  idle_ack;                   // these cores hold sd_ack high while no shootdown is outstanding

  longint      accepts_total;
  longint      responses_total;
  longint      accept_cycles [$];
  longint      response_cycles [$];
  bit          record_accepts;
  bit          record_responses;
  bit          latency_on;
  int          inf_overtaken [8][8];      // misses taken later and answered while this one waits
  longint      latency_max;
  longint      latency_sum;
  int          latency_count;
  int          overtaken_max;
  longint      port_gaps;
  int          rsp_kind_count [3];

  // PAGE-TABLE PATH MODEL
  bit          pto_valid [64];
  bit          pto_write [64];
  logic [44:0] pto_addr [64];
  logic [63:0] pto_data [64];
  bit          pto_err [64];
  longint      pto_due [64];
  bit          pto_held [64];
  int          pto_hold_slot [64];
  bit          pto_revive [64];           // an injected error here ends the eviction of pto_revive_frame
  logic [19:0] pto_revive_frame [64];
  bit          revive_due;                 // the error response reaches the port at the next edge
  logic [19:0] revive_frame;
  logic [35:0] revive_page;
  bit          hold_on [4];
  logic [44:0] hold_addr [4];
  int          hold_hits [4];
  bit          hold_set [logic [44:0]];
  bit          hold_write;                 // slot 2 holds the block's own writes to its address instead of walk reads
  bit          perr_on;
  bit          perr_own_on;                // the block's next own access of this word and kind fails
  logic [44:0] perr_own_addr;
  bit          perr_own_write;
  int          perr_own_min_tag;
  longint      perr_own_cycle;
  bit          perr_final_on;              // the next final eviction write fails after it has been performed
  logic [44:0] perr_final_addr;
  logic [19:0] perr_final_frame;
  longint      perr_final_cycle;
  bit          perr_done_on;               // the next write of this word in the tag range fails after taking effect
  logic [44:0] perr_done_addr;
  int          perr_done_tag_low;
  int          perr_done_tag_high;
  logic [63:0] perr_done_old;              // the word before the failed write
  longint      perr_done_cycle;
  logic [44:0] perr_addr;
  int          pt_reads;
  int          pt_writes;
  int          walk_reads;
  int          walk_tag_top;               // highest walk tag seen, one below the miss-table entries
  int          fill_starts;
  int          evict_starts;
  logic [19:0] evict_last_frame;
  logic [3:0]  fill_tags_used;
  logic [5:0]  fill_mark_tag [logic [44:0]];
  int          walk_reads_of [logic [44:0]];
  longint      walk_read_cycle [logic [44:0]];
  longint      evict_final_cycle [logic [44:0]];
  longint      evict_read_cycle [logic [44:0]];    // latest PTE read of an eviction (tag 40)
  logic [44:0] log_addr [$];               // leaf writes of the block, in order
  int          log_tag [$];
  logic [63:0] log_data [$];
  longint      log_cycle [$];

  // MEMORY STOP MODEL
  // A wide element of stop_poison or read_poison is read only inside an if on exists(). Verilator reads a wide operand
  // ahead of its guard, which inserts the key with the array's default, and a random start fills that default.
  content_t     stop_mem [logic [36:0]];
  logic [511:0] stop_poison [logic [36:0]];
  logic [71:0]  stop_poison_raw [logic [45:0]];
  longint       stop_seq;
  int           stop_in_credits;
  int           stop_out_outstanding;
  int           stop_out_buffer;

  bit           wr_used [WRITES_MAX];
  longint       wr_seq [WRITES_MAX];
  logic [36:0]  wr_key [WRITES_MAX];
  bit           wr_store [WRITES_MAX];
  int           wr_beats [WRITES_MAX];
  bit           wr_complete [WRITES_MAX];
  content_t     wr_content [WRITES_MAX];
  logic [511:0] wr_pmask [WRITES_MAX];
  longint       wr_commit_at [WRITES_MAX];
  bit           wr_bad [WRITES_MAX];
  logic [63:0]  wr_raw [logic [16:0]];
  int           wr_list [$];
  int           wr_beat_queue [$];

  longint       rd_seq [READS_MAX];
  longint       rd_due [READS_MAX];
  longint       credit_due [$];
  logic [36:0]  rd_key [READS_MAX];
  int           rd_head;
  int           rd_count;
  bit           rs_active;
  int           rs_beat;
  content_t     rs_content;
  logic [511:0] rs_pmask;
  logic [36:0]  rs_key;

  logic [511:0] read_poison [logic [35:0]];
  logic [63:0]  read_poison_raw [logic [44:0]];

  bit           inj_used [16];
  logic [36:0]  inj_key [16];
  int           inj_beat [16];
  int           inj_lane [16];
  logic [71:0]  inj_flip [16];
  bit           sweep_on;
  logic [36:0]  sweep_key;
  longint       stop_no_read_cycles;
  longint       stop_ordered_cycles;
  longint       stop_no_credit_cycles;
  longint       stop_full_out_cycles;
  int           stop_corrected_lanes;
  int           stop_poisoned_lanes;

  int           fills_seen;
  int           fills_of [logic [35:0]];
  int           reads_commanded [logic [36:0]];
  bit           stop_hold_on;              // beats of this read wait
  logic [36:0]  stop_hold_key;
  int           writebacks_seen;
  int           pages_done;
  longint       page_done_cycle [$];
  int           fill_frames_in_order [$];

  // DRIVES FOR THE NEXT CORE CYCLE
  logic [7:0]   d_miss_valid;
  logic [23:0]  d_miss_ctx;
  logic [287:0] d_miss_vpn;
  logic [23:0]  d_miss_tag;
  logic [7:0]   d_miss_write;
  logic [7:0]   d_evict_valid;
  logic [159:0] d_evict_frame;
  logic [7:0]   d_sd_ack;
  logic         d_pt_ready;
  logic         d_pt_rsp_valid;
  logic [5:0]   d_pt_rsp_tag;
  logic [63:0]  d_pt_rsp_rdata;
  logic         d_pt_rsp_err;
  logic         d_cmd_ready;
  logic         d_in_valid;
  logic [255:0] d_in_data;
  logic [31:0]  d_in_ecc;
  logic         d_out_credit;

  // RESET PINS, SET BY THE TEST AND APPLIED FROM MODULE SCOPE
  logic         core_rst_level;
  logic         fab_rst_level;

  // RESET OBSERVATION
  int           core_low_edges;
  int           core_high_edges;
  int           fab_low_edges;
  int           fab_high_edges;
  bit           core_models_in_reset;

  // A failed page-table read: every miss whose walk passes the word, now or while the failure is recent, may fault.
  logic [44:0] perr_recent_addr [4];
  longint      perr_recent_until [4];
  int          perr_recent_next;

  // CORE-CLOCK STEP OF EVERY MODEL
  longint watchdog_cycles;
  bit     core_reset_seen;

  always @(negedge core_clk) core_rst_n <= core_rst_level;
  always @(negedge fab_clk) fab_rst_n <= fab_rst_level;

  // FABRIC-CLOCK CHECKS
  bit fab_reset_seen;

  // AHB-LITE MASTER
  // One process drives the bus; callers hand it a request and wait, so the bus sequence exists once in the model.
  bit          ahb_go;
  bit          ahb_done;
  bit          ahb_op_write;
  logic [11:0] ahb_op_address;
  logic [31:0] ahb_op_wdata;
  logic [2:0]  ahb_op_size;
  bit          ahb_op_now;
  logic [31:0] ahb_op_rdata;
  bit          ahb_op_error;
  int          ahb_op_kind;
  logic [11:0] ahb_op_second;
  logic [31:0] ahb_op_rdata_second;

  // STATE AT START
  localparam logic [35:0] RESET_VPN  = 36'h0_0ABC_DEF1;
  localparam logic [35:0] RESET_PAGE = 36'h9_0000_0042;

  logic [38:0] leaf_key [logic [44:0]];

  // Class methods are compiled once, whereas module functions and tasks would be copied into every call and make
  // the bench slow to compile.
  class Bench;

    // A flood of errors in one case is cut short in the log, so that the cases after it still run and report.
    static function void fail(string message);
      errors++;
      if (errors - case_errors_start <= 20) $display("[%0t] cycle %0d ERROR %s%s", $time, cycle,
                                                      case_current == "" ? "" : {case_current, ": "}, message);
      if (errors - case_errors_start == 20) $display("case %s: further errors are counted but not shown", case_current);
      if (errors >= 1000) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // CASES OF A RUN
    static function bit want(string name);
      return case_name == "" || case_name == name;
    endfunction

    static function void case_begin(string name, longint budget);
      case_current = name;
      cases_run++;
      case_errors_start = errors;
      case_start_cycle = cycle;
      watchdog_cycles = cycle + budget;
      $display("case %s: start at cycle %0d", name, cycle);
    endfunction

    static function void case_end();
      if (errors == case_errors_start)
        $display("case %s: PASS (%0d cycles)", case_current, cycle - case_start_cycle);
      else
        $display("case %s: FAIL (%0d errors, %0d cycles)", case_current, errors - case_errors_start,
                 cycle - case_start_cycle);
      case_current = "";
      case_errors_start = errors;
    endfunction

    static function int unsigned rnd(int unsigned n);
      if (n <= 1) return 0;
      return $urandom_range(n - 1, 0);
    endfunction

    static function bit chance(int percent);
      return rnd(100) < percent;
    endfunction

    static function void ecc_setup();
      int position;
      int bit_index;
      for (int j = 0; j < 7; j++) ecc_mask[j] = '0;
      bit_index = 0;
      for (position = 3; position < 72; position++) begin
        if ((position & (position - 1)) != 0) begin
          for (int j = 0; j < 7; j++) begin
            if (position[j]) ecc_mask[j][bit_index] = 1'b1;
          end
          bit_index++;
        end
      end
    endfunction

    static function logic [7:0] ecc_encode(logic [63:0] data);
      logic [7:0] check;
      for (int j = 0; j < 7; j++) check[j] = ^(data & ecc_mask[j]);
      check[7] = (^data) ^ (^check[6:0]);
      return check;
    endfunction

    // 0 clean, 1 one bit in error, 2 uncorrectable
    static function int ecc_status(logic [63:0] data, logic [7:0] check);
      logic [7:0] expected;
      logic [6:0] syndrome;
      logic       parity;
      expected = ecc_encode(data);
      syndrome = expected[6:0] ^ check[6:0];
      parity = (^data) ^ (^check);
      if (parity) return 1;
      if (syndrome != 0) return 2;
      return 0;
    endfunction

    static function logic [63:0] mix64(logic [63:0] x);
      logic [63:0] z;
      z = x + 64'h9E37_79B9_7F4A_7C15;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    static function logic [63:0] lane_word(logic [35:0] page, logic [18:0] version, int beat, int lane);
      logic [63:0] plain;
      plain = {page, version, lane[1:0], beat[6:0]};
      return plain ^ lane_scramble[{beat[6:0], lane[1:0]}];
    endfunction

    static function content_t make_content(logic [35:0] page, logic [18:0] version);
      return {1'b1, page, version};
    endfunction

    static function logic [63:0] pt_read(logic [44:0] address);
      if (pt_mem.exists(address)) return pt_mem[address];
      return 64'd0;
    endfunction

    static function logic [35:0] new_table();
      logic [35:0] ppn;
      ppn = next_table;
      next_table = next_table + 1;
      table_ppn[ppn] = 1'b1;
      return ppn;
    endfunction

    static function logic [44:0] leaf_address(logic [35:0] root, logic [35:0] vpn, bit create);
      logic [35:0] level_table;
      logic [44:0] address;
      logic [63:0] entry;
      level_table = root;
      for (int level = 0; level < 3; level++) begin
        address = {level_table, vpn[35 - 9 * level -: 9]};
        entry = pt_read(address);
        if (!entry[0]) begin
          if (!create) return '1;
          entry = {16'd0, new_table(), 12'h001};
          pt_mem[address] = entry;
        end
        level_table = entry[47:12];
      end
      return {level_table, vpn[8:0]};
    endfunction

    static function logic [63:0] leaf_pte(logic [35:0] ppn, bit writable, bit noncacheable);
      return {16'h0000, ppn, 7'd0, 1'b0, 1'b0, noncacheable, writable, 1'b1};
    endfunction

    // Map a page under a root; returns the leaf address.
    static function logic [44:0] map_page(logic [35:0] root, logic [35:0] vpn, logic [63:0] pte);
      logic [44:0] address;
      address = leaf_address(root, vpn, 1'b1);
      pt_mem[address] = pte;
      if (pte[0] && !pte[2]) leaf_page[address] = pte[47:12];
      else if (leaf_page.exists(address)) leaf_page.delete(address);
      return address;
    endfunction

    static function logic [35:0] new_data_page();
      logic [35:0] page;
      page = next_data_page;
      next_data_page = next_data_page + 1;
      return page;
    endfunction

    static function logic [35:0] new_nc_page();
      logic [35:0] page;
      page = next_nc_page;
      next_nc_page = next_nc_page + 1;
      return page;
    endfunction

    static function logic [38:0] make_key(int ctx, logic [35:0] vpn);
      return {ctx[2:0], vpn};
    endfunction

    static function logic [35:0] hit_vpn(int core, int index);
      logic [35:0] vpn;
      vpn = 36'h100_0000 | (36'(core) << 20) | (36'(index) << 8) | 36'((core * 64 + index) & 8'hFF);
      return vpn;
    endfunction

    // Outcome of a miss from a PTE: kind and value (PPN for NC, logical page for a frame).
    static function void pte_outcome(logic [63:0] pte, logic [35:0] page, bit write, output int kind,
                                        output logic [35:0] value);
      value = '0;
      if (!pte[0] || (write && !pte[1])) begin
        kind = KIND_FAULT;
      end else if (pte[2]) begin
        kind = KIND_NC;
        value = pte[47:12];
      end else begin
        kind = KIND_FRAME;
        value = page;
      end
    endfunction

    static function void walk_outcome(logic [35:0] root, logic [38:0] key, bit write, output int kind,
                                         output logic [35:0] value);
      logic [44:0] address;
      address = leaf_address(root, key[35:0], 1'b0);
      if (address == '1) begin
        kind = KIND_FAULT;
        value = '0;
        return;
      end
      pte_outcome(pt_read(address), leaf_page.exists(address) ? leaf_page[address] : 36'd0, write, kind, value);
    endfunction

    // Word read at a level of a key's walk, or all ones where the walk stops earlier.
    static function logic [44:0] walk_word(logic [38:0] key, int level);
      logic [35:0] level_table;
      logic [63:0] entry;
      level_table = root_sw[key[38:36]];
      for (int l = 0; l < level; l++) begin
        entry = pt_read({level_table, key[35 - 9 * l -: 9]});
        if (!entry[0]) return '1;
        level_table = entry[47:12];
      end
      return {level_table, key[35 - 9 * level -: 9]};
    endfunction

    static function logic [44:0] key_leaf(logic [38:0] key);
      return leaf_address(root_sw[key[38:36]], key[35:0], 1'b0);
    endfunction

    // OUTCOME BOOKKEEPING
    static function void add_outcome(int core, int tag, int kind, logic [35:0] value);
      for (int i = 0; i < inf_count[core][tag]; i++) begin
        if (inf_kind[core][tag][i] == kind && inf_value[core][tag][i] == value) return;
      end
      if (inf_count[core][tag] >= OUTCOMES) begin
        fail($sformatf("core %0d tag %0d: too many acceptable outcomes", core, tag));
        return;
      end
      inf_kind[core][tag][inf_count[core][tag]] = kind;
      inf_value[core][tag][inf_count[core][tag]] = value;
      inf_count[core][tag]++;
    endfunction

    static function void expect_from_tables(int core, int tag);
      int          kind;
      logic [35:0] value;
      logic [38:0] key;
      logic [44:0] address;
      key = inf_key[core][tag];
      walk_outcome(root_sw[key[38:36]], key, inf_write[core][tag], kind, value);
      add_outcome(core, tag, kind, value);
      if (root_window[key[38:36]]) begin
        walk_outcome(root_old[key[38:36]], key, inf_write[core][tag], kind, value);
        add_outcome(core, tag, kind, value);
      end
      for (int i = 0; i < 4; i++) begin
        if (perr_recent_until[i] >= cycle && path_has(key, perr_recent_addr[i])) add_outcome(core, tag, KIND_FAULT, '0);
      end
    endfunction

    // Software changed a level_table: every miss in flight may now also get the new outcome; a strict miss only that.
    static function void refresh_inflight();
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 8; t++) begin
          if (inf_valid[c][t]) begin
            if (inf_strict[c][t]) inf_count[c][t] = 0;
            expect_from_tables(c, t);
          end
        end
      end
    endfunction

    static function bit path_has(logic [38:0] key, logic [44:0] address);
      logic [35:0] level_table;
      logic [63:0] entry;
      level_table = root_sw[key[38:36]];
      for (int level = 0; level < 4; level++) begin
        if ({level_table, key[35 - 9 * level -: 9]} == address) return 1'b1;
        entry = pt_read({level_table, key[35 - 9 * level -: 9]});
        if (!entry[0]) return 1'b0;
        level_table = entry[47:12];
      end
      return 1'b0;
    endfunction

    static function void allow_fault_through(logic [44:0] address, longint expiry);
      perr_recent_addr[perr_recent_next] = address;
      perr_recent_until[perr_recent_next] = expiry;
      perr_recent_next = (perr_recent_next + 1) % 4;
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 8; t++) begin
          if (inf_valid[c][t] && path_has(inf_key[c][t], address)) add_outcome(c, t, KIND_FAULT, '0);
        end
      end
    endfunction

    // MEMORY STOP: LOGICAL CONTENT
    static function content_t stored_content(logic [36:0] key);
      if (stop_mem.exists(key)) return stop_mem[key];
      if (!key[36]) return make_content(key[35:0], 19'd0);
      return '0;
    endfunction

    // Latest content written to a page, counting writes that have not reached the array yet.
    static function content_t latest_content(logic [36:0] key, output bit incomplete);
      longint   best;
      content_t content;
      incomplete = 1'b0;
      best = -1;
      content = stored_content(key);
      foreach (wr_list[i]) begin
        if (wr_key[wr_list[i]] == key && wr_seq[wr_list[i]] > best) begin
          best = wr_seq[wr_list[i]];
          content = wr_content[wr_list[i]];
          incomplete = !wr_complete[wr_list[i]];
        end
      end
      return content;
    endfunction

    static function int new_write_record();
      for (int i = 0; i < WRITES_MAX; i++) begin
        if (!wr_used[i]) begin
          wr_used[i] = 1'b1;
          wr_beats[i] = 0;
          wr_complete[i] = 1'b0;
          wr_store[i] = 1'b0;
          wr_content[i] = '0;
          wr_pmask[i] = '0;
          wr_bad[i] = 1'b0;
          wr_commit_at[i] = 0;
          wr_list.push_back(i);
          return i;
        end
      end
      fail("memory stop: write records exhausted");
      return 0;
    endfunction

    // A core store into a frame it holds.
    static function void core_store(logic [19:0] frame, logic [35:0] page);
      int index;
      page_version[page] = page_version.exists(page) ? page_version[page] + 19'd1 : 19'd1;
      page_dirty[page] = 1'b1;
      index = new_write_record();
      stop_seq++;
      wr_seq[index] = stop_seq;
      wr_key[index] = {1'b1, 16'd0, frame};
      wr_store[index] = 1'b1;
      wr_complete[index] = 1'b1;
      wr_content[index] = make_content(page, page_version[page]);
      wr_commit_at[index] = cycle + rnd(stop_commit_max + 1);
    endfunction

    // SCOREBOARD OF A FRAME ANSWER
    static function string frame_problem(logic [19:0] frame, logic [35:0] page);
      content_t content;
      bit       incomplete;
      if (cfg_frame_count > 0 && int'(frame) >= cfg_frame_count) return $sformatf("frame %0h beyond FRAME_COUNT", frame);
      if (!frame_live.exists(frame) || !frame_live[frame]) return $sformatf("frame %0h holds no page now", frame);
      if (frame_page[frame] != page) return $sformatf("frame %0h holds page %0h", frame, frame_page[frame]);
      content = latest_content({1'b1, 16'd0, frame}, incomplete);
      if (incomplete) return $sformatf("frame %0h is still being written", frame);
      if (content[54:19] != page) return $sformatf("frame %0h data is page %0h", frame, content[54:19]);
      if (content[18:0] != (page_version.exists(page) ? page_version[page] : 19'd0))
        return $sformatf("frame %0h data is version %0d of page %0h, latest %0d", frame, content[18:0], page,
                         page_version.exists(page) ? page_version[page] : 19'd0);
      return "";
    endfunction

    // TLB
    static function void tlb_remove(int core, int index, bit notice);
      logic [19:0] frame;
      if (!tlb_valid[core][index]) return;
      tlb_valid[core][index] = 1'b0;
      tlb_index.delete({core[2:0], tlb_key[core][index]});
      if (!tlb_nc[core][index]) begin
        frame = tlb_pfn[core][index][19:0];
        frame_holders[frame] = frame_holders[frame] - 1;
        if (trace_frame == int'(frame)) $display("cycle %0d: trace: core %0d drops frame %0h%s", cycle, core, frame,
                                                 notice ? " with a notice" : "");
        // Only the latest replacement rides on the next miss; older ones are dropped, which is allowed.
        if (notice && notices_on) begin
          notice_valid[core] = 1'b1;
          notice_frame[core] = frame;
        end
      end
    endfunction

    static function void tlb_drop_key(int core, logic [38:0] key, bit notice);
      if (tlb_index.exists({core[2:0], key})) tlb_remove(core, tlb_index[{core[2:0], key}], notice);
    endfunction

    static function void tlb_install(int core, logic [38:0] key, bit nc, logic [35:0] pfn, logic [35:0] page);
      int     victim;
      longint oldest;
      logic [19:0] frame;
      if (tlb_index.exists({core[2:0], key})) tlb_remove(core, tlb_index[{core[2:0], key}], 1'b1);
      victim = -1;
      oldest = 0;
      for (int i = 0; i < tlb_size[core]; i++) begin
        if (!tlb_valid[core][i]) begin
          victim = i;
          break;
        end
        if (victim < 0 || tlb_stamp[core][i] < oldest) begin
          victim = i;
          oldest = tlb_stamp[core][i];
        end
      end
      tlb_remove(core, victim, 1'b1);
      tlb_valid[core][victim] = 1'b1;
      tlb_key[core][victim] = key;
      tlb_nc[core][victim] = nc;
      tlb_pfn[core][victim] = pfn;
      tlb_page[core][victim] = page;
      tlb_clock++;
      tlb_stamp[core][victim] = tlb_clock;
      tlb_index[{core[2:0], key}] = victim;
      if (!nc) begin
        frame = pfn[19:0];
        if (!frame_holders.exists(frame)) frame_holders[frame] = 0;
        if (frame_holders[frame] > 0 && frame_holder_page[frame] != page)
          fail($sformatf("frame %0h names page %0h for core %0d while another TLB maps it to page %0h", frame, page,
                         core, frame_holder_page[frame]));
        frame_holders[frame] = frame_holders[frame] + 1;
        frame_holder_page[frame] = page;
        if (notice_valid[core] && notice_frame[core] == frame) notice_valid[core] = 1'b0;
        if (trace_frame == int'(frame)) $display("cycle %0d: trace: core %0d holds frame %0h for page %0h", cycle, core,
                                                 frame, page);
        if (req_active[core] && req_evict_valid[core] && req_evict_frame[core] == frame) begin
          late_notices++;
          if (miss_req_ready[core])
            $display("cycle %0d: core %0d is answered with frame %0h in the cycle its miss with a notice for it is taken",
                     cycle, core, frame);
          else
            $display("cycle %0d: core %0d is answered with frame %0h while its miss with a notice for it waits at the port",
                     cycle, core, frame);
        end
      end
    endfunction

    static function int holders_of(logic [19:0] frame);
      if (!frame_holders.exists(frame)) return 0;
      return frame_holders[frame];
    endfunction

    // RESPONSES
    static function void handle_response(int core, int tag, logic [35:0] pfn, bit nc, bit fault);
      logic [38:0] key;
      bit          matched;
      int          kind;
      logic [35:0] page;
      string       problem;
      string       expected;
      if (!inf_valid[core][tag]) begin
        fail($sformatf("core %0d: response with tag %0d, which has no miss in flight", core, tag));
        return;
      end
      key = inf_key[core][tag];
      matched = 1'b0;
      problem = "";
      expected = "";
      kind = fault ? KIND_FAULT : (nc ? KIND_NC : KIND_FRAME);
      page = '0;
      for (int i = 0; i < inf_count[core][tag] && !matched; i++) begin
        expected = {expected, $sformatf(" kind%0d:%0h", inf_kind[core][tag][i], inf_value[core][tag][i])};
        case (inf_kind[core][tag][i])
          KIND_FAULT: matched = fault && !nc && pfn == '0;
          KIND_NC: matched = nc && !fault && pfn == inf_value[core][tag][i];
          default: begin
            if (!nc && !fault && pfn[35:20] == '0) begin
              problem = frame_problem(pfn[19:0], inf_value[core][tag][i]);
              if (problem == "") begin
                matched = 1'b1;
                page = inf_value[core][tag][i];
              end
            end
          end
        endcase
      end
      if (!matched) begin
        fail($sformatf("core %0d tag %0d key %0d:%0h %s: got fault=%0d nc=%0d pfn=%0h; expected%s %s", core, tag,
                       key[38:36], key[35:0], inf_write[core][tag] ? "write" : "read", fault, nc, pfn, expected,
                       problem));
      end
      rsp_kind_count[kind]++;
      if (latency_on) begin
        latency_max = cycle - inf_accept[core][tag] > latency_max ? cycle - inf_accept[core][tag] : latency_max;
        latency_sum += cycle - inf_accept[core][tag];
        latency_count++;
        for (int c = 0; c < 8; c++) begin
          for (int t = 0; t < 8; t++) begin
            if (inf_valid[c][t] && inf_accept[c][t] < inf_accept[core][tag]) begin
              inf_overtaken[c][t]++;
              if (inf_overtaken[c][t] > overtaken_max) overtaken_max = inf_overtaken[c][t];
            end
          end
        end
      end
      inf_valid[core][tag] = 1'b0;
      inflight_key.delete({core[2:0], key});
      inflight_total--;
      responses_total++;
      if (record_responses) response_cycles.push_back(cycle);
      if (inf_directed[core][tag]) begin
        dir_busy[core] = 1'b0;
        dir_rsp_cycle[core] = cycle;
        dir_pfn[core] = pfn;
        dir_nc[core] = nc;
        dir_fault[core] = fault;
      end
      if (fault || !matched) return;
      if (!nc) frame_answered[pfn[19:0]] = (frame_answered.exists(pfn[19:0]) ? frame_answered[pfn[19:0]] : 8'd0) | (8'd1 << core);
      tlb_install(core, key, nc, pfn, nc ? pfn : page);
      if (!nc && inf_write[core][tag]) core_store(pfn[19:0], page);
    endfunction

    // SHOOTDOWNS
    static function void handle_shootdown(logic [7:0] mask, logic [19:0] frame);
      if (sd_last_cycle) fail("sd_req_valid high in two consecutive cycles");
      if (sd_wait_mask != 0)
        fail($sformatf("shootdown of frame %0h sent while the one of frame %0h waits for %b", frame, sd_frame,
                       sd_wait_mask));
      for (int c = 0; c < 8; c++) begin
        if (mask[c]) begin
          for (int i = 0; i < TLB_MAX; i++) begin
            if (tlb_valid[c][i] && !tlb_nc[c][i] && tlb_pfn[c][i][19:0] == frame) tlb_remove(c, i, 1'b0);
          end
          if (notice_valid[c] && notice_frame[c] == frame) begin
            notice_valid[c] = 1'b0;
            if (trace_frame == int'(frame))
              $display("cycle %0d: trace: core %0d drops its unsent notice for frame %0h", cycle, c, frame);
          end
          ack_due[c] = cycle + ack_min + rnd(ack_max - ack_min + 1);
        end
      end
      if (holders_of(frame) != 0) fail($sformatf("shootdown of frame %0h misses a core that holds it", frame));
      if (mask & ~(frame_answered.exists(frame) ? frame_answered[frame] : 8'd0))
        fail($sformatf("shootdown of frame %0h to %b names cores never answered with it since its fill (%b)", frame, mask,
                       frame_answered.exists(frame) ? frame_answered[frame] : 8'd0));
      if (trace_frame == int'(frame)) $display("cycle %0d: trace: shootdown of frame %0h to %b", cycle, frame, mask);
      sd_wait_mask = mask;
      sd_frame = frame;
      shootdowns_seen++;
      shootdowns_of[frame] = shootdowns_of.exists(frame) ? shootdowns_of[frame] + 1 : 1;
      shootdown_mask_of[frame] = mask;
      shootdown_cycle_of[frame] = cycle;
      frame_live[frame] = 1'b0;
    endfunction

    // MISS REQUESTS
    static function int free_tag(int core);
      for (int t = 0; t < 8; t++) begin
        if (!inf_valid[core][t] && !(req_active[core] && req_tag[core] == t)) return t;
      end
      return -1;
    endfunction

    static function int inflight_of(int core);
      int count;
      count = 0;
      for (int t = 0; t < 8; t++) count += inf_valid[core][t];
      return count;
    endfunction

    static function void issue(int core, logic [38:0] key, bit write, bit strict, bit directed);
      int tag;
      tag = free_tag(core);
      req_active[core] = 1'b1;
      req_key[core] = key;
      req_write[core] = write;
      req_tag[core] = tag;
      req_strict[core] = strict;
      req_directed[core] = directed;
      req_evict_valid[core] = 1'b0;
      req_evict_frame[core] = '0;
      if (notice_valid[core]) begin
        req_evict_valid[core] = 1'b1;
        req_evict_frame[core] = notice_frame[core];
        notice_valid[core] = 1'b0;
        if (trace_frame == int'(notice_frame[core]))
          $display("cycle %0d: trace: core %0d presents a notice for frame %0h", cycle, core, notice_frame[core]);
      end
    endfunction

    static function void accept(int core);
      int tag;
      tag = req_tag[core];
      if (req_evict_valid[core] && trace_frame == int'(req_evict_frame[core]))
        $display("cycle %0d: trace: core %0d notice for frame %0h accepted", cycle, core, req_evict_frame[core]);
      if (req_evict_valid[core]) begin
        notice_accept_cycle[core] = cycle;
        notice_accept_frame[core] = req_evict_frame[core];
      end
      inf_valid[core][tag] = 1'b1;
      inf_key[core][tag] = req_key[core];
      inf_write[core][tag] = req_write[core];
      inf_strict[core][tag] = req_strict[core];
      inf_directed[core][tag] = req_directed[core];
      inf_accept[core][tag] = cycle;
      inf_overtaken[core][tag] = 0;
      inf_count[core][tag] = 0;
      expect_from_tables(core, tag);
      inflight_key[{core[2:0], req_key[core]}] = 1'b1;
      inflight_total++;
      accepts_total++;
      if (record_accepts) accept_cycles.push_back(cycle);
      if (req_directed[core]) dir_accept[core] = cycle;
      req_active[core] = 1'b0;
    endfunction

    static function void generate_request(int core);
      logic [38:0] key;
      int          index;
      if (free_tag(core) < 0) return;
      if (dir_pending[core]) begin
        if (inflight_key.exists({core[2:0], dir_key[core]})) return;
        tlb_drop_key(core, dir_key[core], 1'b1);
        issue(core, dir_key[core], dir_write[core], dir_strict[core], 1'b1);
        dir_pending[core] = 1'b0;
        dir_busy[core] = 1'b1;
        return;
      end
      if (!gen_on[core] || gen_budget[core] == 0 || pool_size[core] == 0) return;
      if (inflight_of(core) >= gen_max_inflight[core]) return;
      if (gen_idle_pct > 0 && chance(gen_idle_pct)) return;
      for (int k = 0; k < 16 && k < pool_size[core]; k++) begin
        index = (pool_cursor[core] + k) % pool_size[core];
        key = pool_key[core][index];
        if (!tlb_index.exists({core[2:0], key}) && !inflight_key.exists({core[2:0], key})) begin
          pool_cursor[core] = (index + 1) % pool_size[core];
          issue(core, key, gen_write_pct < 0 ? pool_write[core][index] : chance(gen_write_pct), 1'b0, 1'b0);
          if (gen_budget[core] > 0) gen_budget[core]--;
          return;
        end
      end
    endfunction

    // PAGE-TABLE PATH
    static function bit in_rmap(logic [44:0] address);
      return address >= RMAP_BASE && address < RMAP_BASE + 45'(2 * cfg_frame_count);
    endfunction

    static function void check_leaf_write(logic [44:0] address, logic [63:0] data, int tag);
      logic [63:0] old;
      logic [35:0] page;
      logic [19:0] frame;
      logic [63:0] filled;
      old = pt_read(address);
      page = leaf_page[address];
      if (!old[4] && data == (old | 64'h10)) begin
        if (old[3]) begin
          frame = old[31:12];
          if (tag != 41) fail($sformatf("eviction marks the PTE of page %0h with tag %0d, not 41", page, tag));
          if (holders_of(frame) != 0)
            fail($sformatf("eviction of frame %0h (page %0h) starts while %0d TLB entries hold it", frame, page,
                           holders_of(frame)));
          if (sd_wait_mask != 0 && sd_frame == frame)
            fail($sformatf("eviction of frame %0h goes on before every acknowledgment", frame));

          // A failed PU write leaves the PTE naming the frame and the page in it, so the frame stays live.
          if (pto_err[tag]) begin
            if (trace_frame == int'(frame)) $display("cycle %0d: trace: eviction of frame %0h fails at its PU write", cycle, frame);
            return;
          end
          frame_live[frame] = 1'b0;
          evict_starts++;
          evict_last_frame = frame;
          if (trace_frame == int'(frame)) $display("cycle %0d: trace: eviction of frame %0h starts", cycle, frame);
        end else begin
          fill_starts++;
          if (tag < 32 || tag > 35)
            fail($sformatf("fill marks the PTE of page %0h with tag %0d, not 32 to 35", page, tag));
          fill_tags_used[tag % 4] = 1'b1;
          fill_mark_tag[address] = 6'(tag);
        end
        return;
      end

      // A failed fill leaves PU with VC clear, and names no frame. The eviction that takes a frame back writes PU
      // again and then clears it.
      if (old[4] && !old[3] && data == old) begin
        if (tag != 41) fail($sformatf("PU written again to the PTE of page %0h with tag %0d, not 41", page, tag));
        return;
      end
      filled = old | 64'h08;
      filled[4] = 1'b0;
      filled[47:12] = {16'd0, data[31:12]};
      if (old[4] && !old[3] && data == filled) begin
        frame = data[31:12];
        if (!frame_live.exists(frame) || !frame_live[frame] || frame_page[frame] != page)
          fail($sformatf("final PTE of page %0h names frame %0h, which does not hold it", page, frame));
        if (fill_mark_tag.exists(address) && tag != fill_mark_tag[address] + 4)
          fail($sformatf("final PTE of page %0h written with tag %0d after the mark with tag %0d", page, tag,
                         fill_mark_tag[address]));
        return;
      end
      filled = old & ~64'h18;
      filled[47:12] = page;
      if (old[4] && data == filled) begin
        if (tag != 42) fail($sformatf("eviction writes the final PTE of page %0h with tag %0d, not 42", page, tag));
        evict_final_cycle[address] = cycle;
        return;
      end
      fail($sformatf("illegal write of leaf PTE %0h (page %0h): %016h over %016h", address, page, data, old));
    endfunction

    static function void check_rmap_write(logic [44:0] address, logic [63:0] data);
      logic [44:0] offset;
      logic [19:0] frame;
      offset = address - RMAP_BASE;
      frame = offset[20:1];
      if (offset[0]) begin
        if (data[63:58] != 0) fail($sformatf("reverse-map word 1 of frame %0h has bits 63:58 set: %016h", frame, data));

        // slot and residence of a frame that holds the page of the leaf it names
        if (frame_live.exists(frame) && frame_live[frame] && leaf_page.exists(data[44:0]) &&
            leaf_page[data[44:0]] == frame_page[frame] && leaf_key.exists(data[44:0])) begin
          if (data[47:45] != leaf_key[data[44:0]][38:36])
            fail($sformatf("reverse-map word 1 of frame %0h names slot %0d, its page is mapped in slot %0d", frame,
                           data[47:45], leaf_key[data[44:0]][38:36]));
          if (data[55:48] & ~(frame_answered.exists(frame) ? frame_answered[frame] : 8'd0))
            fail($sformatf("reverse-map word 1 of frame %0h has residence %b, cores answered with it %b", frame,
                           data[55:48], frame_answered.exists(frame) ? frame_answered[frame] : 8'd0));
        end
      end else if (data[63] && frame_live.exists(frame) && frame_live[frame] && data[35:0] != frame_page[frame]) begin
        fail($sformatf("reverse-map entry of frame %0h names page %0h, frame holds %0h", frame, data[35:0],
                       frame_page[frame]));
      end
    endfunction

    static function void pt_accept(int tag, logic [44:0] address, bit write, logic [63:0] data);
      int          latency;
      bit          performed;
      logic [63:0] old;
      if (pto_valid[tag]) fail($sformatf("page-table tag %0d reused while outstanding", tag));
      pto_valid[tag] = 1'b1;
      pto_write[tag] = write;
      pto_addr[tag] = address;
      pto_err[tag] = 1'b0;
      pto_held[tag] = 1'b0;
      pto_hold_slot[tag] = -1;
      pto_revive[tag] = 1'b0;
      if (perr_own_on && tag >= perr_own_min_tag && address == perr_own_addr && write == perr_own_write) begin
        perr_own_on = 1'b0;
        perr_own_cycle = cycle;
        pto_err[tag] = 1'b1;
        note_eviction_error(tag, address);
      end

      // The write takes effect and the PTE no longer names the frame, so the frame is not revived.
      performed = 1'b0;
      if (perr_final_on && write && tag == 42) begin
        old = pt_read(address);
        perr_final_on = 1'b0;
        perr_final_addr = address;
        perr_final_frame = old[31:12];
        perr_final_cycle = cycle;
        pto_err[tag] = 1'b1;
        performed = 1'b1;
      end

      // one chosen write, performed and failed
      if (perr_done_on && write && address == perr_done_addr && tag >= perr_done_tag_low &&
          tag <= perr_done_tag_high) begin
        perr_done_on = 1'b0;
        perr_done_old = pt_read(address);
        perr_done_cycle = cycle;
        pto_err[tag] = 1'b1;
        performed = 1'b1;
      end
      if (write) begin
        pt_writes++;
        if ((tag == 48 || tag == 49) && rmap_writeback_err_pct > 0 && chance(rmap_writeback_err_pct)) begin
          pto_err[tag] = 1'b1;
          rmap_writeback_errors++;
        end
        if (in_rmap(address)) check_rmap_write(address, data);
        else if (leaf_page.exists(address)) begin
          check_leaf_write(address, data, tag);
          log_addr.push_back(address);
          log_tag.push_back(tag);
          log_data.push_back(data);
          log_cycle.push_back(cycle);
        end
        else fail($sformatf("page-table write to %0h, which is no cacheable leaf or reverse-map word", address));
        if (!pto_err[tag] || performed) pt_mem[address] = data;
        pto_data[tag] = '0;
        if (hold_on[2] && hold_write && tag >= 32 && address == hold_addr[2]) begin
          pto_held[tag] = 1'b1;
          pto_hold_slot[tag] = 2;
          hold_hits[2]++;
        end
      end else begin
        pt_reads++;
        if (tag == 40) evict_read_cycle[address] = cycle;
        if (tag < 32) begin
          walk_reads++;
          if (tag > walk_tag_top) walk_tag_top = tag;
          walk_reads_of[address] = walk_reads_of.exists(address) ? walk_reads_of[address] + 1 : 1;
          walk_read_cycle[address] = cycle;
        end
        if (!in_rmap(address) && !table_ppn.exists(address[44:9]))
          fail($sformatf("page-table read of %0h, outside every level_table and the reverse map", address));
        pto_data[tag] = pto_err[tag] ? 64'd0 : pt_read(address);
        if (tag < 32) begin
          for (int h = 0; h < 4; h++) begin
            if (hold_on[h] && !(h == 2 && hold_write) &&
                (hold_addr[h] == address || (h == 3 && hold_set.exists(address)))) begin
              pto_held[tag] = 1'b1;
              pto_hold_slot[tag] = h;
              hold_hits[h]++;
            end
          end
          if (perr_on && perr_addr == address) begin
            perr_on = 1'b0;
            pto_err[tag] = 1'b1;
            pto_data[tag] = '0;
            allow_fault_through(address, cycle + pt_latency_max + 200);
          end
        end
      end
      latency = pt_latency_min + rnd(pt_latency_max - pt_latency_min + 1);
      pto_due[tag] = cycle + latency;
    endfunction

    // An injected error on the PTE read, PU write or final write of an eviction ends it before the frame is freed.
    // The frame keeps its page and may be named again from the error response on, never before it.
    static function void note_eviction_error(int tag, logic [44:0] address);
      logic [63:0] pte;
      logic [19:0] frame;
      if (tag < 40 || tag > 42 || !leaf_page.exists(address)) return;
      pte = pt_read(address);
      frame = pte[31:12];
      if (!pte[3] || pte[2] || !frame_page.exists(frame) || frame_page[frame] != leaf_page[address]) return;
      if (frame_live.exists(frame) && frame_live[frame]) return;
      pto_revive[tag] = 1'b1;
      pto_revive_frame[tag] = frame;
    endfunction

    static function void pt_step();
      int pick;
      int seen;
      if (revive_due && frame_page[revive_frame] == revive_page) begin
        frame_live[revive_frame] = 1'b1;
        if (trace_frame == int'(revive_frame))
          $display("cycle %0d: trace: eviction of frame %0h ended by a page-table error, frame keeps page %0h", cycle,
                   revive_frame, revive_page);
      end
      revive_due = 1'b0;
      if (pt_req_valid && pt_req_ready) pt_accept(pt_req_tag, pt_req_addr, pt_req_write, pt_req_wdata);
      pick = -1;
      seen = 0;
      for (int t = 0; t < 64; t++) begin
        if (pto_valid[t] && !pto_held[t] && pto_due[t] <= cycle) begin
          seen++;
          if (rnd(seen) == 0) pick = t;
        end
      end
      d_pt_rsp_valid = 1'b0;
      d_pt_rsp_tag = '0;
      d_pt_rsp_rdata = '0;
      d_pt_rsp_err = 1'b0;
      if (pick >= 0) begin
        d_pt_rsp_valid = 1'b1;
        d_pt_rsp_tag = pick[5:0];
        d_pt_rsp_rdata = pto_data[pick];
        d_pt_rsp_err = pto_err[pick];
        pto_valid[pick] = 1'b0;
        if (pto_revive[pick] && leaf_page.exists(pto_addr[pick])) begin
          revive_due = 1'b1;
          revive_frame = pto_revive_frame[pick];
          revive_page = leaf_page[pto_addr[pick]];
        end
      end
      if (pt_stall_left > 0) begin
        pt_stall_left--;
        d_pt_ready = 1'b0;
      end else if (pt_stall_pct > 0 && chance(pt_stall_pct)) begin
        pt_stall_left = pt_stall_length;
        d_pt_ready = 1'b0;
      end else begin
        d_pt_ready = chance(pt_ready_pct);
      end
    endfunction

    static function void pt_release(int slot);
      hold_on[slot] = 1'b0;
      for (int t = 0; t < 64; t++) begin
        if (pto_valid[t] && pto_held[t] && pto_hold_slot[t] == slot) begin
          pto_held[t] = 1'b0;
          pto_due[t] = cycle + 1;
        end
      end
    endfunction

    // MEMORY STOP: COMMANDS
    static function void stop_command(bit write, bit cache, logic [35:0] page);
      logic [36:0] key;
      int          index;
      key = {cache, page};
      stop_seq++;
      if (cache) begin
        if (page[35:20] != 0 || (cfg_frame_count > 0 && int'(page) >= cfg_frame_count))
          fail($sformatf("memory command names frame %0h, beyond FRAME_COUNT", page));
        if (holders_of(page[19:0]) != 0)
          fail($sformatf("%s of frame %0h while %0d TLB entries hold it", write ? "fill" : "writeback read",
                         page[19:0], holders_of(page[19:0])));
        if (sd_wait_mask != 0 && sd_frame == page[19:0])
          fail($sformatf("frame %0h moved before every shootdown acknowledgment", page[19:0]));
      end
      if (write) begin
        index = new_write_record();
        wr_seq[index] = stop_seq;
        wr_key[index] = key;
        wr_beat_queue.push_back(index);
      end else begin
        if (rd_count >= READS_MAX) begin
          fail("memory stop: read queue overflow");
          return;
        end
        reads_commanded[key] = reads_commanded.exists(key) ? reads_commanded[key] + 1 : 1;
        rd_seq[(rd_head + rd_count) % READS_MAX] = stop_seq;
        rd_due[(rd_head + rd_count) % READS_MAX] = stop_read_max == 0 ? cycle :
          cycle + stop_read_min - 1 + rnd(stop_read_max - stop_read_min + 1);
        rd_key[(rd_head + rd_count) % READS_MAX] = key;
        rd_count++;
      end
    endfunction

    // MEMORY STOP: OUTBOUND BEATS
    static function void finish_write(int index);
      logic [35:0]  page;
      logic [18:0]  version;
      logic [511:0] expected_poison;
      logic [36:0]  key;
      content_t     content;
      key = wr_key[index];
      content = wr_content[index];
      wr_complete[index] = 1'b1;
      wr_commit_at[index] = cycle + rnd(stop_commit_max + 1);
      pages_done++;
      page_done_cycle.push_back(cycle);
      if (!content[55]) begin
        fail($sformatf("write of %s %0h carries no readable lane", key[36] ? "frame" : "page", key[35:0]));
        return;
      end
      page = content[54:19];
      version = content[18:0];
      expected_poison = '0;
      if (read_poison.exists(page)) expected_poison = read_poison[page];
      if (wr_pmask[index] != expected_poison)
        fail($sformatf("write of page %0h: poisoned lanes %0h, source had %0h", page, wr_pmask[index],
                       expected_poison));
      for (int b = 0; b < 128; b++) begin
        for (int l = 0; l < 4; l++) begin
          if (wr_pmask[index][4 * b + l] && read_poison_raw.exists({page, b[6:0], l[1:0]}) &&
              wr_raw[{index[7:0], b[6:0], l[1:0]}] != read_poison_raw[{page, b[6:0], l[1:0]}])
            fail($sformatf("page %0h beat %0d lane %0d: poisoned data changed on the way", page, b, l));
        end
      end
      if (version != (page_version.exists(page) ? page_version[page] : 19'd0))
        fail($sformatf("%s of page %0h carries version %0d, latest is %0d", key[36] ? "fill" : "writeback", page,
                       version, page_version.exists(page) ? page_version[page] : 19'd0));
      if (key[36]) begin
        fills_seen++;
        fills_of[page] = fills_of.exists(page) ? fills_of[page] + 1 : 1;
        if (trace_frame == int'(key[19:0])) $display("cycle %0d: trace: frame %0h filled with page %0h", cycle, key[19:0], page);
        frame_live[key[19:0]] = 1'b1;
        frame_page[key[19:0]] = page;
        frame_filled[key[19:0]] = 1'b1;
        frame_answered[key[19:0]] = '0;
        fill_frames_in_order.push_back(int'(key[19:0]));
      end else begin
        writebacks_seen++;
        writebacks_of[page] = writebacks_of.exists(page) ? writebacks_of[page] + 1 : 1;
        if (page != key[35:0]) fail($sformatf("writeback to page %0h carries page %0h", key[35:0], page));
        if (!page_dirty.exists(page) || !page_dirty[page])
          fail($sformatf("writeback of page %0h, which no write miss has dirtied since its last writeback", page));
        page_dirty[page] = 1'b0;
      end
    endfunction

    static function void stop_receive_beat(logic [255:0] data, logic [31:0] ecc);
      int          index;
      int          beat;
      int          status;
      logic [63:0] lane;
      logic [7:0]  check;
      logic [63:0] plain;
      content_t    id;
      stop_out_outstanding++;
      stop_out_buffer++;
      if (stop_credit_delay > 0) credit_due.push_back(cycle + stop_credit_delay - 1);
      if (stop_out_outstanding > 32) fail("mem_out beat sent without an outbound credit");
      if (wr_beat_queue.size() == 0) begin
        fail("mem_out beat with no write command");
        return;
      end
      index = wr_beat_queue[0];
      beat = wr_beats[index];
      for (int l = 0; l < 4; l++) begin
        lane = data[64 * l +: 64];
        check = ecc[8 * l +: 8];
        status = ecc_status(lane, check);
        if (status == 0) begin
          plain = lane ^ lane_scramble[{beat[6:0], l[1:0]}];
          id = make_content(plain[63:28], plain[27:9]);
          if (plain[8:7] != l[1:0] || plain[6:0] != beat[6:0]) begin
            if (!wr_bad[index])
              fail($sformatf("write of %0h beat %0d lane %0d carries beat %0d lane %0d", wr_key[index][35:0], beat,
                             l, plain[6:0], plain[8:7]));
            wr_bad[index] = 1'b1;
          end else if (!wr_content[index][55]) begin
            wr_content[index] = id;
          end else if (wr_content[index] != id && !wr_bad[index]) begin
            fail($sformatf("write of %0h mixes pages: beat %0d lane %0d is %0h v%0d, earlier %0h v%0d",
                           wr_key[index][35:0], beat, l, id[54:19], id[18:0], wr_content[index][54:19],
                           wr_content[index][18:0]));
            wr_bad[index] = 1'b1;
          end
        end else if (status == 2) begin
          if (check != (ecc_encode(lane) ^ 8'h03))
            fail($sformatf("write of %0h beat %0d lane %0d: uncorrectable check bits %02h, poison pattern is %02h",
                           wr_key[index][35:0], beat, l, check, ecc_encode(lane) ^ 8'h03));
          wr_pmask[index][4 * beat + l] = 1'b1;
          wr_raw[{index[7:0], beat[6:0], l[1:0]}] = lane;
        end else begin
          fail($sformatf("write of %0h beat %0d lane %0d leaves with a single-bit error", wr_key[index][35:0], beat, l));
        end
      end
      wr_beats[index] = beat + 1;
      if (wr_beats[index] == 128) begin
        void'(wr_beat_queue.pop_front());
        finish_write(index);
      end
    endfunction

    // MEMORY STOP: WRITES REACH THE ARRAY
    static function bit older_write_pending(logic [36:0] key, longint seq, int except);
      foreach (wr_list[i]) begin
        if (wr_list[i] != except && wr_key[wr_list[i]] == key && wr_seq[wr_list[i]] < seq) return 1'b1;
      end
      return 1'b0;
    endfunction

    static function bit older_read_pending(logic [36:0] key, longint seq);
      for (int i = 0; i < rd_count; i++) begin
        if (rs_active && i == 0) continue;
        if (rd_key[(rd_head + i) % READS_MAX] == key && rd_seq[(rd_head + i) % READS_MAX] < seq) return 1'b1;
      end
      return 1'b0;
    endfunction

    static function void commit_write(int index);
      logic [36:0] key;
      key = wr_key[index];
      stop_mem[key] = wr_content[index];
      if (!wr_store[index]) begin
        if (stop_poison.exists(key)) begin
          for (int b = 0; b < 512; b++) begin
            if (stop_poison[key][b]) stop_poison_raw.delete({key, b[8:0]});
          end
          stop_poison.delete(key);
        end
        if (wr_pmask[index] != 0) begin
          stop_poison[key] = wr_pmask[index];
          for (int b = 0; b < 512; b++) begin
            if (wr_pmask[index][b])
              stop_poison_raw[{key, b[8:0]}] = {ecc_encode(wr_raw[{index[7:0], b[8:2], b[1:0]}]) ^ 8'h03,
                                                wr_raw[{index[7:0], b[8:2], b[1:0]}]};
          end
        end
      end
      for (int b = 0; b < 512; b++) begin
        if (wr_pmask[index][b]) wr_raw.delete({index[7:0], b[8:2], b[1:0]});
      end
      wr_used[index] = 1'b0;
    endfunction

    static function void stop_commit_step();
      int index;
      for (int i = 0; i < wr_list.size(); i++) begin
        index = wr_list[i];
        if (wr_complete[index] && cycle >= wr_commit_at[index] && !older_write_pending(wr_key[index], wr_seq[index], index)
            && !older_read_pending(wr_key[index], wr_seq[index])) begin
          commit_write(index);
          wr_list.delete(i);
          i--;
        end
      end
    endfunction

    // MEMORY STOP: INBOUND BEATS
    static function void stop_start_read();
      logic [36:0] key;
      content_t    content;
      key = rd_key[rd_head];
      if (older_write_pending(key, rd_seq[rd_head], -1)) return;
      content = stored_content(key);
      if (!content[55]) fail($sformatf("read of frame %0h, which was never filled", key[19:0]));
      rs_active = 1'b1;
      rs_beat = 0;
      rs_key = key;
      rs_content = content;
      rs_pmask = '0;
      if (stop_poison.exists(key)) rs_pmask = stop_poison[key];
      read_poison[content[54:19]] = rs_pmask;
      for (int b = 0; b < 512; b++) begin
        if (rs_pmask[b]) read_poison_raw[{content[54:19], b[8:0]}] = stop_poison_raw[{key, b[8:0]}][63:0];
      end
    endfunction

    static function void stop_send_beat();
      logic [71:0] word;
      logic [71:0] flips;
      logic [71:0] error;
      logic [35:0] page;
      int          slot;
      page = rs_content[54:19];
      for (int l = 0; l < 4; l++) begin
        slot = 4 * rs_beat + l;
        if (rs_pmask[slot]) begin
          word = stop_poison_raw[{rs_key, rs_beat[6:0], l[1:0]}];
        end else begin
          word[63:0] = lane_word(page, rs_content[18:0], rs_beat, l);
          word[71:64] = ecc_encode(word[63:0]);
        end

        // injections on one word act together
        flips = '0;
        for (int i = 0; i < 16; i++) begin
          if (inj_used[i] && inj_key[i] == rs_key && inj_beat[i] == rs_beat && inj_lane[i] == l) begin
            inj_used[i] = 1'b0;
            flips = flips ^ inj_flip[i];
          end
        end
        if (sweep_on && rs_key == sweep_key && rs_beat < 72) flips[rs_beat] = ~flips[rs_beat];
        word = word ^ flips;

        // outcome from the bits in error against the code word of the stored data
        error = rs_pmask[slot] ? flips ^ {8'h03, 64'd0} : flips;
        case ($countones(error))
          0, 1: begin
            if (error != 0) stop_corrected_lanes++;
            if (rs_pmask[slot]) begin
              if ((word[63:0] ^ error[63:0]) != lane_word(page, rs_content[18:0], rs_beat, l))
                fail($sformatf("injection corrects poisoned page %0h beat %0d lane %0d to data the page never held",
                               page, rs_beat, l));
              read_poison[page][slot] = 1'b0;
              read_poison_raw.delete({page, rs_beat[6:0], l[1:0]});
            end
          end
          2: begin
            stop_poisoned_lanes++;
            read_poison[page][slot] = 1'b1;
            read_poison_raw[{page, rs_beat[6:0], l[1:0]}] = word[63:0];
          end
          default: fail($sformatf("page %0h beat %0d lane %0d sent with %0d bits in error", page, rs_beat, l,
                                  $countones(error)));
        endcase
        d_in_data[64 * l +: 64] = word[63:0];
        d_in_ecc[8 * l +: 8] = word[71:64];
      end
      d_in_valid = 1'b1;
      stop_in_credits--;
      rs_beat++;
      if (rs_beat == 128) begin
        rs_active = 1'b0;
        rd_head = (rd_head + 1) % READS_MAX;
        rd_count--;
      end
    endfunction

    static function void stop_step();
      if (mem_in_credit) begin
        stop_in_credits++;
        if (stop_in_credits > 128) fail("mem_in_credit returned beyond the 128 the stop can hold");
      end
      if (mem_cmd_valid && mem_cmd_ready) stop_command(mem_cmd_write, mem_cmd_cache, mem_cmd_page);
      if (mem_out_valid) stop_receive_beat(mem_out_data, mem_out_ecc);
      d_out_credit = 1'b0;
      if (stop_credit_delay > 0) begin
        if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          stop_out_buffer--;
          stop_out_outstanding--;
          d_out_credit = 1'b1;
        end
      end else if (stop_out_buffer > 0 && chance(stop_drain_pct)) begin
        stop_out_buffer--;
        stop_out_outstanding--;
        d_out_credit = 1'b1;
      end
      stop_commit_step();
      d_in_valid = 1'b0;
      d_in_data = '0;
      d_in_ecc = '0;
      if (!rs_active && rd_count > 0 && rd_due[rd_head] <= cycle) stop_start_read();
      if (rd_count == 0) stop_no_read_cycles++;
      else if (!rs_active && rd_due[rd_head] <= cycle) stop_ordered_cycles++;
      else if (stop_in_credits == 0) stop_no_credit_cycles++;
      if (stop_out_outstanding >= 32) stop_full_out_cycles++;
      if (rs_active && stop_in_credits > 0 && !chance(stop_gap_pct) && !(stop_hold_on && rs_key == stop_hold_key))
        stop_send_beat();
      d_cmd_ready = chance(stop_cmd_ready_pct);
    endfunction

    static function void inject(bit cache, logic [35:0] page, int beat, int lane, int bit_a, int bit_b);
      for (int i = 0; i < 16; i++) begin
        if (!inj_used[i]) begin
          inj_used[i] = 1'b1;
          inj_key[i] = {cache, page};
          inj_beat[i] = beat;
          inj_lane[i] = lane;
          inj_flip[i] = '0;
          inj_flip[i][bit_a] = 1'b1;
          if (bit_b >= 0) inj_flip[i][bit_b] = 1'b1;
          return;
        end
      end
      fail("too many injections");
    endfunction

    // Random single-bit errors may share a word, which then carries a double-bit error. A third flip on one word, or a
    // flip on a lane that memory already holds poisoned, is drawn again because SEC-DED may miscorrect it.
    static function void inject_single(logic [35:0] page);
      int beat;
      int lane;
      int position;
      int pending;
      for (int attempt = 0; attempt < 100; attempt++) begin
        position = rnd(72);
        lane = rnd(4);
        beat = rnd(128);
        pending = 0;
        for (int i = 0; i < 16; i++) begin
          if (inj_used[i] && inj_key[i] == {1'b0, page} && inj_beat[i] == beat && inj_lane[i] == lane) pending++;
        end
        if (pending < 2 && !lane_poisoned({1'b0, page}, 4 * beat + lane)) begin
          inject(1'b0, page, beat, lane, position, -1);
          return;
        end
      end
      fail("stress: no word left for an injection");
    endfunction

    static function bit lane_poisoned(logic [36:0] key, int slot);
      if (stop_poison.exists(key)) begin
        if (stop_poison[key][slot]) return 1'b1;
      end
      foreach (wr_list[i]) begin
        if (wr_key[wr_list[i]] == key && wr_pmask[wr_list[i]][slot]) return 1'b1;
      end
      return 1'b0;
    endfunction

    // CORE-DOMAIN RESET OF THE MODELS
    // The cores, the memory stop and the page-table path reset with the block: work in flight is lost, memory keeps
    // what reached it.
    static function void models_reset();
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < TLB_MAX; i++) tlb_valid[c][i] = 1'b0;
        for (int t = 0; t < 8; t++) inf_valid[c][t] = 1'b0;
        req_active[c] = 1'b0;
        notice_valid[c] = 1'b0;
        ack_due[c] = -1;
        if (dir_busy[c]) begin
          dir_busy[c] = 1'b0;
          dir_rsp_cycle[c] = -1;
        end
      end
      tlb_index.delete();
      inflight_key.delete();
      frame_holders.delete();
      inflight_total = 0;
      sd_wait_mask = '0;
      sd_last_cycle = 1'b0;
      ack_driven = '0;
      for (int t = 0; t < 64; t++) pto_valid[t] = 1'b0;
      revive_due = 1'b0;
      for (int h = 0; h < 4; h++) hold_on[h] = 1'b0;
      hold_write = 1'b0;
      perr_on = 1'b0;
      perr_own_on = 1'b0;
      perr_done_on = 1'b0;

      rd_count = 0;
      rs_active = 1'b0;
      stop_hold_on = 1'b0;
      wr_beat_queue.delete();
      for (int i = 0; i < wr_list.size(); i++) begin
        if (!wr_complete[wr_list[i]]) begin
          wr_used[wr_list[i]] = 1'b0;
          wr_list.delete(i);
          i--;
        end
      end
      while (wr_list.size() > 0) begin
        int oldest;
        oldest = 0;
        foreach (wr_list[i]) if (wr_seq[wr_list[i]] < wr_seq[wr_list[oldest]]) oldest = i;
        commit_write(wr_list[oldest]);
        wr_list.delete(oldest);
      end
      wr_raw.delete();
      stop_in_credits = 128;
      stop_out_outstanding = 0;
      stop_out_buffer = 0;
      credit_due.delete();
      for (int i = 0; i < 16; i++) inj_used[i] = 1'b0;
      stop_corrected_lanes = 0;
      stop_poisoned_lanes = 0;

      frame_live.delete();
      frame_answered.delete();
      page_dirty.delete();
      foreach (page_version[page]) begin
        content_t content;
        content = stored_content({1'b0, page});
        page_version[page] = content[18:0];
      end
    endfunction

    static function void check_core_outputs_quiet(string when);
      if (miss_req_ready != 0 || miss_rsp_valid != 0 || sd_req_valid != 0 || pt_req_valid || mem_cmd_valid ||
          mem_in_credit || mem_out_valid)
        fail($sformatf("%s: ready %b rsp %b sd %b pt %b cmd %b credit %b out %b", when, miss_req_ready,
                       miss_rsp_valid, sd_req_valid, pt_req_valid, mem_cmd_valid, mem_in_credit, mem_out_valid));
    endfunction

    static function void drive_junk();
      d_miss_valid = 8'($urandom);
      d_miss_ctx = 24'($urandom);
      d_miss_vpn = {9{$urandom}};
      d_miss_tag = 24'($urandom);
      d_miss_write = 8'($urandom);
      d_evict_valid = 8'($urandom);
      d_evict_frame = {5{$urandom}};
      d_sd_ack = 8'($urandom);
      d_pt_ready = 1'($urandom);
      d_pt_rsp_valid = 1'($urandom);
      d_pt_rsp_tag = 6'($urandom);
      d_pt_rsp_rdata = {$urandom, $urandom};
      d_pt_rsp_err = 1'($urandom);
      d_cmd_ready = 1'($urandom);
      d_in_valid = 1'($urandom);
      d_in_data = {8{$urandom}};
      d_in_ecc = $urandom;
      d_out_credit = 1'($urandom);
    endfunction

    static function void core_step();
      if (!core_rst_n) begin
        core_low_edges++;
        core_high_edges = 0;
        if (!core_models_in_reset) models_reset();
        core_models_in_reset = 1'b1;
        core_reset_seen = 1'b1;
        if (core_low_edges >= 4) check_core_outputs_quiet("core domain in reset");
        drive_junk();
        return;
      end
      core_high_edges++;
      core_low_edges = 0;
      core_models_in_reset = 1'b0;
      if (core_reset_seen && core_high_edges <= 2) check_core_outputs_quiet("core domain leaving reset");

      for (int c = 0; c < 8; c++) begin
        if (miss_rsp_valid[c])
          handle_response(c, miss_rsp_tag[3 * c +: 3], miss_rsp_pfn[36 * c +: 36], miss_rsp_nc[c], miss_rsp_fault[c]);
      end
      if (sd_req_valid != 0) handle_shootdown(sd_req_valid, sd_req_frame);
      sd_last_cycle = sd_req_valid != 0;
      sd_wait_mask = sd_wait_mask & ~ack_driven;

      d_sd_ack = spurious_ack;
      spurious_ack = '0;
      for (int c = 0; c < 8; c++) begin
        if (ack_due[c] >= 0 && ack_due[c] <= cycle) begin
          d_sd_ack[c] = 1'b1;
          ack_due[c] = -1;
        end
      end
      ack_driven = d_sd_ack;
      for (int c = 0; c < 8; c++) begin
        if (idle_ack[c] && ack_due[c] < 0) d_sd_ack[c] = 1'b1;
      end

      for (int c = 0; c < 8; c++) begin
        if (req_active[c] && miss_req_ready[c]) accept(c);
        if (!req_active[c]) generate_request(c);
        d_miss_valid[c] = req_active[c];
        if (record_responses && response_cycles.size() > 0 && response_cycles.size() < 1025 && !req_active[c])
          port_gaps++;
        d_miss_ctx[3 * c +: 3] = req_key[c][38:36];
        d_miss_vpn[36 * c +: 36] = req_key[c][35:0];
        d_miss_tag[3 * c +: 3] = req_tag[c][2:0];
        d_miss_write[c] = req_write[c];
        d_evict_valid[c] = req_active[c] && req_evict_valid[c];
        d_evict_frame[20 * c +: 20] = req_evict_frame[c];
      end

      pt_step();
      stop_step();
    endfunction

    static task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, input bit now, output logic [31:0] rdata, output bit error);
      ahb_op_write = write;
      ahb_op_address = address;
      ahb_op_wdata = wdata;
      ahb_op_size = size;
      ahb_op_now = now;
      ahb_done = 1'b0;
      ahb_go = 1'b1;
      wait (ahb_done);
      rdata = ahb_op_rdata;
      error = ahb_op_error;
    endtask

    static task reg_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit          error;
      ahb_transfer(1'b1, address, data, 3'd2, 1'b0, rdata, error);
      if (error) fail($sformatf("AHB write of %08h to %03h answered ERROR", data, address));
    endtask

    static task reg_read(logic [11:0] address, output logic [31:0] data);
      bit error;
      ahb_transfer(1'b0, address, '0, 3'd2, 1'b0, data, error);
      if (error) fail($sformatf("AHB read of %03h answered ERROR", address));
    endtask

    static task reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, value, mask));
    endtask

    static task reg_expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
      logic [31:0] data;
      bit          error;
      ahb_transfer(write, address, 32'hFFFF_FFFF, size, 1'b0, data, error);
      if (!error) fail($sformatf("%s: %s of %03h size %0d answered OKAY", what, write ? "write" : "read", address, size));
    endtask

    // SOFTWARE
    static task core_cycles(int count);
      repeat (count) @(negedge core_clk);
    endtask

    // Core registers answer ERROR until STATUS shows the core domain out of reset.
    static task wait_core_status();
      logic [31:0] data;
      int          polls;
      polls = 0;
      do begin
        reg_read(REG_STATUS, data);
        polls++;
        if (polls > 50) begin
          fail("STATUS never showed the core domain out of reset");
          return;
        end
      end while (!data[0]);
    endtask

    static task wait_init();
      logic [31:0] data;
      int          polls;
      wait_core_status();
      polls = 0;
      do begin
        reg_read(REG_INIT_STATUS, data);
        polls++;
        if (polls > 200) begin
          fail("INIT_STATUS never rose");
          return;
        end
      end while (!data[0]);
    endtask

    static task set_root(int slot, logic [35:0] ppn);
      root_old[slot] = root_sw[slot];
      root_window[slot] = 1'b1;
      root_sw[slot] = ppn;
      refresh_inflight();
      reg_write(REG_ROOT_LO + 12'(8 * slot), ppn[31:0]);
      reg_write(REG_ROOT_HI + 12'(8 * slot), {28'd0, ppn[35:32]});
      root_window[slot] = 1'b0;
    endtask

    static task sw_init(int frame_count, int low, int high, bit enable, logic [7:0] slots);
      wait_init();
      cfg_frame_count = frame_count;
      for (logic [44:0] a = RMAP_BASE; a < RMAP_BASE + 45'(2 * frame_count); a++) begin
        if (pt_mem.exists(a)) pt_mem.delete(a);
      end
      reg_write(REG_RMAP_BASE_LO, RMAP_BASE[31:0]);
      reg_write(REG_RMAP_BASE_HI, {19'd0, RMAP_BASE[44:32]});
      reg_write(REG_FRAME_COUNT, frame_count);
      reg_write(REG_WATER_MARKS, {7'd0, 9'(high), 7'd0, 9'(low)});
      for (int s = 0; s < 8; s++) begin
        if (slots[s]) begin
          reg_write(REG_ROOT_LO + 12'(8 * s), root_sw[s][31:0]);
          reg_write(REG_ROOT_HI + 12'(8 * s), {28'd0, root_sw[s][35:32]});
        end
      end
      reg_write(REG_CONTROL, {31'd0, enable});
    endtask

    static task set_inv_key(logic [38:0] key);
      reg_write(REG_INV_VPN_LO, key[31:0]);
      reg_write(REG_INV_VPN_HI, {21'd0, key[38:36], 4'd0, key[35:32]});
    endtask

    static task invalidate_key(logic [38:0] key);
      set_inv_key(key);
      reg_write(REG_INV_COMMAND, 32'd1);
    endtask

    // PTE LOCK
    static task lock_setup(logic [38:0] key, logic [44:0] leaf);
      set_inv_key(key);
      reg_write(REG_LOCK_PTE_LO, leaf[31:0]);
      reg_write(REG_LOCK_PTE_HI, {19'd0, leaf[44:32]});
    endtask

    static task lock_pte(logic [38:0] key, logic [44:0] leaf);
      lock_setup(key, leaf);
      reg_write(REG_INV_COMMAND, 32'd3);
    endtask

    static task wait_command(string what, output logic [31:0] status);
      int polls;
      polls = 0;
      do begin
        reg_read(REG_COMMAND_STATUS, status);
        polls++;
        if (polls > 300) begin
          fail($sformatf("%s: PTE lock still busy after %0d polls", what, polls));
          return;
        end
      end while (status[0]);
    endtask

    // Poll until the command is no longer busy, after which the lock must be held with no page-table error.
    static task wait_lock(string what, output logic [31:0] status);
      wait_command(what, status);
      if (!status[2]) fail($sformatf("%s: COMMAND_STATUS reads %08h after the lock, bit 2 clear", what, status));
      if (status[3]) fail($sformatf("%s: COMMAND_STATUS reads %08h after the lock, bit 3 (page-table error) set", what, status));
    endtask

    static task release_pte(logic [38:0] key, string what);
      set_inv_key(key);
      reg_write(REG_INV_COMMAND, 32'd4);
      reg_expect(REG_COMMAND_STATUS, 32'h5, 32'h0, {what, ": after command 4"});
    endtask

    // Software's change of a cached page's PTE: lock, wait, the PTE now names the PPN with VC and PU clear, write,
    // release.
    static task change_cached_pte(logic [38:0] key, logic [63:0] new_pte, output longint release_cycle);
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [31:0] status;
      leaf = key_leaf(key);
      pte = pt_read(leaf);
      if (!pte[3]) fail($sformatf("key %0d:%0h is not cached", key[38:36], key[35:0]));
      lock_pte(key, leaf);
      wait_lock("PTE change", status);
      if (status[1]) fail("PTE change: COMMAND_STATUS says the locked PTE named no frame");
      pte = pt_read(leaf);
      if (pte[3] || pte[4] || pte[47:12] != leaf_page[leaf])
        fail($sformatf("PTE change: PTE reads %016h under the lock", pte));
      pt_mem[leaf] = new_pte;
      if (new_pte[0] && !new_pte[2]) leaf_page[leaf] = new_pte[47:12];
      else leaf_page.delete(leaf);
      refresh_inflight();
      release_cycle = cycle;
      release_pte(key, "PTE change");
    endtask

    // Software locks a PTE, whatever it maps, and releases it with its mapping unchanged.
    static task relock_pte(logic [38:0] key);
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [31:0] status;
      leaf = key_leaf(key);
      if (leaf == '1) return;
      lock_pte(key, leaf);
      wait_lock("lock and release", status);
      pte = pt_read(leaf);
      if (!status[1] && (pte[3] || pte[4] || !leaf_page.exists(leaf) || pte[47:12] != leaf_page[leaf]))
        fail($sformatf("lock and release: PTE of %0d:%0h reads %016h after its frame was evicted", key[38:36],
                       key[35:0], pte));
      if (status[1] && (pte[3] || pte[4]))
        fail($sformatf("lock and release: PTE of %0d:%0h reads %016h, and the lock says it named no frame",
                       key[38:36], key[35:0], pte));
      pt_mem[leaf] = pte & ~64'h10;
      refresh_inflight();
      release_pte(key, "lock and release");
    endtask

    // DIRECTED MISSES
    static task miss_start(int core, logic [38:0] key, bit write, bit strict);
      int waited;
      waited = 0;
      while (dir_pending[core] || dir_busy[core]) begin
        @(negedge core_clk);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("core %0d: directed miss never started", core));
          return;
        end
      end
      dir_key[core] = key;
      dir_write[core] = write;
      dir_strict[core] = strict;
      dir_pending[core] = 1'b1;
      dir_rsp_cycle[core] = -1;
      dir_accept[core] = -1;
    endtask

    static task miss_wait(int core, int limit);
      int waited;
      waited = 0;
      while (dir_pending[core] || dir_busy[core]) begin
        @(negedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("core %0d: no response to its miss on %0d:%0h within %0d cycles", core, dir_key[core][38:36],
                         dir_key[core][35:0], limit));
          return;
        end
      end
    endtask

    static task miss(int core, logic [38:0] key, bit write);
      miss_start(core, key, write, 1'b0);
      miss_wait(core, 20000);
    endtask

    // Drop a key from a core's TLB; the notice rides on the core's next miss.
    static task forget(int core, logic [38:0] key, logic [38:0] carrier);
      tlb_drop_key(core, key, 1'b1);
      miss(core, carrier, 1'b0);
    endtask

    static function void dump_inflight();
      logic [44:0] leaf;
      int          shown;
      shown = 0;
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 8; t++) begin
          if (inf_valid[c][t] && shown < 12) begin
            leaf = key_leaf(inf_key[c][t]);
            $display("  in flight: core %0d tag %0d key %0d:%0h since cycle %0d, leaf %0h PTE %016h", c, t,
                     inf_key[c][t][38:36], inf_key[c][t][35:0], inf_accept[c][t], leaf, pt_read(leaf));
            shown++;
          end
        end
      end
      for (int t = 0; t < 64; t++) begin
        if (pto_valid[t]) $display("  page-table tag %0d outstanding for %0h since %0d%s", t, pto_addr[t], pto_due[t], pto_held[t] ? ", held" : "");
      end
      $display("  memory stop: %0d reads queued, %0d writes waiting for beats, %0d inbound credits", rd_count,
               wr_beat_queue.size(), stop_in_credits);
    endfunction

    static task wait_quiet(int limit);
      int waited;
      bit busy;
      waited = 0;
      do begin
        busy = inflight_total != 0 || wr_beat_queue.size() != 0 || rd_count != 0 || sd_wait_mask != 0;
        for (int c = 0; c < 8; c++) busy |= req_active[c] || dir_pending[c] || dir_busy[c];
        for (int c = 0; c < 8; c++) busy |= gen_on[c] && gen_budget[c] != 0;
        for (int t = 0; t < 64; t++) busy |= pto_valid[t];
        if (busy) begin
          @(negedge core_clk);
          waited++;
          if (waited > limit) begin
            fail($sformatf("traffic did not drain within %0d cycles (%0d misses in flight)", limit, inflight_total));
            dump_inflight();
            return;
          end
        end
      end while (busy);
    endtask

    // Wait until nothing moves at the memory and page-table ports for a while.
    static task wait_still(int still, int limit);
      int quiet;
      int waited;
      quiet = 0;
      waited = 0;
      while (quiet < still) begin
        @(negedge core_clk);
        waited++;
        if (pt_req_valid || mem_cmd_valid || mem_out_valid || mem_in_valid || rd_count != 0 || inflight_total != 0)
          quiet = 0;
        else quiet++;
        if (waited > limit) begin
          fail($sformatf("block still busy after %0d cycles", limit));
          return;
        end
      end
    endtask

    static task generators(int budget);
      for (int c = 0; c < 8; c++) begin
        gen_budget[c] = budget;
        gen_on[c] = pool_size[c] > 0;
      end
    endtask

    static task stop_generators();
      for (int c = 0; c < 8; c++) gen_on[c] = 1'b0;
    endtask

    static function void set_tlb_size(int size);
      for (int c = 0; c < 8; c++) tlb_size[c] = size;
    endfunction

    static function void model_speed(int pt_ready, int pt_min, int pt_max, int cmd_ready, int gap, int drain,
                                        int commit, int ack_lo, int ack_hi);
      pt_ready_pct = pt_ready;
      pt_latency_min = pt_min;
      pt_latency_max = pt_max;
      stop_cmd_ready_pct = cmd_ready;
      stop_gap_pct = gap;
      stop_drain_pct = drain;
      stop_commit_max = commit;
      ack_min = ack_lo;
      ack_max = ack_hi;
    endfunction

    static function logic [35:0] frame_of(logic [38:0] key);
      logic [63:0] pte;
      pte = pt_read(key_leaf(key));
      return pte[3] ? {16'd0, pte[31:12]} : '1;
    endfunction

    static function void init_state();
      cycle = 0;
      fab_cycle = 0;
      errors = 0;
      watchdog_cycles = 0;
      next_table = 36'h1_0000;
      next_data_page = 36'h20_0000;
      next_nc_page = 36'h80_0000;
      cfg_frame_count = 0;
      notices_on = 1'b1;
      gen_idle_pct = 0;
      gen_write_pct = -1;
      tlb_clock = 0;
      late_notices = 0;
      inflight_total = 0;
      accepts_total = 0;
      responses_total = 0;
      record_accepts = 1'b0;
      record_responses = 1'b0;
      latency_on = 1'b0;
      latency_max = 0;
      latency_sum = 0;
      latency_count = 0;
      overtaken_max = 0;
      stop_read_min = 0;
      stop_read_max = 0;
      stop_credit_delay = 0;
      rmap_writeback_err_pct = 0;
      rmap_writeback_errors = 0;
      port_gaps = 0;
      sd_wait_mask = '0;
      sd_frame = '0;
      sd_last_cycle = 1'b0;
      shootdowns_seen = 0;
      ack_driven = '0;
      spurious_ack = '0;
      idle_ack = '0;
      perr_final_on = 1'b0;
      perr_done_on = 1'b0;
      perr_on = 1'b0;
      perr_own_on = 1'b0;
      perr_addr = '0;
      perr_recent_next = 0;
      pt_reads = 0;
      pt_writes = 0;
      walk_reads = 0;
      walk_tag_top = -1;
      fill_starts = 0;
      evict_starts = 0;
      fill_tags_used = '0;
      pt_stall_pct = 0;
      pt_stall_length = 0;
      pt_stall_left = 0;
      sweep_on = 1'b0;
      sweep_key = '0;
      stop_seq = 0;
      stop_in_credits = 128;
      stop_out_outstanding = 0;
      stop_out_buffer = 0;
      rd_head = 0;
      rd_count = 0;
      rs_active = 1'b0;
      rs_beat = 0;
      rs_content = '0;
      rs_pmask = '0;
      rs_key = '0;
      stop_corrected_lanes = 0;
      stop_no_read_cycles = 0;
      stop_ordered_cycles = 0;
      stop_no_credit_cycles = 0;
      stop_full_out_cycles = 0;
      stop_poisoned_lanes = 0;
      fills_seen = 0;
      writebacks_seen = 0;
      pages_done = 0;
      revive_due = 1'b0;
      stop_hold_on = 1'b0;
      stop_hold_key = '0;
      case_name = "";
      case_current = "";
      case_errors_start = 0;
      case_start_cycle = 0;
      cases_run = 0;
      demand_pages = 0;
      core_low_edges = 0;
      core_high_edges = 0;
      fab_low_edges = 0;
      fab_high_edges = 0;
      core_models_in_reset = 1'b0;
      core_reset_seen = 1'b0;
      fab_reset_seen = 1'b0;
      for (int i = 0; i < 3; i++) rsp_kind_count[i] = 0;
      for (int i = 0; i < 4; i++) begin
        hold_on[i] = 1'b0;
        hold_addr[i] = '0;
        hold_hits[i] = 0;
        perr_recent_addr[i] = '0;
        perr_recent_until[i] = -1;
      end
      for (int t = 0; t < 64; t++) begin
        pto_valid[t] = 1'b0;
        pto_held[t] = 1'b0;
        pto_hold_slot[t] = -1;
      end
      for (int i = 0; i < WRITES_MAX; i++) wr_used[i] = 1'b0;
      for (int i = 0; i < 16; i++) inj_used[i] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        tlb_size[c] = 8;
        notice_valid[c] = 1'b0;
        notice_frame[c] = '0;
        req_active[c] = 1'b0;
        req_key[c] = '0;
        req_write[c] = 1'b0;
        req_tag[c] = 0;
        req_evict_valid[c] = 1'b0;
        req_evict_frame[c] = '0;
        req_strict[c] = 1'b0;
        req_directed[c] = 1'b0;
        dir_pending[c] = 1'b0;
        dir_busy[c] = 1'b0;
        dir_key[c] = '0;
        dir_write[c] = 1'b0;
        dir_strict[c] = 1'b0;
        dir_accept[c] = -1;
        dir_rsp_cycle[c] = -1;
        dir_pfn[c] = '0;
        dir_nc[c] = 1'b0;
        dir_fault[c] = 1'b0;
        gen_on[c] = 1'b0;
        gen_budget[c] = 0;
        gen_max_inflight[c] = 8;
        pool_size[c] = 0;
        pool_cursor[c] = 0;
        ack_due[c] = -1;
        root_window[c] = 1'b0;
        for (int i = 0; i < TLB_MAX; i++) begin
          tlb_valid[c][i] = 1'b0;
          tlb_stamp[c][i] = 0;
        end
        for (int t = 0; t < 8; t++) begin
          inf_valid[c][t] = 1'b0;
          inf_count[c][t] = 0;
        end
      end
      model_speed(100, 2, 8, 100, 0, 100, 16, 1, 8);

      ecc_setup();
      for (int i = 0; i < 512; i++) lane_scramble[i] = mix64(64'(i) * 64'h0000_0001_0000_0007 + 64'h5EED);

      table_ppn[36'd0] = 1'b1;
      void'(map_page(36'd0, RESET_VPN, leaf_pte(RESET_PAGE, 1'b1, 1'b1)));
      for (int s = 0; s < 8; s++) begin
        root_sw[s] = new_table();
        root_old[s] = root_sw[s];
      end

      d_miss_valid = '0;
      d_miss_ctx = '0;
      d_miss_vpn = '0;
      d_miss_tag = '0;
      d_miss_write = '0;
      d_evict_valid = '0;
      d_evict_frame = '0;
      d_sd_ack = '0;
      d_pt_ready = 1'b0;
      d_pt_rsp_valid = 1'b0;
      d_pt_rsp_tag = '0;
      d_pt_rsp_rdata = '0;
      d_pt_rsp_err = 1'b0;
      d_cmd_ready = 1'b0;
      d_in_valid = 1'b0;
      d_in_data = '0;
      d_in_ecc = '0;
      d_out_credit = 1'b0;
    endfunction

    // PAGE SETUP
    static function logic [38:0] add_page(int ctx, logic [35:0] vpn, bit writable);
      logic [44:0] leaf;
      leaf = map_page(root_sw[ctx], vpn, leaf_pte(new_data_page(), writable, 1'b0));
      leaf_key[leaf] = make_key(ctx, vpn);
      return make_key(ctx, vpn);
    endfunction

    static function logic [38:0] add_nc_page(int ctx, logic [35:0] vpn);
      void'(map_page(root_sw[ctx], vpn, leaf_pte(new_nc_page(), 1'b1, 1'b1)));
      return make_key(ctx, vpn);
    endfunction

    static function void pool_add(int core, logic [38:0] key, bit write);
      pool_key[core][pool_size[core]] = key;
      pool_write[core][pool_size[core]] = write;
      pool_size[core]++;
    endfunction

    // Block-owned PTE state is cleared by software after a core reset, because the block lost its locks and frames.
    static function void clear_block_state_in_tables();
      foreach (leaf_page[leaf]) begin
        logic [63:0] pte;
        pte = pt_read(leaf);
        pte[4:3] = 2'b00;
        pte[47:12] = leaf_page[leaf];
        pt_mem[leaf] = pte;
      end
    endfunction

    static task power_on();
      core_rst_level = 1'b0;
      fab_rst_level = 1'b0;
      core_cycles(10);
      fab_rst_level = 1'b1;
      core_rst_level = 1'b1;
      core_cycles(2);
    endtask

    // Counts and logs that the cases read, emptied with the block's own counters at a core-domain reset.
    static function void clear_counts();
      fills_seen = 0;
      writebacks_seen = 0;
      shootdowns_seen = 0;
      shootdowns_of.delete();
      shootdown_mask_of.delete();
      shootdown_cycle_of.delete();
      fills_of.delete();
      reads_commanded.delete();
      walk_reads_of.delete();
      walk_read_cycle.delete();
      evict_final_cycle.delete();
      evict_read_cycle.delete();
      log_addr.delete();
      log_tag.delete();
      log_data.delete();
      log_cycle.delete();
    endfunction

    static task restart(int frame_count, int low, int high, bit enable);
      stop_generators();
      core_rst_level = 1'b0;
      core_cycles(6);
      clear_block_state_in_tables();
      core_rst_level = 1'b1;
      core_cycles(2);
      sw_init(frame_count, low, high, enable, 8'hFF);
    endtask

    static task read_counter(logic [11:0] address, output int value);
      logic [31:0] data;
      reg_read(address, data);
      value = data;
    endtask

    static task check_counters(string what);
      int fills;
      int writebacks;
      int shootdowns;
      int evictions;
      read_counter(REG_FILLS, fills);
      read_counter(REG_WRITEBACKS, writebacks);
      read_counter(REG_SHOOTDOWNS, shootdowns);
      read_counter(REG_EVICTIONS, evictions);
      if (evictions < writebacks_seen)
        fail($sformatf("%s: EVICTIONS reads %0d, fewer than the %0d writebacks seen", what, evictions, writebacks_seen));
      if (fills != fills_seen) fail($sformatf("%s: FILLS reads %0d, %0d fills seen", what, fills, fills_seen));
      if (writebacks != writebacks_seen)
        fail($sformatf("%s: WRITEBACKS reads %0d, %0d writebacks seen", what, writebacks, writebacks_seen));
      if (shootdowns != shootdowns_seen)
        fail($sformatf("%s: SHOOTDOWNS reads %0d, %0d shootdowns seen", what, shootdowns, shootdowns_seen));
    endtask

    // PAGE RATE AT THE STATED STOP LATENCIES
    // Reads answered 120 cycles after the command and outbound credits returned 26 cycles after the beat, with
    // eight cores writing to pages that mostly miss, so that every fill pairs with the writeback of a dirty frame.
    static function void page_rate_setup(logic [35:0] vpn_base);
      model_speed(100, 3, 3, 100, 0, 100, 16, 1, 6);
      stop_read_min = 120;
      stop_read_max = 120;
      stop_credit_delay = 26;
      for (int c = 0; c < 8; c++) begin
        pool_size[c] = 0;
        pool_cursor[c] = 0;
        for (int j = 0; j < 24; j++) pool_add(c, add_page(c, vpn_base + 36'(c * 'h1000 + j * 'h21), 1'b1), 1'b1);
      end
      set_tlb_size(2);
    endfunction

    // Cycles a page, fills and writebacks together, over a window that starts skip pages after the first writeback.
    static task page_rate(string what, int skip, int window, int limit, output real rate);
      longint idle [4];
      longint first;
      longint last;
      int     start;
      int     fills;
      int     writebacks;
      int     waited;
      rate = 0.0;
      waited = 0;
      while (writebacks_seen == 0 && waited < limit) begin
        core_cycles(1);
        waited++;
      end
      start = pages_done + skip;
      while (pages_done < start && waited < limit) begin
        core_cycles(1);
        waited++;
      end
      idle[0] = stop_no_read_cycles;
      idle[1] = stop_ordered_cycles;
      idle[2] = stop_no_credit_cycles;
      idle[3] = stop_full_out_cycles;
      fills = fills_seen;
      writebacks = writebacks_seen;
      while (pages_done < start + window + 1 && waited < limit) begin
        core_cycles(1);
        waited++;
      end
      if (pages_done < start + window + 1) begin
        fail($sformatf("%s: only %0d pages moved in %0d cycles", what, pages_done, waited));
        return;
      end
      first = page_done_cycle[start];
      last = page_done_cycle[start + window];
      rate = real'(last - first) / real'(window);
      $display("%s: pages %0d to %0d of the run (%0d fills, %0d writebacks) completed at cycles %0d and %0d, %0.1f cycles a page",
               what, start + 1, start + window + 1, fills_seen - fills, writebacks_seen - writebacks, first, last, rate);
      $display("%s: over the window the stop had no read to serve in %0d cycles, held a read behind a write in %0d, had no inbound credit in %0d; the block had no outbound credit in %0d",
               what, stop_no_read_cycles - idle[0], stop_ordered_cycles - idle[1], stop_no_credit_cycles - idle[2],
               stop_full_out_cycles - idle[3]);
    endtask

    // WORKLOAD: SUSTAINED FILLS AND WRITEBACKS
    static task test_workload();
      real rate;
      watchdog_cycles = 120000;
      page_rate_setup(36'h2_0000);
      power_on();
      sw_init(40, 8, 24, 1'b1, 8'hFF);
      generators(-1);
      page_rate("workload", 32, 128, 80000, rate);
      $display("FIGURE page_cycles %0d", int'($ceil(rate)));

      core_cycles(2000);
      stop_generators();
      wait_quiet(30000);
      wait_still(400, 30000);
      $display("workload: %0d fills, %0d writebacks, %0d shootdowns, %0d misses answered", fills_seen, writebacks_seen,
               shootdowns_seen, responses_total);
      if (writebacks_seen < 16) fail("workload: too few writebacks for a mix");
      if (fill_tags_used != 4'hF)
        fail($sformatf("workload: fills marked PTEs with tags 32 to 35 of mask %b only, never four fills at once",
                       fill_tags_used));
      check_counters("workload");

      // clean evictions while the page-table path stops for a while now and then, so that both halves of the
      // evictor ask for it at once
      pt_stall_pct = 2;
      pt_stall_length = 40;
      gen_write_pct = 0;
      generators(12);
      wait_quiet(30000);
      wait_still(200, 20000);
      check_counters("workload, clean evictions");
    endtask

    // HITS: PTE-CACHE HITS TO CACHED PAGES ON EVERY PORT
    static task hit_stream(string figure, int limit);
      int     hits_before;
      int     walks_before;
      int     hits_after;
      int     walks_after;
      int     waited;
      longint span;
      read_counter(REG_HITS, hits_before);
      read_counter(REG_WALKS, walks_before);
      response_cycles.delete();
      port_gaps = 0;
      record_responses = 1'b1;
      generators(140);
      waited = 0;
      while (response_cycles.size() < 1025 && waited < 40000) begin
        core_cycles(1);
        waited++;
      end
      if (response_cycles.size() < 1025) begin
        fail($sformatf("%s: only %0d responses", figure, response_cycles.size()));
        return;
      end
      span = response_cycles[1024] - response_cycles[0];
      $display("%s: a port had no miss to present in %0d port-cycles of the window", figure, port_gaps);
      $display("FIGURE %s %0d", figure, span);
      if (limit > 0 && span > limit)
        fail($sformatf("%s: 1025 responses took %0d cycles, not one a cycle", figure, span));
      wait_quiet(40000);
      record_responses = 1'b0;
      read_counter(REG_HITS, hits_after);
      read_counter(REG_WALKS, walks_after);
      $display("%s: HITS +%0d, WALKS +%0d over %0d responses", figure, hits_after - hits_before,
               walks_after - walks_before, response_cycles.size());
      if (hits_after - hits_before + walks_after - walks_before < response_cycles.size())
        fail($sformatf("%s: HITS and WALKS count fewer misses than were answered", figure));
    endtask

    static task test_hits();
      logic [38:0] key;
      longint      latency;
      int          frames_seen [int];
      int          sweeps;
      int          evictions;
      int          waited;
      watchdog_cycles = 140000;
      model_speed(100, 2, 6, 100, 0, 100, 8, 1, 4);
      for (int c = 0; c < 8; c++) begin
        for (int j = 0; j < 64; j++) pool_add(c, add_page(c, hit_vpn(c, j), 1'b1), 1'b0);
      end
      set_tlb_size(32);
      gen_write_pct = 0;
      power_on();
      sw_init(576, 16, 64, 1'b1, 8'hFF);

      generators(64);
      wait_quiet(120000);
      if (fills_seen != 512) fail($sformatf("hits: %0d fills for 512 pages", fills_seen));
      foreach (fill_frames_in_order[i]) frames_seen[fill_frames_in_order[i]] = 1;
      for (int f = 0; f < 512; f++) begin
        if (!frames_seen.exists(f)) begin
          fail($sformatf("hits: frame %0d was not among the first 512 filled (frames go in hand order)", f));
          break;
        end
      end
      generators(64);
      wait_quiet(20000);
      wait_still(60, 20000);

      key = pool_key[0][pool_cursor[0]];
      if (tlb_index.exists({3'd0, key})) fail("hits: lone-hit page is still in the TLB");
      miss_start(0, key, 1'b0, 1'b0);
      miss_wait(0, 2000);
      latency = dir_rsp_cycle[0] - dir_accept[0];
      $display("hits: lone hit answered %0d cycles after the handshake", latency);
      $display("FIGURE hit_latency %0d", latency);
      core_cycles(20);

      hit_stream("hit_cycles", 1075);

      // every one of the 512 frames held by a core, then a sweep over all of them: each must show residence bits,
      // so the only eviction is the forced one, through a shootdown
      set_tlb_size(64);
      for (int j = 0; j < 64; j++) begin
        for (int c = 0; c < 8; c++) begin
          if (!tlb_index.exists({c[2:0], pool_key[c][j]})) miss_start(c, pool_key[c][j], 1'b0, 1'b0);
        end
      end
      for (int c = 0; c < 8; c++) miss_wait(c, 4000);
      wait_quiet(4000);
      for (int f = 0; f < 512; f++) begin
        if (holders_of(f) != 1) begin
          fail($sformatf("hits: frame %0d is held by %0d cores before the sweep", f, holders_of(f)));
          break;
        end
      end

      // Core c drops frame 303 with a notice, so the sweep must evict it first and without a shootdown. The high
      // mark of 256 lies above the 64 frames still queued.
      sweeps = shootdowns_seen;
      evictions = evict_starts;
      notices_on = 1'b1;
      for (int c = 0; c < 8; c++) begin
        for (int j = 0; j < 64; j++) begin
          if (frame_of(pool_key[c][j]) == 36'd303 && tlb_index.exists({c[2:0], pool_key[c][j]})) begin
            key = pool_key[c][j];
            tlb_drop_key(c, key, 1'b1);
            miss(c, add_nc_page(c, 36'h7_F300), 1'b0);
          end
        end
      end
      wait_quiet(4000);
      if (holders_of(303) != 0) fail("hits: frame 303 is still held after its notice");
      reg_write(REG_WATER_MARKS, {7'd0, 9'd256, 7'd0, 9'd255});
      waited = 0;
      while (evict_starts == evictions && waited < 20000) begin
        core_cycles(1);
        waited++;
      end
      if (evict_starts == evictions || evict_last_frame != 20'd303 || shootdowns_seen != sweeps)
        fail($sformatf("hits: the first eviction took frame %0d after %0d shootdowns, expected frame 303 without one",
                       evict_starts == evictions ? -1 : int'(evict_last_frame), shootdowns_seen - sweeps));
      evictions = evict_starts;
      waited = 0;
      while (shootdowns_seen == sweeps && waited < 20000) begin
        core_cycles(1);
        waited++;
      end
      if (shootdowns_seen == sweeps) fail("hits: no forced eviction after a sweep over held frames");
      reg_write(REG_CONTROL, 32'h0);
      wait_quiet(10000);
      wait_still(200, 10000);
      if (evict_starts - evictions != shootdowns_seen - sweeps)
        fail($sformatf("hits: %0d evictions and %0d shootdowns in the sweep over held frames", evict_starts - evictions,
                       shootdowns_seen - sweeps));
      check_counters("hits");
    endtask

    // RATES: WALK-HEAVY ACCEPTANCE AND HITS ON SCATTERED FRAMES
    static task test_rates();
      int          perm [4096];
      int          swap;
      int          pick;
      int          waited;
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [35:0] page;
      logic [35:0] vpn;
      int          frame;
      longint      span;
      watchdog_cycles = 60000;
      model_speed(100, 2, 6, 100, 0, 100, 8, 1, 4);
      for (int i = 0; i < 4096; i++) perm[i] = i;
      for (int i = 4095; i > 0; i--) begin
        pick = rnd(i + 1);
        swap = perm[i];
        perm[i] = perm[pick];
        perm[pick] = swap;
      end
      for (int c = 0; c < 8; c++) begin
        for (int j = 0; j < 576; j++) pool_add(c, add_page(c, hit_vpn(c, j), 1'b1), 1'b0);
      end
      set_tlb_size(32);
      gen_write_pct = 0;
      power_on();
      sw_init(8192, 16, 64, 1'b0, 8'hFF);

      // Pages left cached by earlier operation: PTE with VC, reverse-map entry in memory, frame data. The first 512
      // pages of each core sit in frames in hand order, the last 64 in scattered frames above them.
      for (int c = 0; c < 8; c++) begin
        for (int j = 0; j < 576; j++) begin
          vpn = hit_vpn(c, j);
          leaf = key_leaf(make_key(c, vpn));
          page = leaf_page[leaf];
          frame = j < 512 ? c * 512 + j : 4096 + perm[c * 64 + j - 512];
          pte = pt_read(leaf);
          pte[3] = 1'b1;
          pte[47:12] = 36'(frame);
          pt_mem[leaf] = pte;
          pt_mem[RMAP_BASE + 45'(2 * frame)] = {1'b1, vpn[35:9], page};
          pt_mem[RMAP_BASE + 45'(2 * frame + 1)] = {7'd0, 1'b0, 8'd0, 3'(c), leaf};
          stop_mem[{1'b1, 16'd0, 20'(frame)}] = make_content(page, 19'd0);
          frame_live[20'(frame)] = 1'b1;
          frame_page[20'(frame)] = page;
        end
      end

      // DR-9: every core steps through 512 cached pages of its own, so every miss walks
      for (int c = 0; c < 8; c++) pool_size[c] = 512;
      accept_cycles.delete();
      record_accepts = 1'b1;
      generators(48);
      waited = 0;
      while (accept_cycles.size() < 320 && waited < 20000) begin
        core_cycles(1);
        waited++;
      end
      if (accept_cycles.size() < 320) begin
        fail($sformatf("rates: only %0d misses accepted in the walk-heavy stream", accept_cycles.size()));
        return;
      end
      span = accept_cycles[319] - accept_cycles[64];
      $display("rates: walk-heavy stream accepts 255 misses in %0d cycles (%0.3f a cycle)", span,
               255.0 / real'(span));
      $display("FIGURE walk_accepts_per_kcycle %0d", 255000 / span);
      wait_quiet(30000);
      record_accepts = 1'b0;

      // DR-10: 512 PTE-cache hits on pages in scattered frames
      for (int c = 0; c < 8; c++) begin
        for (int j = 0; j < 64; j++) pool_key[c][j] = pool_key[c][512 + j];
        pool_size[c] = 64;
        pool_cursor[c] = 0;
      end
      generators(64);
      wait_quiet(30000);
      hit_stream("scattered_hit_cycles", 0);
    endtask

    // Two fabric-register reads with the second address phase in the first data phase.
    static task ahb_busy_write(logic [11:0] address, logic [31:0] data);
      logic [31:0] rdata;
      bit          error;
      ahb_op_kind = 1;
      ahb_transfer(1'b1, address, data, 3'd2, 1'b0, rdata, error);
      ahb_op_kind = 0;
      if (error) fail("BUSY transfer not answered with a zero-wait OKAY");
    endtask

    // Two fabric-register reads with the second address phase in the first data phase.
    static task ahb_read_pair(logic [11:0] first, logic [11:0] second, output logic [31:0] data_first,
                              output logic [31:0] data_second);
      bit error;
      ahb_op_second = second;
      ahb_op_kind = 2;
      ahb_transfer(1'b0, first, '0, 3'd2, 1'b0, data_first, error);
      ahb_op_kind = 0;
      data_second = ahb_op_rdata_second;
      if (error) fail("pipelined read answered ERROR");
    endtask

    static task check_rw(logic [11:0] address, logic [31:0] mask, logic [31:0] restore);
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'hFFFF_FFFF, mask, "read-write mask");
      reg_write(address, 32'h0);
      reg_expect(address, 32'hFFFF_FFFF, 32'h0, "read-write zero");
      reg_write(address, restore);
    endtask

    static task test_regs();
      logic [11:0] unmapped [12];
      logic [31:0] first;
      logic [31:0] second;
      logic [38:0] key;
      logic [38:0] other;
      logic [35:0] new_root;
      logic [31:0] status;
      int          value;
      longint      release_cycle;
      logic [63:0] pte;
      logic [38:0] kept [3];
      int          release_order [3];
      watchdog_cycles = 40000;
      release_order = '{1, 2, 0};
      unmapped = '{12'h00C, 12'h010, 12'h0FC, 12'h118, 12'h11C, 12'h138, 12'h13C, 12'h190, 12'h1DC, 12'h1E0,
                   12'h200, 12'hFFC};
      power_on();

      // core domain held in reset: fabric registers answer, core registers give ERROR
      core_rst_level = 1'b0;
      core_cycles(8);
      reg_expect(REG_ID, '1, 32'h0DCC_0100, "ID during core reset");
      reg_expect(REG_STATUS, 32'h1, 32'h0, "STATUS during core reset");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      reg_expect(REG_IRQ_ENABLE, '1, 32'h1, "IRQ_ENABLE during core reset");
      reg_expect_error(1'b0, REG_FRAME_COUNT, 3'd2, "core register during core reset");
      reg_expect_error(1'b1, REG_CONTROL, 3'd2, "core register during core reset");
      core_rst_level = 1'b1;
      core_cycles(4);
      wait_init();
      reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS after core reset");
      reg_expect(REG_IRQ_ENABLE, '1, 32'h1, "IRQ_ENABLE kept over a core reset");
      reg_expect(REG_CONTROL, '1, 32'h0, "CONTROL after reset");
      reg_expect(REG_WATER_MARKS, '1, 32'h0040_0010, "WATER_MARKS after reset");
      reg_expect(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after reset");
      reg_expect(REG_COMMAND_STATUS, '1, 32'h0, "COMMAND_STATUS after reset");
      reg_expect(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after reset");
      reg_expect(REG_ECC_LOG, '1, 32'h0, "ECC_LOG after reset");
      for (logic [11:0] a = REG_HITS; a <= REG_CLEARS_DROPPED; a += 4) reg_expect(a, '1, 32'h0, "counter after reset");
      for (int s = 0; s < 8; s++) begin
        reg_expect(REG_ROOT_LO + 12'(8 * s), '1, 32'h0, "ROOT_LO after reset");
        reg_expect(REG_ROOT_HI + 12'(8 * s), '1, 32'h0, "ROOT_HI after reset");
      end

      // masks of read-write registers
      check_rw(REG_IRQ_ENABLE, 32'h1, 32'h0);
      check_rw(REG_FRAME_COUNT, 32'h1F_FFFF, 32'h0);
      check_rw(REG_CONTROL, 32'h1, 32'h0);
      check_rw(REG_RMAP_BASE_LO, 32'hFFFF_FFFF, 32'h0);
      check_rw(REG_RMAP_BASE_HI, 32'h1FFF, 32'h0);
      check_rw(REG_WATER_MARKS, 32'h01FF_01FF, 32'h0040_0010);
      check_rw(REG_INV_VPN_LO, 32'hFFFF_FFFF, 32'h0);
      check_rw(REG_INV_VPN_HI, 32'h70F, 32'h0);
      check_rw(REG_LOCK_PTE_LO, 32'hFFFF_FFFF, 32'h0);
      check_rw(REG_LOCK_PTE_HI, 32'h1FFF, 32'h0);
      check_rw(REG_ROOT_LO + 12'h18, 32'hFFFF_FFFF, 32'h0);
      check_rw(REG_ROOT_HI + 12'h18, 32'hF, 32'h0);

      // each write reaches its own register only
      reg_write(REG_WATER_MARKS, 32'h0123_0045);
      reg_write(REG_FRAME_COUNT, 32'h000A_5A5A);
      reg_write(REG_RMAP_BASE_LO, 32'h1234_5678);
      reg_write(REG_RMAP_BASE_HI, 32'h0000_0ABC);
      reg_write(REG_INV_VPN_LO, 32'h89AB_CDEF);
      reg_write(REG_INV_VPN_HI, 32'h0000_0509);
      reg_write(REG_LOCK_PTE_LO, 32'h000C_3A96);
      reg_write(REG_LOCK_PTE_HI, 32'h0000_1ABD);
      reg_write(REG_ROOT_LO + 12'h18, 32'h1357_9BDF);
      reg_write(REG_ROOT_HI + 12'h18, 32'h0000_0006);
      reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_HITS, 32'hFFFF_FFFF);
      reg_expect(REG_WATER_MARKS, '1, 32'h0123_0045, "WATER_MARKS after writes to other registers");
      reg_expect(REG_FRAME_COUNT, '1, 32'h000A_5A5A, "FRAME_COUNT after writes to other registers");
      reg_expect(REG_RMAP_BASE_LO, '1, 32'h1234_5678, "RMAP_BASE_LO after writes to other registers");
      reg_expect(REG_RMAP_BASE_HI, '1, 32'h0000_0ABC, "RMAP_BASE_HI after writes to other registers");
      reg_expect(REG_INV_VPN_LO, '1, 32'h89AB_CDEF, "INV_VPN_LO after writes to other registers");
      reg_expect(REG_INV_VPN_HI, '1, 32'h0000_0509, "INV_VPN_HI after writes to other registers");
      reg_expect(REG_LOCK_PTE_LO, '1, 32'h000C_3A96, "LOCK_PTE_LO after writes to other registers");
      reg_expect(REG_LOCK_PTE_HI, '1, 32'h0000_1ABD, "LOCK_PTE_HI after writes to other registers");
      reg_expect(REG_LOCK_PTE_HI, '1, 32'h0000_1ABD, "LOCK_PTE_HI after a read of itself");
      reg_expect(REG_ROOT_LO + 12'h18, '1, 32'h1357_9BDF, "ROOT_LO after writes to other registers");
      reg_expect(REG_ROOT_HI + 12'h18, '1, 32'h0000_0006, "ROOT_HI after writes to other registers");
      reg_expect(REG_CONTROL, '1, 32'h0, "CONTROL after writes to other registers");
      reg_write(REG_WATER_MARKS, 32'h0040_0010);
      reg_write(REG_FRAME_COUNT, 32'h0);
      reg_write(REG_RMAP_BASE_LO, 32'h0);
      reg_write(REG_RMAP_BASE_HI, 32'h0);
      reg_write(REG_INV_VPN_LO, 32'h0);
      reg_write(REG_INV_VPN_HI, 32'h0);
      reg_write(REG_LOCK_PTE_LO, 32'h0);
      reg_write(REG_LOCK_PTE_HI, 32'h0);
      reg_write(REG_ROOT_LO + 12'h18, 32'h0);
      reg_write(REG_ROOT_HI + 12'h18, 32'h0);

      // read-only registers ignore writes
      reg_write(REG_ID, 32'h1234_5678);
      reg_expect(REG_ID, '1, 32'h0DCC_0100, "ID after a write");
      reg_write(REG_STATUS, 32'h0);
      reg_expect(REG_STATUS, 32'h1, 32'h1, "STATUS after a write");
      reg_write(REG_INIT_STATUS, 32'h0);
      reg_expect(REG_INIT_STATUS, 32'h1, 32'h1, "INIT_STATUS after a write");
      reg_write(REG_ECC_LOG, 32'hFFFF_FFFF);
      reg_expect(REG_ECC_LOG, '1, 32'h0, "ECC_LOG after a write");

      // unmapped offsets and sizes other than 32 bits
      reg_write(REG_IRQ_ENABLE, 32'h0);
      reg_write(REG_FRAME_COUNT, 32'h5);
      foreach (unmapped[i]) begin
        reg_expect_error(1'b0, unmapped[i], 3'd2, "unmapped read");
        reg_expect_error(1'b1, unmapped[i], 3'd2, "unmapped write");
      end
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        reg_expect_error(1'b0, REG_ID, 3'(size), "fabric read of a bad size");
        reg_expect_error(1'b1, REG_IRQ_ENABLE, 3'(size), "fabric write of a bad size");
        reg_expect_error(1'b1, REG_FRAME_COUNT, 3'(size), "core write of a bad size");
      end
      reg_expect(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after refused writes");
      reg_expect(REG_FRAME_COUNT, '1, 32'h5, "FRAME_COUNT after refused writes");
      ahb_busy_write(REG_IRQ_ENABLE, 32'h1);
      reg_expect(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after a BUSY transfer");
      ahb_read_pair(REG_ID, REG_STATUS, first, second);
      if (first != 32'h0DCC_0100 || second[0] != 1'b1)
        fail($sformatf("pipelined fabric reads gave %08h and %08h", first, second));

      // counters count and clear on a write
      key = add_nc_page(2, 36'h3_3301);
      sw_init(8, 1, 2, 1'b1, 8'hFF);
      miss(0, key, 1'b0);
      miss(1, key, 1'b0);
      read_counter(REG_WALKS, value);
      if (value < 1) fail("WALKS did not count the walk");
      read_counter(REG_HITS, value);
      if (value < 1) fail("HITS did not count the PTE-cache hit");
      reg_write(REG_WALKS, 32'h55);
      reg_write(REG_HITS, 32'h0);
      reg_expect(REG_WALKS, '1, 32'h0, "WALKS after a write");
      reg_expect(REG_HITS, '1, 32'h0, "HITS after a write");

      // a root commits on the ROOT_HI write only
      key = add_nc_page(4, 36'h4_4402);
      new_root = new_table() + 36'h1_0000_0000;
      table_ppn[new_root] = 1'b1;
      other = make_key(4, 36'h4_4402);
      void'(map_page(new_root, 36'h4_4402, leaf_pte(new_nc_page(), 1'b1, 1'b1)));
      reg_write(REG_ROOT_LO + 12'h20, new_root[31:0]);
      miss_start(2, key, 1'b0, 1'b1);
      miss_wait(2, 3000);
      set_root(4, new_root);
      invalidate_key(other);
      miss_start(3, other, 1'b0, 1'b1);
      miss_wait(3, 3000);

      // PTE lock of a PTE with VC clear: nothing is written, bit 1 is set, and a miss on the key waits for command 4
      key = add_page(5, 36'h5_5503, 1'b1);
      other = add_page(5, 36'h5_5604, 1'b1);
      pte = pt_read(key_leaf(key));
      lock_pte(key, key_leaf(key));
      wait_lock("lock of an uncached PTE", status);
      if (status[3:0] != 4'b0110)
        fail($sformatf("lock of an uncached PTE: COMMAND_STATUS reads %08h, expected bits 3:0 at 0110", status));
      miss_start(4, key, 1'b1, 1'b0);
      core_cycles(300);
      if (!dir_busy[4]) fail("lock of an uncached PTE: a miss on the key was answered before command 4");
      if (pt_read(key_leaf(key)) != pte)
        fail($sformatf("lock of an uncached PTE: the PTE was written (%016h over %016h)", pt_read(key_leaf(key)), pte));
      release_pte(key, "lock of an uncached PTE");
      miss_wait(4, 3000);

      // command 3 while the lock is busy, and again while it is held, is ignored
      miss(5, other, 1'b1);
      lock_pte(key, key_leaf(key));
      reg_write(REG_INV_COMMAND, 32'd3);
      wait_lock("lock while busy", status);
      if (status[1]) fail("lock while busy: COMMAND_STATUS says the cached PTE named no frame");
      lock_pte(other, key_leaf(other));
      core_cycles(300);
      if (frame_of(other) == '1) fail("a command 3 issued while a lock was held was carried out");
      reg_expect(REG_COMMAND_STATUS, 32'h7, 32'h4, "lock while held");
      pt_mem[key_leaf(key)] = pt_read(key_leaf(key)) & ~64'h10;
      refresh_inflight();
      release_pte(key, "lock while busy");
      core_cycles(300);
      reg_expect(REG_COMMAND_STATUS, 32'h7, 32'h0, "ignored lock commands");
      if (frame_of(other) == '1) fail("a command 3 issued while the lock was busy was carried out later");
      miss(4, key, 1'b0);
      wait_quiet(5000);

      // a kept lock is released by its own {slot, vpn} only, not by the slot with bit 1 inverted
      kept[0] = add_page(6, 36'h6_6101, 1'b1);
      kept[1] = add_page(3, 36'h6_6212, 1'b1);
      kept[2] = add_page(7, 36'h6_6323, 1'b1);
      for (int i = 0; i < 3; i++) miss(i, kept[i], 1'b0);
      foreach (release_order[r]) begin
        int i;
        i = release_order[r];
        lock_pte(kept[i], key_leaf(kept[i]));
        wait_lock("kept lock", status);
        if (frame_of(kept[i]) != '1) fail($sformatf("kept lock %0d: the page is still cached", i));
        pt_mem[key_leaf(kept[i])] = pt_read(key_leaf(kept[i])) & ~64'h10;
        refresh_inflight();
        miss_start(i, kept[i], 1'b0, 1'b0);
        core_cycles(200);
        set_inv_key(kept[i] ^ {3'b010, 36'd0});
        reg_write(REG_INV_COMMAND, 32'd4);
        core_cycles(300);
        if (!dir_busy[i] || pt_read(key_leaf(kept[i])) != leaf_pte(leaf_page[key_leaf(kept[i])], 1'b1, 1'b0))
          fail($sformatf("kept lock %0d: the page was filled again before the release of its own key", i));
        reg_expect(REG_COMMAND_STATUS, 32'h4, 32'h4, "kept lock after the release of another key");
        release_pte(kept[i], "kept lock");
        miss_wait(i, 3000);
      end
      wait_quiet(5000);
    endtask

    // RV-8: pt_rsp_err on the PTE read of command 3 (variant 0) and on the PU write of its eviction, after a
    // shootdown of core 0 (variant 1) or with no core holding the frame (variant 2). Bit 3 rises and bit 0 falls,
    // the lock is kept with the PTE as the error left it until command 4, and the next command 3 clears bit 3.
    // The error ends the eviction before the frame is freed, so the frame keeps its page: the miss after command 4
    // is answered with it, and in variant 1 core 0's store is read back and written back by the next lock.
    static task rv8_case();
      logic [38:0] v;
      logic [38:0] carrier;
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [31:0] status;
      logic [35:0] frame;
      int          shootdowns;
      int          writebacks;
      logic [35:0] page;
      model_speed(100, 2, 6, 100, 0, 100, 8, 2, 10);
      set_tlb_size(8);
      notices_on = 1'b1;

      // variants: error on the PTE read, on the PU write after a shootdown, on the PU write of a frame no core holds
      for (int variant = 0; variant < 3; variant++) begin
        restart(8, 1, 2, 1'b1);
        clear_counts();
        v = add_page(5, 36'h5_8800 + 36'(variant), 1'b1);
        carrier = add_nc_page(5, 36'h5_8900 + 36'(variant));
        leaf = key_leaf(v);
        page = leaf_page[leaf];
        miss(0, v, variant == 1);
        frame = frame_of(v);
        if (variant == 2) forget(0, v, carrier);
        writebacks = writebacks_of.exists(page) ? writebacks_of[page] : 0;
        shootdowns = shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0;
        pte = pt_read(leaf);
        own_error(leaf, variant != 0, variant == 0 ? 32 : 41);
        lock_pte(v, leaf);
        wait_command("RV-8", status);
        if (perr_own_cycle < 0) fail($sformatf("RV-8 variant %0d: the command's failing PTE access was never taken", variant));
        perr_own_on = 1'b0;
        if ((status[3:0] & (variant == 0 ? 4'b1101 : 4'b1111)) != 4'b1100)
          fail($sformatf("RV-8 variant %0d: COMMAND_STATUS reads %08h after the page-table error, expected bit 3 and bit 2 set, bit 0 clear%s",
                         variant, status, variant == 0 ? "" : " and bit 1 clear"));
        if (pt_read(leaf) != pte)
          fail($sformatf("RV-8 variant %0d: the PTE reads %016h after the error, was %016h", variant, pt_read(leaf), pte));
        if (variant == 1 && (shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0) == shootdowns)
          fail($sformatf("RV-8 variant 1: the eviction of frame %0h sent no shootdown to core 0", frame));
        if (variant == 2 && (shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0) != shootdowns)
          fail($sformatf("RV-8 variant 2: frame %0h was shot down, although no core held it", frame));
        miss_start(1, v, 1'b0, 1'b0);
        core_cycles(300);
        if (!dir_busy[1]) fail($sformatf("RV-8 variant %0d: a miss on the PTE was answered at cycle %0d before command 4",
                                         variant, dir_rsp_cycle[1]));
        reg_expect(REG_COMMAND_STATUS, 32'hD, 32'hC, $sformatf("RV-8 variant %0d: lock kept after the error", variant));
        release_pte(v, "RV-8");
        miss_wait(1, 3000);

        // the response check also requires the frame to hold the page's latest data
        if (dir_fault[1] || dir_nc[1] || dir_pfn[1] != frame)
          fail($sformatf("RV-8 variant %0d: the miss after command 4 answered fault=%0d nc=%0d pfn=%0h, the PTE names frame %0h",
                         variant, dir_fault[1], dir_nc[1], dir_pfn[1], frame));
        if (variant == 1 && (writebacks_of.exists(page) ? writebacks_of[page] : 0) != writebacks)
          fail($sformatf("RV-8 variant 1: page %0h was written back by the eviction that the error ended", page));

        // the next command 3 clears bit 3 and evicts the page, writing core 0's store back in variant 1
        lock_pte(v, leaf);
        wait_lock("RV-8, next lock", status);
        if (status[1]) fail($sformatf("RV-8 variant %0d: the next lock says the cached PTE named no frame", variant));
        pte = pt_read(leaf);
        if (pte[3] || pte[4] || pte[47:12] != leaf_page[leaf])
          fail($sformatf("RV-8 variant %0d: the PTE reads %016h after the next lock", variant, pte));
        if (variant == 1 && (writebacks_of.exists(page) ? writebacks_of[page] : 0) != writebacks + 1)
          fail($sformatf("RV-8 variant 1: the next lock wrote page %0h back %0d times, expected once", page,
                         (writebacks_of.exists(page) ? writebacks_of[page] : 0) - writebacks));
        release_pte(v, "RV-8, next lock");
        wait_quiet(5000);
      end
    endtask

    // RV-16: command 4 on the key while command 3 is busy behind a slow shootdown only invalidates, so the lock is
    // still taken and held. INV_VPN is then written with another key, and command 4 on that key does not release it.
    static task rv16_case();
      logic [38:0] k;
      logic [38:0] other;
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [31:0] status;
      model_speed(100, 2, 6, 100, 0, 100, 8, 2, 10);
      set_tlb_size(8);
      restart(8, 1, 2, 1'b1);
      clear_counts();
      k = add_page(6, 36'h6_8900, 1'b1);
      other = add_page(6, 36'h6_8A11, 1'b1);
      leaf = key_leaf(k);
      miss(0, k, 1'b0);
      ack_min = 400;
      ack_max = 400;
      lock_pte(k, leaf);
      set_inv_key(k);
      reg_write(REG_INV_COMMAND, 32'd4);
      reg_read(REG_COMMAND_STATUS, status);
      if (!status[0]) fail($sformatf("RV-16: COMMAND_STATUS reads %08h after command 4, the command was no longer busy", status));
      set_inv_key(other);
      wait_lock("RV-16", status);
      if (status[1]) fail("RV-16: the lock says the cached PTE named no frame");
      pte = pt_read(leaf);
      if (pte[3] || pte[4]) fail($sformatf("RV-16: the PTE reads %016h after the lock", pte));
      miss_start(1, k, 1'b0, 1'b0);
      core_cycles(300);
      if (!dir_busy[1]) fail($sformatf("RV-16: a miss on the locked key was answered at cycle %0d", dir_rsp_cycle[1]));
      reg_write(REG_INV_COMMAND, 32'd4);
      core_cycles(200);
      if (!dir_busy[1]) fail($sformatf("RV-16: command 4 on another key released the lock (miss answered at cycle %0d)",
                                       dir_rsp_cycle[1]));
      reg_expect(REG_COMMAND_STATUS, 32'h5, 32'h4, "RV-16: lock held after command 4 on another key");
      release_pte(k, "RV-16");
      miss_wait(1, 3000);
      ack_min = 2;
      ack_max = 10;
      wait_quiet(5000);
    endtask

    static task test_regs_run();
      if (want("regs")) begin
        case_begin("regs", 40000);
        test_regs();
        case_end();
      end else begin
        power_on();
      end

      if (want("rv8")) begin
        case_begin("rv8", 20000);
        rv8_case();
        case_end();
      end

      if (want("rv16")) begin
        case_begin("rv16", 20000);
        rv16_case();
        case_end();
      end
    endtask

    // RESETS OF EACH DOMAIN ALONE
    static task stress_pools(int slots, int keys_per_slot);
      logic [38:0] keys [8][64];
      bit          writable;
      int          choice;
      logic [35:0] vpn;
      for (int s = 0; s < slots; s++) begin
        for (int k = 0; k < keys_per_slot; k++) begin
          vpn = 36'h7_0000 + 36'(s * 'h10000) + 36'((k / 4) * 'h100) + 36'((k % 4) * 'h40 + (k / 16));
          choice = rnd(20);
          if (choice < 14) keys[s][k] = add_page(s, vpn, choice < 12);
          else if (choice < 17) keys[s][k] = add_nc_page(s, vpn);
          else if (choice < 19) begin
            void'(map_page(root_sw[s], vpn, leaf_pte(new_data_page(), 1'b1, 1'b0) & ~64'h1));
            keys[s][k] = make_key(s, vpn);
          end else keys[s][k] = make_key(s, vpn | 36'h8_0000_0000);
        end
      end
      for (int c = 0; c < 8; c++) begin
        pool_size[c] = 0;
        pool_cursor[c] = 0;
        for (int k = 0; k < keys_per_slot; k++) begin
          if ((k + c) % 3 != 0) pool_add(c, keys[(c / 2) % slots][(k + 5 * c) % keys_per_slot], 1'b0);
        end
      end
    endtask

    static task core_reset_pulse(int length);
      logic [35:0] roots [8];
      logic [31:0] data;
      longint      released;
      core_rst_level = 1'b0;
      for (int s = 0; s < 8; s++) begin
        roots[s] = root_sw[s];
        root_sw[s] = '0;
      end
      fork
        core_cycles(length);
        begin
          logic [31:0] data;
          bit          error;
          core_cycles(8);
          reg_expect(REG_ID, '1, 32'h0DCC_0100, "ID during core reset");
          reg_expect(REG_STATUS, 32'h1, 32'h0, "STATUS during core reset");
          reg_expect_error(1'b0, REG_HITS, 3'd2, "core register during core reset");
          reg_expect_error(1'b1, REG_CONTROL, 3'd2, "core register during core reset");
          if (fab_irq) fail("fab_irq still high during core reset");
        end
      join
      clear_block_state_in_tables();
      miss_start(0, make_key(0, RESET_VPN), 1'b0, 1'b1);
      released = cycle;
      core_rst_level = 1'b1;
      core_cycles(1);
      wait_core_status();
      reg_read(REG_INIT_STATUS, data);
      if (data[0]) fail($sformatf("INIT_STATUS high %0d cycles after the core reset, before the tag memories are cleared",
                                  cycle - released));
      miss_wait(0, 3000);
      $display("resets: first miss after core reset accepted at edge %0d and answered at edge %0d after the release",
               dir_accept[0] - released, dir_rsp_cycle[0] - released);
      if (dir_rsp_cycle[0] - released < 256) fail("a miss was answered before the tag memories were cleared");
      reg_expect(REG_INIT_STATUS, 32'h1, 32'h1, "INIT_STATUS after the tag clear");
      for (int s = 0; s < 8; s++) root_sw[s] = roots[s];
    endtask

    static task test_resets();
      logic [38:0] key;
      logic [35:0] page;
      logic [31:0] data;
      logic [31:0] marks;
      bit          error;
      longint      answered_before;
      int          value;
      watchdog_cycles = 70000;
      model_speed(80, 1, 20, 70, 10, 70, 40, 0, 20);
      stress_pools(4, 24);
      set_tlb_size(4);
      gen_write_pct = 40;
      gen_idle_pct = 30;
      key = add_page(6, 36'h6_6601, 1'b1);
      page = leaf_page[key_leaf(key)];
      power_on();
      sw_init(16, 2, 6, 1'b1, 8'hFF);

      // raise fab_irq with a poisoned fill
      reg_write(REG_IRQ_ENABLE, 32'h1);
      inject(1'b0, page, 9, 1, 3, 17);
      miss(7, key, 1'b0);
      core_cycles(20);
      if (!fab_irq) fail("resets: fab_irq not raised by a poisoned fill");

      // core domain reset in mid-traffic
      generators(-1);
      core_cycles(3000);
      answered_before = responses_total;
      $display("resets: core reset at cycle %0d with %0d misses in flight", cycle, inflight_total);
      stop_generators();
      core_reset_pulse(60);
      reg_expect(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after core reset");
      reg_expect(REG_FILLS, '1, 32'h0, "FILLS after core reset");
      fills_seen = 0;
      writebacks_seen = 0;
      shootdowns_seen = 0;
      sw_init(16, 2, 6, 1'b1, 8'hFF);
      generators(-1);
      core_cycles(3000);

      // fabric domain reset in mid-traffic, with a core-register write crossing
      reg_read(REG_WATER_MARKS, marks);
      fork
        begin
          ahb_transfer(1'b1, REG_WATER_MARKS, 32'h0005_0001, 3'd2, 1'b0, data, error);
        end
        begin
          repeat (4) @(posedge fab_clk);
          fab_rst_level = 1'b0;
        end
      join
      answered_before = responses_total;
      ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'h1, 3'd2, 1'b0, data, error);
      repeat (200) @(posedge fab_clk);
      fab_rst_level = 1'b1;
      repeat (2) @(posedge fab_clk);
      ahb_transfer(1'b0, REG_ID, '0, 3'd2, 1'b1, data, error);
      if (error || data != 32'h0DCC_0100)
        fail($sformatf("resets: first access after fabric reset read %08h resp %0d", data, error));
      if (responses_total == answered_before) fail("resets: no miss answered while the fabric domain was in reset");
      @(negedge core_clk);
      reg_expect(REG_IRQ_ENABLE, '1, 32'h0, "IRQ_ENABLE after fabric reset");
      reg_read(REG_WATER_MARKS, data);
      if (data != marks && data != 32'h0005_0001)
        fail($sformatf("resets: WATER_MARKS reads %08h after an abandoned write", data));
      reg_write(REG_WATER_MARKS, {7'd0, 9'd6, 7'd0, 9'd2});
      reg_expect(REG_FRAME_COUNT, '1, 32'd16, "FRAME_COUNT after fabric reset");

      // fabric reset again; a core-register access in its first cycle
      @(posedge fab_clk);
      fab_rst_level = 1'b0;
      repeat (5) @(posedge fab_clk);
      fab_rst_level = 1'b1;
      repeat (2) @(posedge fab_clk);
      ahb_transfer(1'b0, REG_FRAME_COUNT, '0, 3'd2, 1'b1, data, error);
      if (error || data != 32'd16)
        fail($sformatf("resets: core register read in the first cycle after fabric reset gave %08h resp %0d", data,
                       error));
      @(negedge core_clk);
      core_cycles(1000);

      // core reset again with the shootdown and memory ports busy
      for (int i = 0; i < 5000 && sd_wait_mask == 0 && !rs_active; i++) core_cycles(1);
      stop_generators();
      $display("resets: second core reset at cycle %0d with %0d misses in flight", cycle, inflight_total);
      core_reset_pulse(12);
      sw_init(16, 2, 6, 1'b1, 8'hFF);
      fills_seen = 0;
      writebacks_seen = 0;
      shootdowns_seen = 0;
      generators(30);
      wait_quiet(80000);
      wait_still(300, 20000);
      check_counters("resets");
    endtask

    // SEC-DED ON THE FILL AND WRITEBACK STREAMS
    static task expect_log(logic [19:0] page, int beat, logic [3:0] lanes, bit writeback, string what);
      logic [31:0] expected;
      int          waited;
      expected = {writeback, lanes, 7'(beat), page};
      reg_expect(REG_ECC_LOG, '1, expected, what);
      reg_expect(REG_IRQ_STATUS, '1, 32'h1, what);
      waited = 0;
      while (!fab_irq && waited < 40) begin
        @(posedge fab_clk);
        waited++;
      end
      if (!fab_irq) fail($sformatf("%s: fab_irq not raised", what));
      reg_write(REG_IRQ_STATUS, 32'h1);
      reg_expect(REG_IRQ_STATUS, '1, 32'h0, {what, ", cleared"});
      repeat (6) @(posedge fab_clk);
      if (fab_irq) fail($sformatf("%s: fab_irq still high after IRQ_STATUS was cleared", what));
      @(negedge core_clk);
    endtask

    static task test_ecc();
      logic [38:0] keys [10];
      logic [35:0] pages [10];
      logic [38:0] carrier;
      logic [35:0] frame;
      logic [31:0] data;
      int          corrected;
      int          poisoned;
      int          value;
      longint      release_cycle;
      watchdog_cycles = 50000;
      model_speed(90, 1, 10, 80, 10, 80, 30, 1, 10);
      for (int i = 0; i < 10; i++) begin
        keys[i] = add_page(1, 36'h1_1100 + 36'(i * 'h101), 1'b1);
        pages[i] = leaf_page[key_leaf(keys[i])];
      end
      carrier = add_nc_page(1, 36'h1_9000);
      power_on();
      sw_init(32, 4, 8, 1'b1, 8'hFF);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      read_counter(REG_ECC_CORRECTED, corrected);
      read_counter(REG_ECC_POISONED, poisoned);

      // single-bit errors in data and check bits are corrected
      inject(1'b0, pages[0], 0, 0, 0, -1);
      inject(1'b0, pages[0], 1, 1, 63, -1);
      inject(1'b0, pages[0], 64, 2, 64, -1);
      inject(1'b0, pages[0], 65, 3, 71, -1);
      inject(1'b0, pages[0], 127, 3, 30, -1);
      inject(1'b0, pages[0], 100, 2, 70, -1);
      miss(1, keys[0], 1'b0);
      read_counter(REG_ECC_CORRECTED, value);
      if (value - corrected != 6) fail($sformatf("ecc: ECC_CORRECTED rose by %0d for 6 single-bit errors", value - corrected));
      corrected = value;
      reg_expect(REG_IRQ_STATUS, '1, 32'h0, "ecc: single-bit errors");
      if (fab_irq) fail("ecc: fab_irq raised by corrected errors");

      // one bit in error at every code position of every lane: beat b carries position b in all four lanes
      sweep_key = {1'b0, pages[8]};
      sweep_on = 1'b1;
      miss(2, keys[8], 1'b0);
      sweep_on = 1'b0;
      read_counter(REG_ECC_CORRECTED, value);
      if (value - corrected != 288)
        fail($sformatf("ecc: ECC_CORRECTED rose by %0d for 288 single-bit errors, one at every position",
                       value - corrected));
      corrected = value;
      reg_expect(REG_IRQ_STATUS, '1, 32'h0, "ecc: single-bit errors at every position");

      // double-bit error in a fill: beat 100, lane 2
      inject(1'b0, pages[1], 100, 2, 5, 40);
      miss(2, keys[1], 1'b0);
      frame = frame_of(keys[1]);
      expect_log(frame[19:0], 100, 4'b0100, 1'b0, "ecc: fill with a double-bit error");

      // poison on several data words: other lanes, beats, bit pairs, and three lanes of one beat
      inject(1'b0, pages[2], 0, 0, 0, 1);
      miss(3, keys[2], 1'b0);
      frame = frame_of(keys[2]);
      expect_log(frame[19:0], 0, 4'b0001, 1'b0, "ecc: double error in data bits 0 and 1");
      inject(1'b0, pages[3], 127, 3, 62, 71);
      miss(3, keys[3], 1'b1);
      frame = frame_of(keys[3]);
      expect_log(frame[19:0], 127, 4'b1000, 1'b0, "ecc: double error in a data and a check bit");
      inject(1'b0, pages[4], 57, 1, 64, 65);
      miss(4, keys[4], 1'b0);
      frame = frame_of(keys[4]);
      expect_log(frame[19:0], 57, 4'b0010, 1'b0, "ecc: double error in check bits 0 and 1");
      inject(1'b0, pages[5], 33, 0, 10, 20);
      inject(1'b0, pages[5], 33, 1, 30, 50);
      inject(1'b0, pages[5], 33, 3, 7, 66);
      miss(5, keys[5], 1'b0);
      frame = frame_of(keys[5]);
      expect_log(frame[19:0], 33, 4'b1011, 1'b0, "ecc: double errors in three lanes of one beat");
      read_counter(REG_ECC_POISONED, value);
      if (value - poisoned != 7) fail($sformatf("ecc: ECC_POISONED rose by %0d for 7 poisoned lanes", value - poisoned));
      poisoned = value;

      // double-bit error in a writeback, then the poisoned page filled again
      miss(6, keys[6], 1'b1);
      frame = frame_of(keys[6]);
      forget(6, keys[6], carrier);
      inject(1'b1, frame, 17, 0, 3, 60);
      inject(1'b1, frame, 90, 2, 12, -1);
      change_cached_pte(keys[6], leaf_pte(pages[6], 1'b1, 1'b0), release_cycle);
      expect_log(pages[6][19:0], 17, 4'b0001, 1'b1, "ecc: writeback with a double-bit error");
      if (!writebacks_of.exists(pages[6])) fail("ecc: the dirty page was not written back");
      miss(7, keys[6], 1'b0);
      frame = frame_of(keys[6]);
      expect_log(frame[19:0], 17, 4'b0001, 1'b0, "ecc: refill of a poisoned page");
      read_counter(REG_ECC_CORRECTED, value);
      if (value - corrected != 1) fail($sformatf("ecc: ECC_CORRECTED rose by %0d for 1 writeback error", value - corrected));

      // the interrupt follows IRQ_ENABLE
      reg_write(REG_IRQ_ENABLE, 32'h0);
      inject(1'b0, pages[7], 2, 2, 44, 45);
      miss(1, keys[7], 1'b0);
      reg_expect(REG_IRQ_STATUS, '1, 32'h1, "ecc: status with the interrupt disabled");
      repeat (8) @(posedge fab_clk);
      if (fab_irq) fail("ecc: fab_irq high with IRQ_ENABLE clear");
      reg_write(REG_IRQ_ENABLE, 32'h1);
      repeat (8) @(posedge fab_clk);
      if (!fab_irq) fail("ecc: fab_irq low with IRQ_STATUS and IRQ_ENABLE set");
      reg_write(REG_IRQ_STATUS, 32'h1);
      wait_quiet(10000);
    endtask

    // DR-1: AN ANSWER NAMING F IN FLIGHT WHILE F IS EVICTED
    static task test_evict_race();
      localparam int OFFSETS = 36;
      logic [38:0] keys [OFFSETS];
      logic [38:0] carriers [8];
      logic [35:0] frame;
      logic [35:0] page;
      logic [31:0] status;
      longint      command_cycle;
      longint      release_cycle;
      int          early;
      int          late;
      int          shot;
      model_speed(100, 3, 3, 100, 0, 100, 8, 2, 12);
      for (int d = 0; d < OFFSETS; d++) keys[d] = add_page(3, 36'h3_0000 + 36'(d * 'h103), 1'b1);
      for (int c = 0; c < 8; c++) carriers[c] = add_nc_page(3, 36'h3_F000 + 36'(c));
      set_tlb_size(4);
      power_on();
      sw_init(64, 4, 8, 1'b1, 8'hFF);

      if (want("dr1")) begin
        case_begin("dr1", 70000);
        early = 0;
        late = 0;
        shot = 0;
        for (int d = 0; d < OFFSETS; d++) begin
          miss(0, keys[d], 1'b1);
          frame = frame_of(keys[d]);
          page = leaf_page[key_leaf(keys[d])];
          forget(0, keys[d], carriers[0]);
          core_cycles(20);
          lock_setup(keys[d], key_leaf(keys[d]));
          command_cycle = cycle;
          fork
            reg_write(REG_INV_COMMAND, 32'd3);
            begin
              core_cycles(d);
              miss_start(3, keys[d], 1'b0, 1'b0);
              core_cycles(1 + d % 3);
              miss_start(5, keys[d], 1'b0, 1'b0);
            end
          join
          wait_lock("DR-1", status);
          if (status[1]) fail($sformatf("DR-1 offset %0d: the lock says the cached PTE named no frame", d));
          if (!writebacks_of.exists(page)) fail($sformatf("DR-1 offset %0d: dirty page not written back", d));
          pt_mem[key_leaf(keys[d])] = leaf_pte(page, 1'b1, 1'b0);
          refresh_inflight();
          release_cycle = cycle;
          release_pte(keys[d], "DR-1");
          miss_wait(3, 5000);
          miss_wait(5, 5000);
          if (dir_pfn[3] == frame && dir_rsp_cycle[3] < release_cycle) early++;
          else late++;
          if (shootdowns_of.exists(frame[19:0])) begin
            shot++;
            shootdowns_of.delete(frame[19:0]);
          end
          $display("DR-1 offset %0d: core 3 answered %0d cycles after the command with frame %0h (evicted %0h)%s", d,
                   dir_rsp_cycle[3] - command_cycle, dir_pfn[3], frame,
                   dir_rsp_cycle[3] > release_cycle ? ", after the release" : "");
          forget(3, keys[d], carriers[3]);
          forget(5, keys[d], carriers[5]);
        end
        $display("DR-1: %0d answers left before the lock, %0d waited for the release, %0d shootdowns", early, late, shot);
        if (early == 0 || late == 0) fail("DR-1: the sweep did not cover both sides of the lock");
        wait_quiet(10000);
        case_end();
      end

      if (want("dr1_merge")) begin
        case_begin("dr1_merge", 60000);
        restart(64, 4, 8, 1'b1);
        clear_counts();
        dr1_merge(keys[0], carriers);
        case_end();
      end

      if (want("drain")) begin
        case_begin("drain", 30000);
        drain_case();
        case_end();
      end

      if (want("rv5")) begin
        case_begin("rv5", 60000);
        rv5_case();
        case_end();
      end
    endtask

    // DR-1, merge: core 1's miss on A follows core 0's by three to five cycles, so that it meets A's entry while it
    // is done, in the cycles around the lock of A's PTE. Each core is answered F before the lock and shot down, or
    // after the release.
    static task dr1_merge(logic [38:0] a, logic [38:0] carriers [8]);
      logic [44:0] leaf;
      logic [35:0] frame;
      logic [35:0] page;
      logic [31:0] status;
      longint      done_cycle;
      longint      release_cycle;
      int          early;
      int          late;
      leaf = key_leaf(a);
      page = leaf_page[leaf];
      early = 0;
      late = 0;
      for (int d = 0; d < 36; d++) begin
        miss(2, a, 1'b1);
        frame = frame_of(a);
        forget(2, a, carriers[2]);
        core_cycles(20);
        shootdown_mask_of.delete(frame[19:0]);
        lock_setup(a, leaf);
        fork
          reg_write(REG_INV_COMMAND, 32'd3);
          begin
            core_cycles(d);
            miss_start(0, a, 1'b0, 1'b0);
            core_cycles(3 + d % 3);
            miss_start(1, a, 1'b0, 1'b0);
          end
        join
        wait_lock("DR-1 merge", status);
        done_cycle = cycle;
        if (status[1]) fail($sformatf("DR-1 merge offset %0d: the lock says the cached PTE named no frame", d));
        pt_mem[leaf] = leaf_pte(page, 1'b1, 1'b0);
        refresh_inflight();
        release_cycle = cycle;
        release_pte(a, "DR-1 merge");
        miss_wait(0, 5000);
        miss_wait(1, 5000);
        for (int c = 0; c < 2; c++) begin
          if (dir_rsp_cycle[c] < 0) continue;
          if (dir_rsp_cycle[c] < done_cycle) begin
            early++;
            if (dir_pfn[c] != frame)
              fail($sformatf("DR-1 merge offset %0d: core %0d answered %0h before the lock of a PTE naming %0h", d, c,
                             dir_pfn[c], frame));
            else if (!shootdown_mask_of.exists(frame[19:0]) || !shootdown_mask_of[frame[19:0]][c])
              fail($sformatf("DR-1 merge offset %0d: core %0d answered %0h at cycle %0d, and the eviction sent it no shootdown",
                             d, c, frame, dir_rsp_cycle[c]));
          end else if (dir_rsp_cycle[c] < release_cycle) begin
            fail($sformatf("DR-1 merge offset %0d: core %0d answered %0h at cycle %0d, while the PTE lock was held (%0d to %0d)",
                           d, c, dir_pfn[c], dir_rsp_cycle[c], done_cycle, release_cycle));
          end else begin
            late++;
          end
        end
        $display("DR-1 merge offset %0d: cores 0 and 1 answered %0h at %0d and %0h at %0d; lock done at %0d, released at %0d",
                 d, dir_pfn[0], dir_rsp_cycle[0], dir_pfn[1], dir_rsp_cycle[1], done_cycle, release_cycle);
        forget(0, a, carriers[0]);
        forget(1, a, carriers[1]);
      end
      $display("DR-1 merge: %0d answers before the lock, %0d after the release", early, late);
      if (early == 0 || late == 0) fail("DR-1 merge: the sweep did not cover both sides of the lock");
      wait_quiet(10000);
    endtask

    // Three frames, each held by a core, and a fourth page asked for: the evictor must evict a held frame with a
    // shootdown. Acknowledgments take 300 cycles, so the shootdown stays outstanding. Returns the victim's key.
    static task force_slow_eviction(logic [38:0] keys [4], output logic [38:0] victim, output bit found);
      int waited;
      restart(3, 1, 2, 1'b1);
      clear_counts();
      ack_min = 300;
      ack_max = 300;
      for (int c = 0; c < 3; c++) miss(c, keys[c], 1'b1);
      reg_write(REG_INV_COMMAND, 32'd2);
      miss_start(3, keys[3], 1'b0, 1'b0);
      waited = 0;
      while (sd_wait_mask == 0 && waited < 3000) begin
        core_cycles(1);
        waited++;
      end
      found = sd_wait_mask != 0;
      victim = '1;
      if (!found) return;
      for (int c = 0; c < 3; c++) begin
        if (frame_of(keys[c]) == {16'd0, sd_frame}) victim = keys[c];
      end
      found = victim != '1;
    endtask

    // Drain: a miss on the page of a frame whose eviction waits for a slow acknowledgment. The miss waits for the
    // eviction and is answered from a new fill, and nothing waits for the miss in turn. In trial 1 the miss comes
    // 150 cycles into the wait, in trial 2 from the core that was shot down.
    static task drain_case();
      logic [38:0] keys [4];
      logic [38:0] victim;
      logic [44:0] leaf;
      logic [19:0] frame;
      bit          found;
      int          holder;
      int          asker;
      int          waited;
      for (int trial = 0; trial < 3; trial++) begin
        for (int k = 0; k < 4; k++) keys[k] = add_page(4, 36'h4_8000 + 36'(trial * 'h400 + k * 'h21), 1'b1);
        force_slow_eviction(keys, victim, found);
        if (!found) begin
          fail($sformatf("drain trial %0d: no eviction of a held frame with a shootdown", trial));
          continue;
        end
        frame = sd_frame;
        holder = 0;
        for (int c = 0; c < 8; c++) if (sd_wait_mask[c]) holder = c;
        leaf = key_leaf(victim);
        asker = trial == 2 ? holder : 4;
        if (trial == 1) core_cycles(150);
        miss_start(asker, victim, 1'b0, 1'b0);
        waited = 0;
        while (dir_accept[asker] < 0 && waited < 400) begin
          core_cycles(1);
          waited++;
        end
        if (dir_accept[asker] < 0 || sd_wait_mask == 0)
          fail($sformatf("drain trial %0d: core %0d's miss was not taken while the shootdown of %0h waited", trial,
                         asker, frame));
        miss_wait(asker, 3000);
        if (!evict_final_cycle.exists(leaf) || dir_rsp_cycle[asker] <= evict_final_cycle[leaf])
          fail($sformatf("drain trial %0d: core %0d answered %0h at cycle %0d, before the eviction of %0h wrote its PTE",
                         trial, asker, dir_pfn[asker], dir_rsp_cycle[asker], frame));
        $display("drain trial %0d: frame %0h shot down to %b, core %0d's miss answered %0h at cycle %0d", trial, frame,
                 shootdown_mask_of[frame], asker, dir_pfn[asker], dir_rsp_cycle[asker]);
        miss_wait(3, 3000);
        ack_min = 1;
        ack_max = 12;
        wait_quiet(5000);
      end
    endtask

    // DR-2, SLOT REUSE AND PTE CHANGES
    static task held_leaf_miss(int core, logic [38:0] key, int slot, bit strict);
      int waited;
      hold_on[slot] = 1'b1;
      hold_addr[slot] = key_leaf(key);
      hold_hits[slot] = 0;
      miss_start(core, key, 1'b0, strict);
      waited = 0;
      while (hold_hits[slot] == 0 && waited < 4000) begin
        core_cycles(1);
        waited++;
      end
      if (hold_hits[slot] == 0) fail($sformatf("leaf read of %0d:%0h never came", key[38:36], key[35:0]));
    endtask

    static task test_stale();
      logic [38:0] v;
      logic [38:0] others [6];
      logic [38:0] carrier;
      logic [35:0] frame;
      logic [35:0] page;
      logic [35:0] root_a;
      logic [35:0] root_b;
      logic [44:0] leaf_a;
      logic [38:0] moved;
      longint      release_cycle;
      longint      command_cycle;
      int          hits_before;
      int          hits_after;
      int          writebacks;
      logic [31:0] status;
      watchdog_cycles = 90000;
      model_speed(100, 2, 6, 100, 0, 100, 8, 2, 10);
      set_tlb_size(8);
      carrier = add_nc_page(7, 36'h7_7000);
      power_on();
      sw_init(4, 1, 2, 1'b1, 8'hFF);

      if (want("stale")) begin
        case_begin("stale", 90000);
        // DR-2: a PTE lock during an outstanding leaf read, the response released before and after command 4
        for (int variant = 0; variant < 2; variant++) begin
          v = add_page(1, 36'h1_2000 + 36'(variant), 1'b1);
          page = leaf_page[key_leaf(v)];
          miss(0, v, 1'b1);
          frame = frame_of(v);
          forget(0, v, carrier);
          invalidate_key(v);
          held_leaf_miss(1, v, 0, 1'b0);
          lock_pte(v, key_leaf(v));
          wait_lock("DR-2 lock", status);
          if (variant == 0) begin
            pt_release(0);
            core_cycles(40);
            if (!dir_busy[1]) fail("DR-2: a miss on a locked PTE was answered before command 4");
          end
          pt_mem[key_leaf(v)] = leaf_pte(page, 1'b1, 1'b0);
          refresh_inflight();
          release_pte(v, "DR-2");
          if (variant == 1) begin
            core_cycles(30);
            pt_release(0);
          end
          miss_wait(1, 5000);
          forget(1, v, carrier);
        end

        // DR-2: the background evictor takes the frame during the leaf read, and the frame is reused
        restart(4, 1, 2, 1'b1);
        v = add_page(1, 36'h1_3000, 1'b1);
        for (int i = 0; i < 4; i++) others[i] = add_page(2, 36'h2_3000 + 36'(i * 'h11), 1'b1);
        miss(0, v, 1'b1);
        frame = frame_of(v);
        forget(0, v, carrier);
        invalidate_key(v);
        held_leaf_miss(1, v, 0, 1'b0);
        writebacks = writebacks_seen;
        for (int i = 0; i < 4; i++) miss(2 + i, others[i], 1'b0);
        if (writebacks_seen == writebacks) $display("DR-2: note: the evictor did not write the held page back");
        if (frame_live.exists(frame[19:0]) && frame_live[frame[19:0]] && frame_page[frame[19:0]] != page)
          $display("DR-2: frame %0h now holds page %0h; releasing the stale leaf read", frame, frame_page[frame[19:0]]);
        pt_release(0);
        miss_wait(1, 20000);

        // DR-2: an invalidate and a root write during outstanding leaf reads
        restart(4, 1, 2, 1'b1);
        v = add_nc_page(2, 36'h2_4000);
        held_leaf_miss(3, v, 1, 1'b1);
        pt_mem[key_leaf(v)] = leaf_pte(new_nc_page(), 1'b1, 1'b1);
        refresh_inflight();
        invalidate_key(v);
        pt_release(1);
        miss_wait(3, 3000);
        miss_start(4, v, 1'b0, 1'b1);
        miss_wait(4, 3000);

        v = add_nc_page(6, 36'h6_4000);
        root_b = new_table();
        void'(map_page(root_b, 36'h6_4000, leaf_pte(new_nc_page(), 1'b1, 1'b1)));
        held_leaf_miss(3, v, 1, 1'b1);
        root_old[6] = root_sw[6];
        root_sw[6] = root_b;
        refresh_inflight();
        reg_write(REG_ROOT_LO + 12'h30, root_b[31:0]);
        reg_write(REG_ROOT_HI + 12'h30, {28'd0, root_b[35:32]});
        pt_release(1);
        miss_wait(3, 3000);
        miss_start(4, v, 1'b0, 1'b1);
        miss_wait(4, 3000);

        // slot reuse: B takes slot 3 from A; evicting A's frame must leave B's PTE-cache entry alone
        restart(4, 1, 2, 1'b1);
        root_a = root_sw[3];
        v = add_page(3, 36'h3_5000, 1'b1);
        leaf_a = key_leaf(v);
        miss(0, v, 1'b1);
        frame = frame_of(v);
        forget(0, v, carrier);
        root_b = new_table();
        leaf_key[map_page(root_b, 36'h3_5000, leaf_pte(new_data_page(), 1'b1, 1'b0))] = v;
        leaf_key.delete(leaf_a);
        set_root(3, root_b);
        reg_write(REG_INV_COMMAND, 32'd2);
        miss(1, v, 1'b0);
        // the evictor takes A's frame, the only one no TLB holds, once two more pages need frames
        for (int i = 0; i < 2; i++) others[i] = add_page(4, 36'h4_5000 + 36'(i * 'h13), 1'b1);
        for (int i = 0; i < 2; i++) miss(2 + i, others[i], 1'b0);
        core_cycles(200);
        if (pt_read(leaf_a) & 64'h18) fail($sformatf("slot reuse: A's frame %0h was not evicted", frame));
        read_counter(REG_HITS, hits_before);
        miss_start(4, v, 1'b0, 1'b1);
        miss_wait(4, 3000);
        read_counter(REG_HITS, hits_after);
        if (hits_after != hits_before + 1)
          fail("slot reuse: B's miss after the eviction of A's frame was not a PTE-cache hit");

        // slot reuse, converse: A runs in slot 5 and its entry {5, v} names A's frame, which the evictor then reuses
        restart(4, 1, 2, 1'b1);
        for (int i = 0; i < 4; i++) others[i] = add_page(4, 36'h4_6000 + 36'(i * 'h13), 1'b1);
        root_sw[3] = root_a;
        set_root(3, root_a);
        leaf_key[leaf_a] = v;
        pt_mem[leaf_a] = leaf_pte(leaf_page[leaf_a], 1'b1, 1'b0);
        miss(0, v, 1'b0);
        frame = frame_of(v);
        forget(0, v, carrier);
        set_root(5, root_a);
        set_root(3, root_b);
        reg_write(REG_INV_COMMAND, 32'd2);
        moved = make_key(5, 36'h3_5000);
        leaf_key[leaf_a] = moved;
        miss(0, moved, 1'b0);
        if (dir_pfn[0] != frame) $display("slot reuse: note: A's miss in slot 5 got frame %0h, not %0h", dir_pfn[0], frame);
        forget(0, moved, carrier);
        for (int i = 0; i < 4; i++) miss(2 + i, others[i], 1'b0);
        if (!(frame_live.exists(frame[19:0]) && frame_live[frame[19:0]] && frame_page[frame[19:0]] != leaf_page[leaf_a]))
          $display("slot reuse: note: frame %0h was not reused by another page", frame);
        miss_start(0, moved, 1'b0, 1'b1);
        miss_wait(0, 20000);

        // changing the PTE of a cached page: written back, misses wait for command 4, new owner not overwritten
        restart(4, 1, 2, 1'b1);
        v = add_page(1, 36'h1_7000, 1'b1);
        others[0] = add_page(2, 36'h2_7000, 1'b1);
        page = leaf_page[key_leaf(v)];
        miss(0, v, 1'b1);
        frame = frame_of(v);
        writebacks = writebacks_of.exists(page) ? writebacks_of[page] : 0;
        lock_pte(v, key_leaf(v));
        miss_start(1, v, 1'b0, 1'b1);
        wait_lock("PTE change", status);
        if (status[1]) fail("PTE change: the lock says the cached PTE named no frame");
        if (pt_read(key_leaf(v)) != leaf_pte(page, 1'b1, 1'b0))
          fail($sformatf("PTE change: the PTE reads %016h under the lock, not the PPN with VC and PU clear",
                         pt_read(key_leaf(v))));
        if (!writebacks_of.exists(page) || writebacks_of[page] == writebacks)
          fail("PTE change: the old page was not written back");
        pt_mem[key_leaf(v)] = leaf_pte(new_data_page(), 1'b1, 1'b0);
        leaf_page[key_leaf(v)] = pt_read(key_leaf(v)) >> 12;
        leaf_page[key_leaf(others[0])] = page;
        pt_mem[key_leaf(others[0])] = leaf_pte(page, 1'b1, 1'b0);
        refresh_inflight();
        core_cycles(40);
        if (!dir_busy[1]) fail("PTE change: a miss was answered before command 4");
        command_cycle = cycle;
        release_pte(v, "PTE change");
        miss_wait(1, 5000);
        if (dir_rsp_cycle[1] < command_cycle) fail("PTE change: miss answered before command 4");
        miss(2, others[0], 1'b1);
        miss(3, others[0], 1'b0);
        for (int i = 1; i < 4; i++) begin
          others[i] = add_page(4, 36'h4_7000 + 36'(i), 1'b1);
          miss(4 + i, others[i], 1'b1);
        end
        wait_quiet(10000);
        wait_still(200, 10000);

        // memory ordering: writes reach the stop's array late, and a refill right after a writeback must wait for it
        stop_commit_max = 400;
        writebacks = stop_ordered_cycles;
        v = add_page(1, 36'h1_8000, 1'b1);
        page = leaf_page[key_leaf(v)];
        for (int round = 0; round < 3; round++) begin
          miss(0, v, 1'b1);
          change_cached_pte(v, leaf_pte(page, 1'b1, 1'b0), release_cycle);
          miss(1, v, 1'b0);
          forget(1, v, carrier);
        end
        if (stop_ordered_cycles == writebacks) fail("memory ordering: no read ever waited behind a delayed write");
        $display("memory ordering: reads waited %0d cycles behind delayed writes", stop_ordered_cycles - writebacks);
        stop_commit_max = 8;
        wait_quiet(10000);
        case_end();
      end

      if (want("dr2_invalidate")) begin
        case_begin("dr2_invalidate", 20000);
        dr2_invalidate_case(carrier);
        case_end();
      end

      if (want("pm3")) begin
        case_begin("pm3", 20000);
        pm3_case(carrier);
        case_end();
      end

      if (want("pm4")) begin
        case_begin("pm4", 20000);
        pm4_case();
        case_end();
      end

      if (want("pm1")) begin
        case_begin("pm1", 20000);
        pm1_case();
        case_end();
      end

      if (want("pm9")) begin
        case_begin("pm9", 30000);
        pm9_case(carrier);
        case_end();
      end

      if (want("rv1")) begin
        case_begin("rv1", 30000);
        rv1_case();
        case_end();
      end

      if (want("rv6")) begin
        case_begin("rv6", 20000);
        rv6_case();
        case_end();
      end

      if (want("rv9")) begin
        case_begin("rv9", 30000);
        rv9_case();
        case_end();
      end
    endtask

    // DR-2, invalidate: a leaf response held across an invalidate of its key. The walk reads the leaf again after
    // the command, and the PTE cache then holds what that second read returned. Variant 0 has an NC PTE and
    // INV_COMMAND 1, variant 1 a cached page and INV_COMMAND 1, variant 2 an NC PTE changed under the PTE lock.
    static task dr2_invalidate_case(logic [38:0] carrier);
      logic [38:0] v;
      logic [44:0] leaf;
      logic [31:0] status;
      int          reads;
      int          hits_before;
      int          hits_after;
      int          walks;
      restart(8, 1, 2, 1'b1);
      clear_counts();
      for (int variant = 0; variant < 3; variant++) begin
        if (variant == 1) begin
          v = add_page(2, 36'h2_9500, 1'b1);
          miss(0, v, 1'b1);
          forget(0, v, carrier);
          invalidate_key(v);
        end else begin
          v = add_nc_page(2, 36'h2_9600 + 36'(variant));
        end
        leaf = key_leaf(v);
        held_leaf_miss(1, v, 1, 1'b1);
        reads = walk_reads_of[leaf];
        if (variant == 2) begin
          lock_pte(v, leaf);
          wait_lock("DR-2 invalidate", status);
          if (!status[1]) fail("DR-2 invalidate: the lock of an NC PTE says it named a frame");
          pt_mem[leaf] = leaf_pte(new_nc_page(), 1'b1, 1'b1);
          refresh_inflight();
          release_pte(v, "DR-2 invalidate");
        end else begin
          invalidate_key(v);
        end
        pt_release(1);
        miss_wait(1, 3000);
        if (walk_reads_of[leaf] == reads)
          fail($sformatf("DR-2 invalidate variant %0d: the walk was not repeated; the leaf read held across the command answered core 1 at cycle %0d",
                         variant, dir_rsp_cycle[1]));
        read_counter(REG_HITS, hits_before);
        walks = walk_reads;
        miss_start(2, v, 1'b0, 1'b1);
        miss_wait(2, 3000);
        read_counter(REG_HITS, hits_after);
        if (hits_after != hits_before + 1 || walk_reads != walks)
          fail($sformatf("DR-2 invalidate variant %0d: the next miss was no PTE-cache hit (HITS +%0d, %0d walk reads)",
                         variant, hits_after - hits_before, walk_reads - walks));
        $display("DR-2 invalidate variant %0d: leaf read %0d times, answers pfn %0h and %0h", variant,
                 walk_reads_of[leaf], dir_pfn[1], dir_pfn[2]);
        tlb_drop_key(1, v, 1'b1);
        tlb_drop_key(2, v, 1'b1);
      end
      wait_quiet(5000);
    endtask

    // PM-3: slot 0's page V is cached in F, and a root write moves slot 0 to a table that maps V elsewhere (variant
    // 0 to an NC page, variant 1 to another data page). The next miss on V walks the new table.
    static task pm3_case(logic [38:0] carrier);
      logic [38:0] v;
      logic [35:0] frame;
      logic [35:0] root_new;
      logic [44:0] level0;
      int          hits_before;
      int          hits_after;
      restart(8, 1, 2, 1'b1);
      clear_counts();
      for (int variant = 0; variant < 2; variant++) begin
        v = add_page(0, 36'h0_9100 + 36'(variant * 'h10), 1'b1);
        miss(0, v, 1'b1);
        frame = frame_of(v);
        forget(0, v, carrier);
        root_new = new_table();
        if (variant == 0) void'(map_page(root_new, v[35:0], leaf_pte(new_nc_page(), 1'b1, 1'b1)));
        else leaf_key[map_page(root_new, v[35:0], leaf_pte(new_data_page(), 1'b1, 1'b0))] = v;
        level0 = {root_new, v[35:27]};
        set_root(0, root_new);
        read_counter(REG_HITS, hits_before);
        miss_start(1, v, 1'b0, 1'b1);
        miss_wait(1, 3000);
        read_counter(REG_HITS, hits_after);
        if (!dir_fault[1] && !dir_nc[1] && dir_pfn[1] == frame)
          fail($sformatf("PM-3 variant %0d: core 1's miss after the ROOT_HI write answered at cycle %0d with the old frame %0h",
                         variant, dir_rsp_cycle[1], frame));
        if (!walk_reads_of.exists(level0))
          fail($sformatf("PM-3 variant %0d: no pt_req read of the new table (word %0h) after the ROOT_HI write", variant,
                         level0));
        if (hits_after != hits_before)
          fail($sformatf("PM-3 variant %0d: HITS rose by %0d for the miss after the ROOT_HI write", variant,
                         hits_after - hits_before));
        tlb_drop_key(1, v, 1'b1);
      end
      wait_quiet(5000);
    endtask

    // PM-4: the fill of slot 0's page V waits at the memory stop while the root is written. Misses on V after the
    // write, during and after the fill, walk the new table, which maps V to an NC page.
    static task pm4_case();
      logic [38:0] v;
      logic [35:0] page;
      logic [35:0] root_new;
      logic [44:0] level0;
      logic [63:0] pte_new;
      int          waited;
      restart(8, 1, 2, 1'b1);
      clear_counts();
      v = add_page(0, 36'h0_9200, 1'b1);
      page = leaf_page[key_leaf(v)];
      root_new = new_table();
      pte_new = leaf_pte(new_nc_page(), 1'b1, 1'b1);
      void'(map_page(root_new, v[35:0], pte_new));
      level0 = {root_new, v[35:27]};
      stop_hold_key = {1'b0, page};
      stop_hold_on = 1'b1;
      miss_start(0, v, 1'b0, 1'b0);
      waited = 0;
      while (!reads_commanded.exists({1'b0, page}) && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (!reads_commanded.exists({1'b0, page})) fail("PM-4: the fill of V never read its page");
      core_cycles(10);
      set_root(0, root_new);
      miss_start(1, v, 1'b0, 1'b1);
      core_cycles(60);
      stop_hold_on = 1'b0;
      miss_wait(0, 3000);
      miss_wait(1, 3000);
      wait_quiet(3000);
      miss_start(2, v, 1'b0, 1'b1);
      miss_wait(2, 3000);
      for (int c = 1; c < 3; c++) begin
        if (dir_fault[c] || !dir_nc[c] || dir_pfn[c] != pte_new[47:12])
          fail($sformatf("PM-4: core %0d's miss after the ROOT_HI write answered at cycle %0d fault=%0d nc=%0d pfn=%0h; the new table maps V to NC %0h",
                         c, dir_rsp_cycle[c], dir_fault[c], dir_nc[c], dir_pfn[c], pte_new[47:12]));
      end
      if (!walk_reads_of.exists(level0)) fail("PM-4: no pt_req read of the new table after the ROOT_HI write");
      $display("PM-4: core 0, which missed before the root write, answered fault=%0d nc=%0d pfn=%0h", dir_fault[0],
               dir_nc[0], dir_pfn[0]);
      wait_quiet(5000);
    endtask

    // PM-1: the PTE lock is asked for on a PTE with VC clear while a miss on it allocates, its fill held at the
    // memory stop. The lock waits for the fill, then evicts the new frame, and the PTE written under the lock stays.
    static task pm1_case();
      logic [38:0] v;
      logic [44:0] leaf;
      logic [35:0] page;
      logic [35:0] frame;
      logic [63:0] pte;
      logic [63:0] written;
      logic [31:0] status;
      int          waited;
      int          fill_final;
      int          evict_final;
      int          first_log;
      restart(8, 1, 2, 1'b1);
      clear_counts();
      v = add_page(1, 36'h1_9300, 1'b1);
      leaf = key_leaf(v);
      page = leaf_page[leaf];
      stop_hold_key = {1'b0, page};
      stop_hold_on = 1'b1;
      miss_start(0, v, 1'b0, 1'b0);
      waited = 0;
      while (!reads_commanded.exists({1'b0, page}) && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (!reads_commanded.exists({1'b0, page})) fail("PM-1: the fill of V never read its page");
      pte = pt_read(leaf);
      lock_pte(v, leaf);
      for (int poll = 0; poll < 4; poll++) begin
        reg_read(REG_COMMAND_STATUS, status);
        if (status[3:0] != 4'b0001)
          fail($sformatf("PM-1: COMMAND_STATUS reads %08h while a fill holds the PTE, expected bit 0 alone", status));
      end
      if (pt_read(leaf) != pte) fail($sformatf("PM-1: the PTE changed to %016h before the fill ended", pt_read(leaf)));
      stop_hold_on = 1'b0;
      wait_lock("PM-1", status);
      if (status[1]) fail("PM-1: COMMAND_STATUS bit 1 set, though the fill had written its frame into the PTE");
      miss_wait(0, 3000);
      pte = pt_read(leaf);
      if (pte != leaf_pte(page, 1'b1, 1'b0))
        fail($sformatf("PM-1: the PTE reads %016h under the lock, expected %016h (PPN, VC and PU clear)", pte,
                       leaf_pte(page, 1'b1, 1'b0)));
      fill_final = -1;
      evict_final = -1;
      foreach (log_addr[i]) begin
        if (log_addr[i] != leaf) continue;
        if (log_data[i][3] && !log_data[i][4] && fill_final < 0) fill_final = i;
        if (!log_data[i][3] && !log_data[i][4] && log_tag[i] == 42) evict_final = i;
      end
      if (fill_final < 0 || evict_final < fill_final)
        fail($sformatf("PM-1: the fill's final PTE write (log entry %0d) did not come before the lock's eviction (entry %0d)",
                       fill_final, evict_final));
      if (!dir_fault[0] && !dir_nc[0]) begin
        frame = dir_pfn[0];
        if (!shootdown_mask_of.exists(frame[19:0]) || !shootdown_mask_of[frame[19:0]][0])
          fail($sformatf("PM-1: core 0 was answered frame %0h at cycle %0d and not shot down by the lock's eviction",
                         frame, dir_rsp_cycle[0]));
      end
      written = leaf_pte(new_nc_page(), 1'b1, 1'b1);
      pt_mem[leaf] = written;
      leaf_page.delete(leaf);
      refresh_inflight();
      first_log = log_addr.size();
      release_pte(v, "PM-1");
      miss_start(1, v, 1'b0, 1'b1);
      miss_wait(1, 3000);
      core_cycles(200);
      if (pt_read(leaf) != written)
        fail($sformatf("PM-1: the PTE written under the lock reads %016h after the release", pt_read(leaf)));
      if (dir_fault[1] || !dir_nc[1] || dir_pfn[1] != written[47:12])
        fail($sformatf("PM-1: the miss after the release answered fault=%0d nc=%0d pfn=%0h, expected NC %0h", dir_fault[1],
                       dir_nc[1], dir_pfn[1], written[47:12]));
      wait_quiet(5000);
    endtask

    // PM-9: software reads V's PTE naming F, the evictor evicts F and refills it with W, and V is then locked. The
    // lock finds VC clear and evicts nothing, W keeps F, and V stays locked until its own release.
    static task pm9_case(logic [38:0] carrier);
      logic [38:0] v;
      logic [38:0] w;
      logic [38:0] filler;
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [35:0] frame;
      logic [31:0] status;
      int          shootdowns;
      int          first_log;
      restart(3, 1, 2, 1'b1);
      clear_counts();
      v = add_page(1, 36'h1_9400, 1'b1);
      leaf = key_leaf(v);
      miss(0, v, 1'b1);
      frame = frame_of(v);
      forget(0, v, carrier);
      w = '1;
      for (int i = 0; i < 12 && w == '1; i++) begin
        filler = add_page(2, 36'h2_9400 + 36'(i * 'h11), 1'b1);
        miss(2 + i % 4, filler, 1'b0);
        if (frame_of(filler) == frame) w = filler;
      end
      if (w == '1) begin
        fail($sformatf("PM-9: frame %0h was not refilled with another page", frame));
        return;
      end
      reg_write(REG_CONTROL, 32'h0);
      wait_still(100, 5000);
      pte = pt_read(leaf);
      shootdowns = shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0;
      first_log = log_addr.size();
      lock_pte(v, leaf);
      wait_lock("PM-9", status);
      if (!status[1]) fail("PM-9: COMMAND_STATUS bit 1 clear after the lock of V, whose PTE names no frame");
      if (pt_read(leaf) != pte) fail($sformatf("PM-9: V's PTE was written under the lock: %016h over %016h", pt_read(leaf), pte));
      if ((shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0) != shootdowns)
        fail($sformatf("PM-9: frame %0h, which holds W, was shot down by the lock of V", frame));
      if (frame_of(w) != frame) fail($sformatf("PM-9: W's PTE reads %016h, no longer naming frame %0h", pt_read(key_leaf(w)), frame));
      for (int i = first_log; i < log_addr.size(); i++)
        fail($sformatf("PM-9: leaf PTE %0h written at cycle %0d (%016h) after V was locked", log_addr[i], log_cycle[i], log_data[i]));
      miss_start(6, w, 1'b0, 1'b1);
      miss_wait(6, 3000);
      if (dir_fault[6] || dir_nc[6] || dir_pfn[6] != frame)
        fail($sformatf("PM-9: a miss on W during V's lock answered pfn=%0h at cycle %0d, W is in frame %0h", dir_pfn[6],
                       dir_rsp_cycle[6], frame));
      reg_write(REG_CONTROL, 32'h1);
      miss_start(7, v, 1'b0, 1'b0);
      core_cycles(300);
      if (!dir_busy[7]) fail($sformatf("PM-9: a miss on V was answered at cycle %0d while V's PTE was locked", dir_rsp_cycle[7]));
      if (pt_read(leaf) != pte) fail($sformatf("PM-9: V's PTE reads %016h while locked, was %016h", pt_read(leaf), pte));
      reg_expect(REG_COMMAND_STATUS, 32'h4, 32'h4, "PM-9: lock held until the release");
      pt_mem[leaf] = pte & ~64'h10;
      refresh_inflight();
      release_pte(v, "PM-9");
      miss_wait(7, 5000);
      wait_quiet(5000);
    endtask

    // RV-1: the fill of V has read V's PTE with VC clear and waits for a frame, with CONTROL.ENABLE clear (variant 0)
    // or with the free queue empty behind a slow shootdown (variant 1). Software locks V, maps it to an NC page and
    // releases. The fill gives up, the miss is answered with the NC page, and the PTE keeps what software wrote.
    static task rv1_case();
      logic [38:0] v;
      logic [38:0] holders [3];
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [63:0] written;
      logic [31:0] status;
      int          first_log;
      int          waited;
      int          marks;
      for (int variant = 0; variant < 2; variant++) begin
        if (variant == 0) begin
          restart(8, 1, 2, 1'b1);
          wait_still(100, 5000);
          reg_write(REG_CONTROL, 32'h0);
        end else begin
          restart(3, 1, 2, 1'b1);
          ack_min = 2500;
          ack_max = 2500;
          for (int i = 0; i < 3; i++) holders[i] = add_page(3, 36'h3_9100 + 36'(i * 'h11), 1'b1);
          for (int i = 0; i < 3; i++) miss(1 + i, holders[i], 1'b0);
          waited = 0;
          while (sd_wait_mask == 0 && waited < 2000) begin
            core_cycles(1);
            waited++;
          end
          if (sd_wait_mask == 0) fail("RV-1 variant 1: no shootdown holds the evictor while the queue is empty");
        end
        clear_counts();
        v = add_page(1, 36'h1_9500 + 36'(variant), 1'b1);
        leaf = key_leaf(v);
        pte = pt_read(leaf);
        first_log = log_addr.size();
        miss_start(0, v, 1'b0, 1'b1);
        waited = 0;
        while (!walk_reads_of.exists(leaf) && waited < 2000) begin
          core_cycles(1);
          waited++;
        end
        core_cycles(100);
        marks = 0;
        for (int i = first_log; i < log_addr.size(); i++) marks += log_addr[i] == leaf;
        if (!walk_reads_of.exists(leaf) || !dir_busy[0] || marks != 0)
          fail($sformatf("RV-1 variant %0d: the miss on V did not wait for a frame after its leaf read (%0d writes of V's PTE)",
                         variant, marks));
        lock_pte(v, leaf);
        wait_lock("RV-1", status);
        if (!status[1]) fail($sformatf("RV-1 variant %0d: COMMAND_STATUS reads %08h, bit 1 clear for a PTE with VC clear", variant, status));
        if (pt_read(leaf) != pte)
          fail($sformatf("RV-1 variant %0d: V's PTE reads %016h under the lock, was %016h", variant, pt_read(leaf), pte));
        written = leaf_pte(new_nc_page(), 1'b1, 1'b1);
        pt_mem[leaf] = written;
        leaf_page.delete(leaf);
        refresh_inflight();
        release_pte(v, "RV-1");
        if (variant == 0) reg_write(REG_CONTROL, 32'h1);
        miss_wait(0, 6000);
        if (dir_fault[0] || !dir_nc[0] || dir_pfn[0] != written[47:12])
          fail($sformatf("RV-1 variant %0d: the waiting miss answered fault=%0d nc=%0d pfn=%0h at cycle %0d, expected NC %0h",
                         variant, dir_fault[0], dir_nc[0], dir_pfn[0], dir_rsp_cycle[0], written[47:12]));
        miss_start(5, v, 1'b0, 1'b1);
        miss_wait(5, 3000);
        core_cycles(200);
        if (pt_read(leaf) != written)
          fail($sformatf("RV-1 variant %0d: the PTE written under the lock reads %016h after the release", variant, pt_read(leaf)));
        for (int i = first_log; i < log_addr.size(); i++) begin
          if (log_addr[i] == leaf)
            fail($sformatf("RV-1 variant %0d: V's PTE written at cycle %0d with tag %0d (%016h)", variant, log_cycle[i],
                           log_tag[i], log_data[i]));
        end
        ack_min = 2;
        ack_max = 10;
        wait_quiet(8000);
      end
    endtask

    // A key of the same slot whose leaf PTE address equals the leaf address of a given key in bits 19:0 and differs
    // above, through a leaf table of its own whose PPN differs in bit 30 + n.
    static function logic [38:0] alias_page(logic [38:0] key, int n, int ppn_bit);
      logic [44:0] leaf;
      logic [44:0] level2;
      logic [35:0] table_alias;
      logic [35:0] vpn;
      leaf = key_leaf(key);
      level2 = walk_word(key, 2);
      vpn = key[35:0] ^ (36'h200 << n);
      table_alias = leaf[44:9] ^ (36'd1 << ppn_bit);
      table_ppn[table_alias] = 1'b1;
      pt_mem[{level2[44:9], vpn[17:9]}] = {16'd0, table_alias, 12'h001};
      return add_page(key[38:36], vpn, 1'b1);
    endfunction

    // RV-6: while software holds the PTE lock on A, misses on a page whose leaf address equals A's in bits 19:0 are
    // answered without waiting for the release: first an uncached page (a fill), then a cached page walked again.
    // After the release a cached page whose leaf address differs from A's only in bit 30 is locked and evicted.
    static task rv6_case();
      logic [38:0] a;
      logic [38:0] b;
      logic [38:0] c;
      logic [38:0] d;
      logic [31:0] status;
      logic [35:0] frame;
      longint      release_cycle;
      restart(16, 2, 4, 1'b1);
      clear_counts();
      a = add_page(2, 36'h2_4C05, 1'b1);
      b = alias_page(a, 0, 30);
      c = alias_page(a, 1, 31);
      if (key_leaf(b) == key_leaf(a) || key_leaf(b) % 45'h10_0000 != key_leaf(a) % 45'h10_0000 ||
          key_leaf(c) == key_leaf(a) || key_leaf(c) % 45'h10_0000 != key_leaf(a) % 45'h10_0000)
        fail($sformatf("RV-6: leaf addresses %0h and %0h do not alias %0h", key_leaf(b), key_leaf(c), key_leaf(a)));
      miss(4, c, 1'b0);
      frame = frame_of(c);
      invalidate_key(c);
      lock_pte(a, key_leaf(a));
      wait_lock("RV-6", status);
      miss_start(3, a, 1'b0, 1'b1);
      miss_start(1, b, 1'b0, 1'b1);
      miss_wait(1, 1500);
      if (dir_busy[1] || dir_fault[1] || dir_nc[1])
        fail($sformatf("RV-6: the miss on page %0h, whose leaf %0h aliases the locked %0h, was not answered with a frame during the lock",
                       b[35:0], key_leaf(b), key_leaf(a)));
      miss_start(2, c, 1'b0, 1'b1);
      miss_wait(2, 1500);
      if (dir_busy[2] || dir_pfn[2] != frame)
        fail($sformatf("RV-6: the miss on cached page %0h (leaf %0h) answered pfn=%0h at cycle %0d during the lock, expected %0h",
                       c[35:0], key_leaf(c), dir_pfn[2], dir_rsp_cycle[2], frame));
      if (!dir_busy[3]) fail($sformatf("RV-6: the miss on the locked page was answered at cycle %0d", dir_rsp_cycle[3]));
      reg_expect(REG_COMMAND_STATUS, 32'h4, 32'h4, "RV-6: lock held while the aliases are answered");
      release_pte(a, "RV-6");
      miss_wait(3, 3000);
      wait_quiet(5000);

      // A's leaf table with word address bit 30 set: the command must read and evict d's PTE, not A's
      d = alias_page(a, 2, 21);
      miss(5, d, 1'b0);
      change_cached_pte(d, leaf_pte(leaf_page[key_leaf(d)], 1'b1, 1'b0), release_cycle);
      wait_quiet(5000);
    endtask

    static task own_error(logic [44:0] address, bit write, int min_tag);
      perr_own_addr = address;
      perr_own_write = write;
      perr_own_min_tag = min_tag;
      perr_own_cycle = -1;
      perr_own_on = 1'b1;
    endtask

    // RV-9: the final PTE write of V's fill gets pt_rsp_err, so V's PTE keeps PU with the PPN and its frame F stays
    // installed. Software remaps V under the PTE lock. The evictor then takes F back without writing V's PTE.
    static task rv9_case();
      logic [38:0] v;
      logic [38:0] extra;
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [63:0] written;
      logic [35:0] page;
      logic [19:0] frame;
      logic [31:0] status;
      int          first_log;
      int          fills_before;
      bit          refilled;
      restart(4, 1, 2, 1'b1);
      clear_counts();
      v = add_page(1, 36'h1_9700, 1'b1);
      leaf = key_leaf(v);
      page = leaf_page[leaf];
      allow_fault_through(leaf, cycle + 20000);
      own_error(leaf, 1'b1, 36);
      miss_start(0, v, 1'b0, 1'b0);
      miss_wait(0, 3000);
      if (perr_own_cycle < 0) begin
        fail("RV-9: the fill's final PTE write was never taken");
        perr_own_on = 1'b0;
        return;
      end
      frame = '0;
      foreach (log_addr[i]) if (log_addr[i] == leaf && log_data[i][3]) frame = log_data[i][31:12];
      pte = pt_read(leaf);
      if (!dir_fault[0]) fail($sformatf("RV-9: the miss whose final PTE write failed answered pfn=%0h nc=%0d", dir_pfn[0], dir_nc[0]));
      if (pte != (leaf_pte(page, 1'b1, 1'b0) | 64'h10))
        fail($sformatf("RV-9: the PTE reads %016h after the failed final write, expected the PPN with PU", pte));
      lock_pte(v, leaf);
      wait_lock("RV-9", status);
      if (pt_read(leaf) != pte) fail($sformatf("RV-9: the lock wrote the PTE (%016h over %016h)", pt_read(leaf), pte));
      written = leaf_pte(new_data_page(), 1'b1, 1'b0);
      pt_mem[leaf] = written;
      leaf_page[leaf] = written[47:12];
      refresh_inflight();
      first_log = log_addr.size();
      release_pte(v, "RV-9");

      // demand for frames until F is filled with another page
      refilled = 1'b0;
      for (int i = 0; i < 16 && !refilled; i++) begin
        fills_before = fill_frames_in_order.size();
        extra = add_page(2 + i % 5, 36'h2_9700 + 36'(i * 'h13), 1'b1);
        miss(2 + i % 5, extra, 1'b0);
        for (int f = fills_before; f < fill_frames_in_order.size(); f++) refilled |= fill_frames_in_order[f] == int'(frame);
      end
      if (!refilled) fail($sformatf("RV-9: frame %0h was not taken back and refilled", frame));
      for (int i = first_log; i < log_addr.size(); i++) begin
        if (log_addr[i] == leaf)
          fail($sformatf("RV-9: V's remapped PTE written at cycle %0d with tag %0d (%016h)", log_cycle[i], log_tag[i], log_data[i]));
      end
      if (pt_read(leaf) != written)
        fail($sformatf("RV-9: V's PTE reads %016h after the eviction of frame %0h, software wrote %016h", pt_read(leaf),
                       frame, written));
      miss_start(7, v, 1'b0, 1'b1);
      miss_wait(7, 3000);
      wait_quiet(5000);
    endtask

    // DR-4: TWO WALKS INTO ONE PTE-CACHE SET, AND A PTE UPDATE AFTER A FILL
    static task test_ptecache();
      logic [38:0] p;
      logic [38:0] q;
      logic [38:0] x;
      logic [38:0] y;
      logic [38:0] z;
      logic [38:0] c_key;
      logic [38:0] carrier;
      logic [35:0] frame;
      int          hits_before;
      int          hits_after;
      int          order;
      int          gap;
      longint      release_cycle;
      logic [31:0] status;
      watchdog_cycles = 60000;
      model_speed(100, 2, 5, 100, 0, 100, 8, 1, 6);
      set_tlb_size(8);
      carrier = add_nc_page(7, 36'h7_7700);
      power_on();
      sw_init(16, 2, 4, 1'b1, 8'hFF);

      if (want("ptecache")) begin
        case_begin("ptecache", 60000);
        for (int trial = 0; trial < 14; trial++) begin
          order = trial / 7;
          gap = trial % 7;
          p = add_nc_page(2, 36'h1_0000 | 36'(trial + 'h40));
          q = add_nc_page(2, 36'h2_0000 | 36'(trial + 'h40));
          x = add_nc_page(2, 36'h3_0000 | 36'(trial + 'h40));
          y = add_nc_page(2, 36'h4_0000 | 36'(trial + 'h40));
          miss(0, p, 1'b0);
          miss(0, q, 1'b0);
          held_leaf_miss(1, x, 0, 1'b1);
          held_leaf_miss(2, y, 1, 1'b1);
          pt_release(order);
          core_cycles(gap);
          pt_release(1 - order);
          miss_wait(1, 2000);
          miss_wait(2, 2000);
          read_counter(REG_HITS, hits_before);
          miss_start(3, x, 1'b0, 1'b1);
          miss_start(4, y, 1'b0, 1'b1);
          miss_wait(3, 2000);
          miss_wait(4, 2000);
          read_counter(REG_HITS, hits_after);
          if (hits_after != hits_before + 2)
            fail($sformatf("DR-4 trial %0d: %0d of the two filled walks hit afterwards", trial, hits_after - hits_before));
          miss_start(5, p, 1'b0, 1'b1);
          miss_start(6, q, 1'b0, 1'b1);
          miss_wait(5, 2000);
          miss_wait(6, 2000);
        end

        // a PTE update (eviction) after two walk fills took the cached page's way, then the same with the walk
        // fill landing at offsets around the PTE lock
        for (int trial = 0; trial < 12; trial++) begin
          c_key = add_page(2, 36'h5_0000 | 36'(trial + 'h80), 1'b1);
          y = add_nc_page(2, 36'h6_0000 | 36'(trial + 'h80));
          z = add_nc_page(2, 36'h7_0000 | 36'(trial + 'h80));
          miss(0, c_key, 1'b1);
          frame = frame_of(c_key);
          forget(0, c_key, carrier);
          miss(1, y, 1'b0);
          if (trial == 0) begin
            miss(2, z, 1'b0);
            change_cached_pte(c_key, leaf_pte(leaf_page[key_leaf(c_key)], 1'b1, 1'b0), release_cycle);
          end else begin
            held_leaf_miss(2, z, 2, 1'b1);
            lock_setup(c_key, key_leaf(c_key));
            fork
              reg_write(REG_INV_COMMAND, 32'd3);
              begin
                core_cycles(3 * trial);
                pt_release(2);
              end
            join
            miss_wait(2, 3000);
            wait_lock("DR-4 update", status);
            pt_mem[key_leaf(c_key)] = leaf_pte(leaf_page[key_leaf(c_key)], 1'b1, 1'b0);
            refresh_inflight();
            release_pte(c_key, "DR-4 update");
          end
          read_counter(REG_HITS, hits_before);
          miss_start(3, y, 1'b0, 1'b1);
          miss_start(4, z, 1'b0, 1'b1);
          miss_wait(3, 2000);
          miss_wait(4, 2000);
          read_counter(REG_HITS, hits_after);
          if (hits_after != hits_before + 2)
            fail($sformatf("DR-4 update trial %0d: %0d of two entries hit after the eviction", trial,
                           hits_after - hits_before));
          miss_start(5, c_key, 1'b0, 1'b1);
          miss_wait(5, 5000);
          for (int k = 1; k < 6; k++) begin
            if (k != 0) tlb_drop_key(k, y, 1'b1);
            tlb_drop_key(k, z, 1'b1);
            tlb_drop_key(k, c_key, 1'b1);
          end
        end
        wait_quiet(10000);
        case_end();
      end

      if (want("pm2")) begin
        case_begin("pm2", 30000);
        pm2_case();
        case_end();
      end

      if (want("pm5")) begin
        case_begin("pm5", 30000);
        pm5_case();
        case_end();
      end

      if (want("rv11")) begin
        case_begin("rv11", 20000);
        rv11_case();
        case_end();
      end
    endtask

    // DR-8 AND RESIDENCE SET AGAINST A QUEUED CLEAR
    static task test_forced();
      logic [38:0] keys [8][3];
      logic [38:0] v;
      logic [38:0] fillers [8];
      logic [38:0] busy_keys [8][8];
      logic [35:0] frame;
      logic [35:0] busy_frame;
      int          shootdowns;
      int          count;
      int          late;
      longint      release_cycle;
      logic [31:0] status;
      watchdog_cycles = 90000;
      model_speed(100, 2, 8, 100, 5, 90, 20, 5, 60);
      for (int c = 0; c < 8; c++) begin
        for (int k = 0; k < 3; k++) keys[c][k] = add_page(c, 36'h8_0000 + 36'(c * 'h100 + k * 'h7), 1'b1);
      end
      set_tlb_size(64);
      for (int c = 0; c < 8; c++) fillers[c] = add_nc_page(c, 36'h9_F000 + 36'(c));
      notices_on = 1'b0;
      power_on();
      sw_init(8, 1, 2, 1'b1, 8'hFF);

      if (want("forced")) begin
        case_begin("forced", 90000);

        // acknowledgments with no shootdown outstanding are ignored
        spurious_ack = 8'hFF;
        core_cycles(4);

        // every frame held by a TLB: evictions go through shootdowns and acknowledgments
        for (int k = 0; k < 3; k++) begin
          for (int c = 0; c < 8; c++) miss_start(c, keys[c][k], k != 1, 1'b0);
          for (int c = 0; c < 8; c++) miss_wait(c, 30000);
        end
        ack_min = 250;
        ack_max = 300;
        for (int c = 0; c < 8; c++) miss_start(c, keys[c][0], 1'b0, 1'b0);
        for (int c = 0; c < 8; c++) miss_wait(c, 60000);
        ack_min = 5;
        ack_max = 60;
        wait_quiet(20000);
        wait_still(300, 20000);
        read_counter(REG_SHOOTDOWNS, shootdowns);
        $display("DR-8: %0d shootdowns for %0d fills in 8 frames", shootdowns_seen, fills_seen);
        if (shootdowns_seen < 8) fail("DR-8: evictions of held frames did not use shootdowns");
        check_counters("DR-8");

        // a clear queued behind a busy bank must not erase the newer residence set
        restart(64, 16, 32, 1'b1);
        notices_on = 1'b1;
        set_tlb_size(4);
        model_speed(100, 2, 4, 100, 0, 100, 8, 2, 10);
        v = add_page(0, 36'h9_0000, 1'b1);
        for (int c = 1; c < 8; c++) begin
          for (int k = 0; k < 8; k++) busy_keys[c][k] = add_page(c, 36'hA_0000 + 36'(c * 'h100 + k * 'h9), 1'b1);
        end
        for (int c = 1; c < 8; c++) begin
          for (int k = 0; k < 8; k++) miss(c, busy_keys[c][k], 1'b0);
        end
        count = 0;
        late = 0;
        for (int trial = 0; trial < 12; trial++) begin
          miss(0, v, 1'b1);
          busy_frame = frame_of(v);
          for (int c = 1; c < 8; c++) begin
            pool_size[c] = 0;
            pool_cursor[c] = 0;
            for (int k = 0; k < 8; k++) begin
              frame = frame_of(busy_keys[c][k]);
              if (frame != '1 && frame[0] == busy_frame[0]) pool_add(c, busy_keys[c][k], 1'b0);
            end
            gen_budget[c] = -1;
            gen_on[c] = pool_size[c] > 0;
          end
          pool_size[0] = 1;
          pool_cursor[0] = 0;
          pool_key[0][0] = fillers[0];
          core_cycles(60);
          tlb_drop_key(0, v, 1'b1);
          gen_budget[0] = 1;
          gen_on[0] = 1'b1;
          core_cycles(trial);
          miss_start(0, v, 1'b0, 1'b0);
          miss_wait(0, 3000);

          // The notice may clear the bit and let the sweep evict the frame before the miss, which then gets
          // another frame. Only an answer naming the noticed frame meets the clear.
          frame = dir_pfn[0];
          if (dir_fault[0] || dir_nc[0] || !tlb_index.exists({3'd0, v}))
            fail($sformatf("case 4 trial %0d: core 0 was answered fault=%0d nc=%0d and holds no frame for the page",
                           trial, dir_fault[0], dir_nc[0]));
          if (frame == busy_frame) late++;
          shootdowns = shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0;
          gen_on[0] = 1'b0;
          tlb_drop_key(0, fillers[0], 1'b0);
          core_cycles(40);
          for (int c = 1; c < 8; c++) gen_on[c] = 1'b0;
          wait_quiet(5000);

          // a forced sweep may evict the frame first, with its own shootdown, even while the lock is set up
          relock_pte(v);
          if (!shootdown_mask_of.exists(frame[19:0]) || !shootdown_mask_of[frame[19:0]][0] ||
              (shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0) == shootdowns)
            fail($sformatf("case 4 trial %0d: frame %0h evicted without a shootdown to core 0", trial, frame));
          else count++;
        end
        $display("case 4: %0d of 12 evictions shot core 0 down, %0d of 12 answers named the noticed frame", count, late);
        if (late < 6) fail($sformatf("case 4: only %0d of 12 answers named the frame whose clear was in flight", late));
        read_counter(REG_CLEARS_DROPPED, count);
        $display("case 4: CLEARS_DROPPED %0d", count);
        wait_quiet(10000);

        // a notice for F that reaches the block while F is evicted and refilled, before the core is answered with F
        // again: the new answer's residence set must survive the clear
        restart(4, 1, 2, 1'b1);
        set_tlb_size(8);
        count = 0;
        late = 0;
        for (int trial = 0; trial < 10; trial++) begin
          v = add_page(0, 36'h9_1000 + 36'(trial * 'h11), 1'b1);
          busy_keys[5][0] = add_page(5, 36'h9_2000 + 36'(trial * 'h11), 1'b1);
          busy_keys[7][0] = add_page(7, 36'h9_2800 + 36'(trial * 'h11), 1'b1);
          busy_keys[4][0] = add_page(4, 36'h9_3800 + 36'(trial * 'h11), 1'b1);
          notice_accept_cycle[0] = -1;
          miss(0, v, 1'b1);
          frame = frame_of(v);
          tlb_drop_key(0, v, 1'b1);
          lock_setup(v, key_leaf(v));
          fork
            reg_write(REG_INV_COMMAND, 32'd3);
            begin
              core_cycles(24 + 2 * trial);
              miss_start(0, fillers[0], 1'b0, 1'b0);
            end
          join
          wait_lock("case 4 clear during eviction", status);
          pt_mem[key_leaf(v)] = leaf_pte(leaf_page[key_leaf(v)], 1'b1, 1'b0);
          refresh_inflight();
          release_pte(v, "case 4 clear during eviction");
          miss_wait(0, 3000);
          tlb_drop_key(0, fillers[0], 1'b0);

          // Cores 5 and 7 empty the queue and core 4 takes the frame that the hand pushes first, so that the hand
          // pushes F, which the command left invalid, ahead of the refill of V.
          miss_start(5, busy_keys[5][0], 1'b0, 1'b0);
          miss_start(7, busy_keys[7][0], 1'b0, 1'b0);
          miss_wait(5, 3000);
          miss_wait(7, 3000);
          miss(4, busy_keys[4][0], 1'b0);
          miss_start(0, v, 1'b0, 1'b0);
          if (trial % 2 == 1) miss_start(6, v, 1'b0, 1'b0);
          miss_wait(0, 3000);
          miss_wait(6, 3000);
          if (dir_pfn[0] == frame) begin
            count++;
            if (notice_accept_cycle[0] >= 0 && notice_accept_frame[0] == frame[19:0] &&
                shootdown_cycle_of.exists(frame[19:0]) && shootdown_cycle_of[frame[19:0]] >= notice_accept_cycle[0])
              late++;
          end
          if (trial % 2 == 1) forget(6, v, fillers[6]);
          core_cycles(30);
          change_cached_pte(v, leaf_pte(leaf_page[key_leaf(v)], 1'b1, 1'b0), release_cycle);
          tlb_drop_key(5, busy_keys[5][0], 1'b1);
          miss(5, fillers[5], 1'b0);
          tlb_drop_key(7, busy_keys[7][0], 1'b1);
          miss(7, fillers[7], 1'b0);
          tlb_drop_key(4, busy_keys[4][0], 1'b1);
          miss(4, fillers[4], 1'b0);
        end
        $display("case 4: %0d of 10 refills landed in the noticed frame, %0d of them after a notice taken before the frame's shootdown",
                 count, late);
        if (late < 3) fail($sformatf("case 4: only %0d of 10 refills met a notice that was in the block at the shootdown", late));
        wait_quiet(10000);
        case_end();
      end

      // PM-7: a notice for F waits at a full port while F is shot down, refilled and answered to the core for a
      // new page
      if (want("pm7")) begin
        case_begin("pm7", 40000);
        model_speed(100, 2, 4, 100, 0, 100, 8, 2, 10);
        restart(3, 1, 2, 1'b1);
        notices_on = 1'b1;
        late = late_notices;
        set_tlb_size(16);
        v = add_page(0, 36'h9_3000, 1'b0);
        busy_keys[7][0] = add_page(7, 36'h9_3100, 1'b1);
        busy_keys[0][1] = add_page(0, 36'h9_3200, 1'b1);
        busy_keys[7][1] = add_page(7, 36'h9_3400, 1'b1);

        // F holds core 0's page and core 7 holds another frame. The last frame stays in the queue at the low
        // mark, so the hand rests.
        shootdowns = shootdowns_seen;
        miss(0, v, 1'b0);
        frame = frame_of(v);
        miss(7, busy_keys[7][0], 1'b0);
        core_cycles(100);
        if (shootdowns_seen != shootdowns)
          fail($sformatf("PM-7: %0d shootdowns before the notice", shootdowns_seen - shootdowns));

        // core 0's miss on a new page and core 7's wait at their leaf reads
        hold_on[0] = 1'b1;
        hold_addr[0] = key_leaf(busy_keys[0][1]);
        hold_hits[0] = 0;
        hold_on[1] = 1'b1;
        hold_addr[1] = key_leaf(busy_keys[7][1]);
        hold_hits[1] = 0;
        hold_on[2] = 1'b1;
        hold_addr[2] = key_leaf(busy_keys[7][1]);
        hold_hits[2] = 0;
        hold_write = 1'b1;
        miss_start(0, busy_keys[0][1], 1'b0, 1'b0);
        miss_start(7, busy_keys[7][1], 1'b0, 1'b0);
        hold_set.delete();
        hold_on[3] = 1'b1;
        hold_hits[3] = 0;
        for (int c = 1; c < 7; c++) begin
          pool_size[c] = 0;
          pool_cursor[c] = 0;
          for (int k = 0; k < 8; k++) begin
            busy_keys[c][k] = add_nc_page(c, 36'h9_4000 + 36'(c * 'h100 + k));
            hold_set[key_leaf(busy_keys[c][k])] = 1'b1;
            pool_add(c, busy_keys[c][k], 1'b0);
          end
          gen_budget[c] = pool_size[c];
          gen_on[c] = 1'b1;
        end
        core_cycles(400);
        pool_size[0] = 2;
        pool_cursor[0] = 0;
        pool_key[0][0] = fillers[0];
        pool_key[0][1] = add_nc_page(0, 36'h9_3300);
        gen_budget[0] = 1;
        gen_on[0] = 1'b1;
        core_cycles(100);
        tlb_drop_key(0, v, 1'b1);
        gen_budget[0] = 1;
        core_cycles(100);
        if (!req_active[0] || !req_evict_valid[0])
          fail($sformatf("PM-7: core 0's miss with the notice was taken before the shootdown; %0d misses in flight (%0d %0d %0d %0d %0d %0d %0d %0d), %0d leaf reads held",
                         inflight_total, inflight_of(0), inflight_of(1), inflight_of(2), inflight_of(3), inflight_of(4),
                         inflight_of(5), inflight_of(6), inflight_of(7), hold_hits[3]));
        if (hold_hits[0] == 0 || hold_hits[1] == 0)
          fail($sformatf("PM-7: leaf reads held: %0d of core 0's, %0d of core 7's", hold_hits[0], hold_hits[1]));
        change_cached_pte(v, leaf_pte(leaf_page[key_leaf(v)], 1'b0, 1'b0), release_cycle);

        // The command leaves F invalid for the hand. Core 7's fill takes the queued frame and waits at its PU
        // write, which keeps its entry. The hand then starts and pushes F ahead of any frame that it evicts, and
        // core 0's fill takes F while the table is still full.
        pt_release(1);
        count = 0;
        while (hold_hits[2] == 0 && count < 3000) begin
          core_cycles(1);
          count++;
        end
        if (hold_hits[2] == 0) fail("PM-7: core 7's fill wrote no PU within 3000 cycles");
        core_cycles(100);
        pt_release(0);
        miss_wait(0, 5000);
        $display("late notice: core 0 answered with frame %0h, its notice for frame %0h %s", dir_pfn[0], frame,
                 req_active[0] ? "still waits" : "was taken");
        if (late_notices == late || dir_pfn[0] != frame)
          fail($sformatf("PM-7: core 0 was answered %0h at cycle %0d, not frame %0h while its miss with the notice waited",
                         dir_pfn[0], dir_rsp_cycle[0], frame));
        pt_release(2);
        hold_write = 1'b0;
        miss_wait(7, 5000);
        pt_release(3);
        hold_set.delete();
        wait_quiet(5000);
        shootdown_mask_of.delete(frame[19:0]);
        change_cached_pte(busy_keys[0][1], leaf_pte(leaf_page[key_leaf(busy_keys[0][1])], 1'b1, 1'b0), release_cycle);
        if (!shootdown_mask_of.exists(frame[19:0]) || !shootdown_mask_of[frame[19:0]][0])
          fail("late notice: the frame was evicted again without a shootdown to the core that holds it");
        wait_quiet(10000);
        case_end();
      end

      // A PTE-cache hit on a page whose frame a forced eviction is shooting down: the miss must wait for the
      // eviction and never be answered with the frame. Core 3 holds the frame and acknowledges late, and cores 1
      // and 2 hold the other two frames, so the sweep that their fills set off can only force.
      if (want("sweep_hit")) begin
        int walks;
        int hits;
        case_begin("sweep_hit", 20000);
        model_speed(100, 2, 4, 100, 0, 100, 8, 2, 10);
        restart(3, 1, 2, 1'b1);
        notices_on = 1'b1;
        set_tlb_size(16);
        v = add_page(0, 36'h9_5013, 1'b1);
        busy_keys[1][0] = add_page(1, 36'h9_5127, 1'b1);
        busy_keys[2][0] = add_page(2, 36'h9_523B, 1'b1);
        miss(0, v, 1'b1);
        frame = frame_of(v);
        read_counter(REG_HITS, hits);
        miss(3, v, 1'b0);
        read_counter(REG_HITS, count);
        if (count != hits + 1 || dir_pfn[3] != frame)
          fail($sformatf("sweep hit: core 3 was answered %0h, %0d PTE-cache hits; expected frame %0h from the PTE cache",
                         dir_pfn[3], count - hits, frame));
        forget(0, v, fillers[0]);
        ack_min = 400;
        ack_max = 400;
        shootdowns = shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0;
        miss(1, busy_keys[1][0], 1'b0);
        miss(2, busy_keys[2][0], 1'b0);
        count = 0;
        while ((shootdowns_of.exists(frame[19:0]) ? shootdowns_of[frame[19:0]] : 0) == shootdowns && count < 3000) begin
          core_cycles(1);
          count++;
        end
        if (count == 3000) fail($sformatf("sweep hit: setup: frame %0h was not shot down within 3000 cycles", frame));
        read_counter(REG_WALKS, walks);
        miss_start(4, v, 1'b0, 1'b0);
        core_cycles(150);
        read_counter(REG_WALKS, count);
        if (!dir_busy[4]) fail($sformatf("sweep hit: core 4 was answered %0h at cycle %0d while the shootdown waited",
                                         dir_pfn[4], dir_rsp_cycle[4]));
        if (count != walks) fail($sformatf("sweep hit: setup: the miss walked (%0d walks) instead of hitting the PTE cache", count - walks));
        miss_wait(4, 5000);
        ack_min = 2;
        ack_max = 10;
        $display("sweep hit: frame %0h shot down to %b, core 4 answered %0h after the eviction", frame,
                 shootdown_mask_of[frame[19:0]], dir_pfn[4]);
        wait_quiet(5000);
        case_end();
      end

      // a full miss table whose last entry takes a read from port 7 and then a write from port 0 on a read-only
      // page: each waiter keeps its own write bit. Level 2 is held for the others, since only eight leaf reads
      // are issued at a time.
      if (want("full_table")) begin
        case_begin("full_table", 20000);
        model_speed(100, 2, 4, 100, 0, 100, 8, 2, 10);
        restart(8, 1, 2, 1'b1);
        v = add_page(7, 36'h9_5000, 1'b0);
        hold_set.delete();
        hold_set[key_leaf(v)] = 1'b1;
        hold_on[3] = 1'b1;
        hold_hits[3] = 0;
        for (int c = 1; c < 6; c++) begin
          pool_size[c] = 0;
          pool_cursor[c] = 0;
          for (int k = 0; k < 3; k++) begin
            busy_keys[c][k] = add_nc_page(c, 36'h9_6000 + 36'(c * 'h100 + k));
            hold_set[walk_word(busy_keys[c][k], 2)] = 1'b1;
            pool_add(c, busy_keys[c][k], 1'b0);
          end
          gen_budget[c] = 3;
          gen_on[c] = 1'b1;
        end
        count = 0;
        while (hold_hits[3] < 15 && count < 2000) begin
          core_cycles(1);
          count++;
        end
        miss_start(7, v, 1'b0, 1'b0);
        while (hold_hits[3] < 16 && count < 4000) begin
          core_cycles(1);
          count++;
        end
        if (hold_hits[3] < 16) fail($sformatf("full table: only %0d walk reads held", hold_hits[3]));
        miss_start(0, v, 1'b1, 1'b0);
        core_cycles(60);
        pt_release(3);
        hold_set.delete();
        miss_wait(7, 5000);
        miss_wait(0, 5000);
        if (dir_fault[7] || !dir_fault[0])
          fail($sformatf("full table: read of port 7 fault %0d, write of port 0 fault %0d", dir_fault[7], dir_fault[0]));
        wait_quiet(10000);
        case_end();
      end

      if (want("pm6")) begin
        case_begin("pm6", 20000);
        pm6_case(fillers);
        case_end();
      end

      if (want("pm8")) begin
        case_begin("pm8", 20000);
        pm8_case(fillers);
        case_end();
      end

      if (want("rv12")) begin
        case_begin("rv12", 20000);
        rv12_case();
        case_end();
      end

      if (want("lock_table")) begin
        case_begin("lock_table", 20000);
        lock_table_case();
        case_end();
      end
    endtask

    // PM-2: core 0's miss on A allocates with its fill held at the memory stop. INV_COMMAND 1 on A, issued at
    // offsets after the leaf response, makes A's entry stale, and core 1 then misses on A, so that a second walk of
    // A's PTE can meet the allocation's lock. A gets exactly one fill and one frame.
    static task pm2_case();
      logic [38:0] a;
      logic [44:0] leaf;
      logic [35:0] page;
      longint      released;
      longint      pu_cycle;
      longint      final_cycle;
      longint      leaf_cycle;
      logic [38:0] keys [4];
      logic [38:0] victim;
      logic [19:0] frame;
      bit          found;
      int          first_log;
      int          reads_before;
      int          in_lock;
      int          waited;
      restart(16, 2, 4, 1'b1);
      clear_counts();
      in_lock = 0;
      for (int d = 0; d < 16; d++) begin
        a = add_page(0, 36'h5_9000 + 36'(d * 'h201), 1'b1);
        leaf = key_leaf(a);
        page = leaf_page[leaf];
        first_log = log_addr.size();
        hold_on[0] = 1'b1;
        hold_addr[0] = leaf;
        hold_hits[0] = 0;
        stop_hold_key = {1'b0, page};
        stop_hold_on = 1'b1;
        miss_start(0, a, 1'b0, 1'b1);
        waited = 0;
        while (hold_hits[0] == 0 && waited < 2000) begin
          core_cycles(1);
          waited++;
        end
        if (hold_hits[0] == 0) fail($sformatf("PM-2 offset %0d: core 0's walk never reached its leaf read", d));

        // the allocation starts, the key is invalidated around its lock, and core 1 misses on the key
        reads_before = walk_reads_of.exists(leaf) ? walk_reads_of[leaf] : 0;
        pt_release(0);
        released = cycle;
        core_cycles(2 * d);
        invalidate_key(a);
        miss_start(1, a, 1'b0, 1'b1);
        leaf_cycle = -1;
        for (int i = 0; i < 300; i++) begin
          core_cycles(1);
          if (leaf_cycle < 0 && walk_reads_of.exists(leaf) && walk_reads_of[leaf] > reads_before)
            leaf_cycle = walk_read_cycle[leaf];
        end
        stop_hold_on = 1'b0;
        miss_wait(0, 3000);
        miss_wait(1, 3000);

        pu_cycle = -1;
        final_cycle = -1;
        for (int i = first_log; i < log_addr.size(); i++) begin
          if (log_addr[i] != leaf) continue;
          if (log_tag[i] >= 32 && log_tag[i] < 36 && pu_cycle < 0) pu_cycle = log_cycle[i];
          if (log_data[i][3] && final_cycle < 0) final_cycle = log_cycle[i];
        end
        if (leaf_cycle >= 0 && pu_cycle >= 0 && leaf_cycle > released && (final_cycle < 0 || leaf_cycle < final_cycle))
          in_lock++;
        if (!fills_of.exists(page) || fills_of[page] != 1)
          fail($sformatf("PM-2 offset %0d: page %0h was filled %0d times", d, page, fills_of.exists(page) ? fills_of[page] : 0));
        if (dir_fault[0] || dir_fault[1] || dir_pfn[0] != dir_pfn[1])
          fail($sformatf("PM-2 offset %0d: core 0 answered pfn=%0h fault=%0d at cycle %0d, core 1 pfn=%0h fault=%0d at cycle %0d",
                         d, dir_pfn[0], dir_fault[0], dir_rsp_cycle[0], dir_pfn[1], dir_fault[1], dir_rsp_cycle[1]));
        if (final_cycle >= 0 && dir_rsp_cycle[1] < final_cycle)
          fail($sformatf("PM-2 offset %0d: core 1 answered at cycle %0d, before the final PTE write at %0d", d,
                         dir_rsp_cycle[1], final_cycle));
        $display("PM-2 offset %0d: leaf response at %0d, PU write at %0d, core 1 accepted at %0d, its leaf read at %0d, final PTE at %0d; frames %0h and %0h",
                 d, released, pu_cycle, dir_accept[1], leaf_cycle, final_cycle, dir_pfn[0], dir_pfn[1]);
        tlb_drop_key(0, a, 1'b1);
        tlb_drop_key(1, a, 1'b1);
      end
      $display("PM-2: %0d of 16 offsets had core 1's leaf read taken while the allocation held the PTE", in_lock);
      wait_quiet(5000);

      // the same under an eviction: the leaf read is taken while the shootdown of F waits, after the lock and before
      // the PU write, and its response is held until the eviction has ended, or until F holds another page
      for (int trial = 0; trial < 2; trial++) begin
        for (int k = 0; k < 4; k++) keys[k] = add_page(5, 36'h5_A000 + 36'(trial * 'h400 + k * 'h21), 1'b1);
        force_slow_eviction(keys, victim, found);
        if (!found) begin
          fail($sformatf("PM-2 eviction trial %0d: no eviction of a held frame with a shootdown", trial));
          continue;
        end
        frame = sd_frame;
        leaf = key_leaf(victim);
        page = leaf_page[leaf];
        hold_on[0] = 1'b1;
        hold_addr[0] = leaf;
        hold_hits[0] = 0;
        miss_start(4, victim, 1'b0, 1'b0);
        waited = 0;
        while (hold_hits[0] == 0 && waited < 400) begin
          core_cycles(1);
          waited++;
        end
        if (hold_hits[0] == 0 || sd_wait_mask == 0) begin
          fail($sformatf("PM-2 eviction trial %0d: core 4's leaf read was not taken while the shootdown of %0h waited",
                         trial, frame));
        end
        leaf_cycle = walk_read_cycle[leaf];
        waited = 0;
        while (!evict_final_cycle.exists(leaf) && waited < 3000) begin
          core_cycles(1);
          waited++;
        end
        if (trial == 1) miss_wait(3, 3000);
        core_cycles(20);
        $display("PM-2 eviction trial %0d: frame %0h (page %0h), leaf read at %0d, final PTE at %0d, frame now %s %0h",
                 trial, frame, page, leaf_cycle, evict_final_cycle.exists(leaf) ? evict_final_cycle[leaf] : -1,
                 frame_live.exists(frame) && frame_live[frame] ? "holds" : "free, last",
                 frame_page.exists(frame) ? frame_page[frame] : 36'h0);
        pt_release(0);
        miss_wait(4, 3000);
        miss_wait(3, 3000);
        if (!dir_fault[4] && !dir_nc[4] && dir_pfn[4] == {16'd0, frame} &&
            !(fills_of.exists(page) && frame_live.exists(frame) && frame_live[frame] && frame_page[frame] == page))
          fail($sformatf("PM-2 eviction trial %0d: core 4 answered %0h at cycle %0d from a leaf read taken at %0d before the PU write",
                         trial, dir_pfn[4], dir_rsp_cycle[4], leaf_cycle));
        ack_min = 1;
        ack_max = 6;
        wait_quiet(5000);
      end
    endtask

    // PM-5: two misses on pages of one PTE-cache set allocate at once. A later miss on each from another core is
    // answered from the PTE cache with the same frame.
    static task pm5_case();
      logic [38:0] keys [2];
      logic [44:0] leaves [2];
      int          mark [2];
      int          final_write [2];
      int          first_log;
      int          hits_before;
      int          hits_after;
      int          walks;
      int          overlapped;
      restart(64, 4, 8, 1'b1);
      clear_counts();
      overlapped = 0;
      for (int trial = 0; trial < 12; trial++) begin
        keys[0] = add_page(3, 36'h6_1000 | 36'(trial + 'h20), 1'b1);
        keys[1] = add_page(3, 36'h7_2000 | 36'(trial + 'h20), 1'b1);
        first_log = log_addr.size();
        miss_start(0, keys[0], 1'b0, 1'b1);
        core_cycles(trial % 4);
        miss_start(1, keys[1], 1'b0, 1'b1);
        miss_wait(0, 3000);
        miss_wait(1, 3000);
        for (int k = 0; k < 2; k++) begin
          leaves[k] = key_leaf(keys[k]);
          mark[k] = -1;
          final_write[k] = -1;
          for (int i = first_log; i < log_addr.size(); i++) begin
            if (log_addr[i] != leaves[k]) continue;
            if (log_tag[i] >= 32 && log_tag[i] < 36 && mark[k] < 0) mark[k] = i;
            if (log_data[i][3] && final_write[k] < 0) final_write[k] = i;
          end
        end
        if (mark[0] >= 0 && mark[1] >= 0 && mark[0] < final_write[1] && mark[1] < final_write[0]) overlapped++;
        for (int k = 0; k < 2; k++) begin
          read_counter(REG_HITS, hits_before);
          walks = walk_reads;
          miss_start(2 + k, keys[k], 1'b0, 1'b1);
          miss_wait(2 + k, 2000);
          read_counter(REG_HITS, hits_after);
          if (hits_after != hits_before + 1 || walk_reads != walks)
            fail($sformatf("PM-5 trial %0d: the later miss of core %0d was no PTE-cache hit (HITS +%0d, %0d walk reads on pt_req)",
                           trial, 2 + k, hits_after - hits_before, walk_reads - walks));
          if (dir_pfn[2 + k] != dir_pfn[k])
            fail($sformatf("PM-5 trial %0d: core %0d answered %0h at cycle %0d, core %0d had %0h", trial, 2 + k,
                           dir_pfn[2 + k], dir_rsp_cycle[2 + k], k, dir_pfn[k]));
        end
        for (int c = 0; c < 4; c++) tlb_drop_key(c, keys[c % 2], 1'b1);
      end
      $display("PM-5: %0d of 12 trials had both allocations between their PU and final writes at once", overlapped);
      if (overlapped == 0) fail("PM-5: no trial had both allocations in flight at once");
      wait_quiet(5000);
    endtask

    // Evict the page of a key, either through the PTE lock with the PTE left as it was, or by misses of cores 1 to 7
    // on new pages until the evictor has taken it.
    static task evict_page(logic [38:0] key, bit by_lock, string what);
      logic [44:0] leaf;
      logic [38:0] extra;
      logic [31:0] status;
      longint      last_final;
      leaf = key_leaf(key);
      last_final = evict_final_cycle.exists(leaf) ? evict_final_cycle[leaf] : -1;
      if (by_lock) begin
        lock_pte(key, leaf);
        wait_lock(what, status);
        pt_mem[leaf] = pt_read(leaf) & ~64'h10;
        refresh_inflight();
        release_pte(key, what);
      end else begin
        for (int i = 0; i < 40 && (evict_final_cycle.exists(leaf) ? evict_final_cycle[leaf] : -1) == last_final; i++) begin
          extra = add_page(1 + i % 7, 36'hB_0000 + 36'(demand_pages * 'h13), 1'b0);
          demand_pages++;
          miss(1 + i % 7, extra, 1'b0);
        end
      end
      if ((evict_final_cycle.exists(leaf) ? evict_final_cycle[leaf] : -1) == last_final)
        fail($sformatf("%s: the page of %0d:%0h was not evicted", what, key[38:36], key[35:0]));
    endtask

    // PM-6: core 0 drops its entry for F and takes a shootdown of F before its next miss, so the notice goes with
    // it. F is then refilled and answered to core 0, and the next eviction of F shoots core 0 down. Trial 0 evicts
    // by demand for frames, trial 1 through the PTE lock.
    static task pm6_case(logic [38:0] fillers [8]);
      logic [38:0] v;
      logic [38:0] w;
      logic [38:0] candidate;
      logic [35:0] frame;
      string       what;
      model_speed(100, 2, 4, 100, 0, 100, 8, 2, 10);
      for (int trial = 0; trial < 2; trial++) begin
        what = $sformatf("PM-6 trial %0d", trial);
        restart(4, 1, 2, 1'b1);
        clear_counts();
        notices_on = 1'b1;
        set_tlb_size(8);
        v = add_page(0, 36'h9_7000 + 36'(trial * 'h400), 1'b1);
        miss(0, v, 1'b1);
        frame = frame_of(v);
        tlb_drop_key(0, v, 1'b1);
        if (!notice_valid[0] || notice_frame[0] != frame[19:0])
          fail($sformatf("%s: core 0 holds no notice for frame %0h after dropping its entry", what, frame));
        evict_page(v, trial == 1, what);
        if (!shootdown_mask_of.exists(frame[19:0]) || !shootdown_mask_of[frame[19:0]][0])
          fail($sformatf("%s: the eviction of frame %0h sent core 0 no shootdown, though it never sent its notice", what,
                         frame));
        else if (notice_valid[0] && notice_frame[0] == frame[19:0])
          fail($sformatf("%s: core 0 kept its unsent notice for frame %0h across the shootdown", what, frame));

        w = '1;
        for (int i = 0; i < 8 && w == '1; i++) begin
          candidate = add_page(0, 36'h9_7100 + 36'(trial * 'h400 + i * 'h11), 1'b1);
          miss(0, candidate, 1'b0);
          if (!dir_fault[0] && dir_pfn[0] == frame) w = candidate;
        end
        if (w == '1) begin
          fail($sformatf("%s: frame %0h was not refilled for core 0", what, frame));
          continue;
        end
        miss(0, fillers[0], 1'b0);
        if (req_evict_valid[0] && req_evict_frame[0] == frame[19:0])
          fail($sformatf("%s: core 0's miss after the refill carried a notice for frame %0h", what, frame));
        core_cycles(40);
        shootdown_mask_of.delete(frame[19:0]);
        evict_page(w, trial == 1, {what, ", second eviction"});
        if (!shootdown_mask_of.exists(frame[19:0]) || !shootdown_mask_of[frame[19:0]][0])
          fail($sformatf("%s: the eviction of frame %0h, which core 0 holds for another page, sent core 0 no shootdown",
                         what, frame));
        wait_quiet(5000);
      end
    endtask

    // PM-8: core 0 replaces two entries before its next miss, and only the later notice leaves. The eviction of the
    // other frame must still shoot core 0 down. Trial 0 evicts by demand for frames, trial 1 through the PTE lock.
    static task pm8_case(logic [38:0] fillers [8]);
      logic [38:0] v [2];
      logic [38:0] carrier;
      logic [35:0] frames [2];
      string       what;
      model_speed(100, 2, 4, 100, 0, 100, 8, 2, 10);
      carrier = add_nc_page(0, 36'h9_8F00);
      for (int trial = 0; trial < 2; trial++) begin
        what = $sformatf("PM-8 trial %0d", trial);
        restart(8, 1, 2, 1'b1);
        clear_counts();
        notices_on = 1'b1;
        set_tlb_size(8);
        for (int i = 0; i < 2; i++) begin
          v[i] = add_page(0, 36'h9_8000 + 36'(trial * 'h400 + i * 'h13), 1'b1);
          miss(0, v[i], 1'b1);
          frames[i] = frame_of(v[i]);
        end
        if (frames[0] == frames[1]) fail($sformatf("%s: both pages are in one frame", what));
        tlb_drop_key(0, v[0], 1'b1);
        tlb_drop_key(0, v[1], 1'b1);
        miss(0, fillers[0], 1'b0);
        if (!req_evict_valid[0] || req_evict_frame[0] != frames[1][19:0])
          fail($sformatf("%s: core 0's next miss carried notice %0d for frame %0h, expected the one for %0h", what,
                         req_evict_valid[0], req_evict_frame[0], frames[1]));
        miss(0, carrier, 1'b0);
        if (req_evict_valid[0])
          fail($sformatf("%s: core 0's second miss carried a notice for frame %0h", what, req_evict_frame[0]));
        core_cycles(40);
        evict_page(v[0], trial == 1, what);
        if (!shootdown_mask_of.exists(frames[0][19:0]) || !shootdown_mask_of[frames[0][19:0]][0])
          fail($sformatf("%s: the eviction of frame %0h, whose notice core 0 dropped, sent core 0 no shootdown", what,
                         frames[0]));
        if (trial == 1) begin
          shootdown_mask_of.delete(frames[1][19:0]);
          evict_page(v[1], 1'b1, what);
          $display("%s: the eviction of frame %0h, whose notice core 0 sent, %s core 0", what, frames[1],
                   shootdown_mask_of.exists(frames[1][19:0]) && shootdown_mask_of[frames[1][19:0]][0] ? "shot down" : "left out");
        end
        wait_quiet(5000);
      end
    endtask

    // STRESS: RANDOM TRAFFIC, LATENCIES, EVICTIONS AND SOFTWARE COMMANDS
    // RV-5: every page is locked and released with no change while the free queue stands at the high mark, so the
    // frames that the lock frees have no room in the queue. Round 0 has a high mark of 8 and locks with
    // CONTROL.ENABLE clear, round 1 a high mark of 256 with 40 pages. No command may hang, and each PTE reads the
    // PPN with VC and PU clear under the lock.
    static task rv5_case();
      logic [38:0] pages [40];
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [31:0] status;
      int          count;
      int          frames;
      int          high;
      int          evicted;
      for (int round = 0; round < 2; round++) begin
        count = round == 0 ? 24 : 40;
        frames = round == 0 ? 48 : 300;
        high = round == 0 ? 8 : 256;
        restart(frames, high - 4, high, 1'b1);
        clear_counts();
        wait_still(200, 8000);
        for (int i = 0; i < count; i++) pages[i] = add_page(4, 36'h4_C000 + 36'(round * 'h1000 + i * 'h25), 1'b1);
        for (int i = 0; i < count; i += 8) begin
          for (int c = 0; c < 8 && i + c < count; c++) miss_start(c, pages[i + c], c % 2 == 1, 1'b0);
          for (int c = 0; c < 8 && i + c < count; c++) miss_wait(c, 5000);
        end
        wait_still(200, 8000);
        if (round == 0) reg_write(REG_CONTROL, 32'h0);
        evicted = 0;
        for (int i = 0; i < count; i++) begin
          leaf = key_leaf(pages[i]);
          pte = pt_read(leaf);
          if (!pte[3]) continue;
          lock_pte(pages[i], leaf);
          wait_lock($sformatf("RV-5 round %0d page %0d", round, i), status);
          pte = pt_read(leaf);
          if (status[1] || pte[3] || pte[4] || pte[47:12] != leaf_page[leaf])
            fail($sformatf("RV-5 round %0d page %0d: COMMAND_STATUS %08h, PTE %016h under the lock, expected PPN %0h with VC and PU clear",
                           round, i, status, pte, leaf_page[leaf]));
          else evicted++;
          release_pte(pages[i], "RV-5");
        end
        if (evicted < count / 2) fail($sformatf("RV-5 round %0d: only %0d of %0d pages were cached and evicted by the lock",
                                                round, evicted, count));
        if (round == 0) reg_write(REG_CONTROL, 32'h1);
        for (int i = 0; i < count; i += 8) begin
          for (int c = 0; c < 8 && i + c < count; c++) miss_start(c, pages[i + c], 1'b0, 1'b1);
          for (int c = 0; c < 8 && i + c < count; c++) miss_wait(c, 5000);
        end
        $display("RV-5 round %0d: %0d pages locked and released at a high mark of %0d", round, evicted, high);
        wait_quiet(8000);
      end
    endtask

    // RV-11: four fills wait at the memory stop's command port, and a fifth miss needs a frame. Hits and NC misses of
    // other pages are still answered meanwhile.
    static task rv11_case();
      logic [38:0] fills [5];
      logic [38:0] cached [4];
      logic [38:0] uncached [6];
      int          starts;
      int          waited;
      int          late;
      restart(64, 4, 8, 1'b1);
      clear_counts();
      for (int i = 0; i < 4; i++) cached[i] = add_page(2, 36'h2_B000 + 36'(i * 'h11), 1'b1);
      for (int i = 0; i < 6; i++) uncached[i] = add_nc_page(2, 36'h2_B800 + 36'(i * 'h11));
      for (int i = 0; i < 5; i++) fills[i] = add_page(2, 36'h2_BC00 + 36'(i * 'h11), 1'b1);
      for (int i = 0; i < 4; i++) miss(i, cached[i], 1'b0);
      wait_still(100, 5000);
      starts = fill_starts;
      stop_cmd_ready_pct = 0;
      for (int i = 0; i < 4; i++) miss_start(i, fills[i], 1'b0, 1'b0);
      waited = 0;
      while (fill_starts < starts + 4 && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (fill_starts < starts + 4) fail($sformatf("RV-11: only %0d fills started while the stop held them", fill_starts - starts));
      miss_start(4, fills[4], 1'b0, 1'b0);
      core_cycles(100);
      late = 0;
      for (int round = 0; round < 3; round++) begin
        for (int c = 5; c < 8; c++) miss_start(c, cached[(c + round) % 4], 1'b0, 1'b0);
        for (int c = 5; c < 8; c++) begin
          miss_wait(c, 300);
          if (dir_busy[c]) late++;
        end
        for (int c = 5; c < 8; c++) miss_start(c, uncached[(c + round) % 6], 1'b0, 1'b0);
        for (int c = 5; c < 8; c++) begin
          miss_wait(c, 300);
          if (dir_busy[c]) late++;
        end
      end
      if (late > 0) fail($sformatf("RV-11: %0d hits and NC misses were not answered while four fills were held", late));
      if (!dir_busy[4]) $display("RV-11: note: the fifth miss was answered at cycle %0d while the fills were held", dir_rsp_cycle[4]);
      stop_cmd_ready_pct = 100;
      for (int c = 0; c < 8; c++) miss_wait(c, 5000);
      wait_quiet(5000);
    endtask

    // RV-12: FRAME_COUNT 4, four fills at once take every frame, so the sweep finds every frame queued. More
    // allocations must then complete by evicting the frames that the fills installed.
    static task rv12_case();
      logic [38:0] keys [12];
      int          starts;
      int          waited;
      restart(4, 1, 3, 1'b1);
      clear_counts();
      for (int i = 0; i < 12; i++) keys[i] = add_page(6, 36'h6_D000 + 36'(i * 'h17), 1'b1);
      wait_still(100, 5000);
      starts = fill_starts;
      stop_cmd_ready_pct = 0;
      for (int c = 0; c < 4; c++) miss_start(c, keys[c], 1'b0, 1'b0);
      waited = 0;
      while (fill_starts < starts + 4 && waited < 3000) begin
        core_cycles(1);
        waited++;
      end
      if (fill_starts < starts + 4) fail($sformatf("RV-12: only %0d of four fills started at once", fill_starts - starts));
      core_cycles(100);
      stop_cmd_ready_pct = 100;
      for (int c = 0; c < 4; c++) miss_wait(c, 3000);
      for (int round = 1; round < 3; round++) begin
        for (int c = 0; c < 4; c++) miss_start(4 * (round % 2) + c, keys[4 * round + c], 1'b0, 1'b0);
        waited = 0;
        for (int c = 0; c < 4; c++) begin
          while ((dir_pending[4 * (round % 2) + c] || dir_busy[4 * (round % 2) + c]) && waited < 6000) begin
            core_cycles(1);
            waited++;
          end
        end
        if (waited >= 6000) begin
          fail($sformatf("RV-12 round %0d: misses needing frames not answered within 6000 cycles (%0d shootdowns, %0d fills so far)",
                         round, shootdowns_seen, fills_seen));
          dump_inflight();
          return;
        end
      end
      wait_quiet(8000);
    endtask

    // The PTE lock taken while the table holds five other locks: four fills wait at the memory stop's command port
    // and a forced eviction waits for a late acknowledgment. The lock must show in COMMAND_STATUS from the moment it
    // is taken, hold misses on its PTE, and be freed by its release.
    static task lock_table_case();
      logic [38:0] held [4];
      logic [38:0] fills [4];
      logic [38:0] target;
      logic [44:0] leaf;
      logic [63:0] pte;
      logic [31:0] status;
      int          starts;
      int          shootdowns;
      int          waited;
      model_speed(100, 2, 4, 100, 0, 100, 8, 2, 10);
      restart(8, 2, 4, 1'b1);
      clear_counts();
      notices_on = 1'b0;
      set_tlb_size(64);
      for (int i = 0; i < 4; i++) held[i] = add_page(3, 36'h9_7000 + 36'(i * 'h13), 1'b1);
      for (int i = 0; i < 4; i++) fills[i] = add_page(3, 36'h9_7100 + 36'(i * 'h13), 1'b1);
      target = add_page(3, 36'h9_7200, 1'b1);
      leaf = key_leaf(target);

      // every frame held by a core or being filled
      for (int c = 0; c < 4; c++) miss_start(c, held[c], 1'b0, 1'b0);
      for (int c = 0; c < 4; c++) miss_wait(c, 3000);
      wait_still(100, 5000);
      starts = fill_starts;
      shootdowns = shootdowns_seen;
      stop_cmd_ready_pct = 0;
      ack_min = 3000;
      ack_max = 3000;
      for (int c = 4; c < 8; c++) miss_start(c, fills[c - 4], 1'b0, 1'b0);
      waited = 0;
      while ((fill_starts < starts + 4 || shootdowns_seen == shootdowns) && waited < 3000) begin
        core_cycles(1);
        waited++;
      end
      ack_min = 2;
      ack_max = 10;
      if (fill_starts < starts + 4 || shootdowns_seen == shootdowns) begin
        fail($sformatf("lock table: setup: %0d fills held and %0d shootdowns within 3000 cycles", fill_starts - starts,
                       shootdowns_seen - shootdowns));
        stop_cmd_ready_pct = 100;
        wait_quiet(10000);
        return;
      end

      // Command 3 takes its lock at once, but runs its PTE read only after the eviction ahead of it.
      pte = pt_read(leaf);
      lock_pte(target, leaf);
      core_cycles(60);
      miss_start(0, target, 1'b0, 1'b0);
      core_cycles(100);
      reg_expect(REG_COMMAND_STATUS, 32'hF, 32'h5, "lock table: lock taken behind the eviction");
      stop_cmd_ready_pct = 100;
      for (int c = 4; c < 8; c++) miss_wait(c, 3000);
      wait_lock("lock table", status);
      if (!status[1]) fail($sformatf("lock table: COMMAND_STATUS reads %08h, and the PTE named no frame", status));
      if (pt_read(leaf) != pte) fail($sformatf("lock table: PTE reads %016h under the lock, was %016h", pt_read(leaf), pte));
      core_cycles(200);
      if (!(dir_pending[0] || dir_busy[0]))
        fail($sformatf("lock table: the miss on the locked PTE was answered at cycle %0d", dir_rsp_cycle[0]));
      release_pte(target, "lock table");
      miss_wait(0, 3000);
      if (dir_fault[0] || dir_nc[0]) fail("lock table: the miss after the release was not answered with a frame");
      wait_quiet(10000);
    endtask

    // DEFECT CASES AT THE PORTS
    static task defects_start(int frame_count, int low, int high);
      model_speed(100, 2, 8, 100, 0, 100, 16, 1, 8);
      set_tlb_size(8);
      notices_on = 1'b1;
      idle_ack = '0;
      perr_final_on = 1'b0;
      restart(frame_count, low, high, 1'b1);
      clear_counts();
    endtask

    // Every core holds sd_ack high while it has no shootdown outstanding. The holder's sd_ack is therefore high in
    // the cycle of the pulse, which must not count, and its acknowledgment comes 2,000 cycles later.
    static task sd_ack_pulse_case();
      localparam int ACK_DELAY = 2000;
      logic [38:0] key;
      logic [44:0] leaf;
      logic [35:0] frame;
      logic [31:0] status;
      longint      pulse_cycle;
      longint      mark_cycle;
      int          waited;
      key = add_page(2, 36'h2_5A01, 1'b1);
      leaf = key_leaf(key);
      defects_start(64, 4, 16);
      idle_ack = 8'hFF;
      miss(2, key, 1'b0);
      frame = frame_of(key);
      if (frame == '1) begin
        fail("the miss was not answered with a frame");
        idle_ack = '0;
        return;
      end

      ack_min = ACK_DELAY;
      ack_max = ACK_DELAY;
      lock_pte(key, leaf);
      wait_lock("sd_ack_pulse", status);
      if (status[1]) fail("the lock says the PTE named no frame");
      if (!shootdowns_of.exists(frame[19:0]) || !shootdown_mask_of[frame[19:0]][2]) begin
        fail($sformatf("no shootdown of frame %0h to core 2", frame));
      end else begin
        pulse_cycle = shootdown_cycle_of[frame[19:0]];
        mark_cycle = -1;
        foreach (log_addr[i]) begin
          if (log_addr[i] == leaf && log_tag[i] == 41 && mark_cycle < 0) mark_cycle = log_cycle[i];
        end
        $display("sd_ack_pulse: shootdown of frame %0h at cycle %0d, acknowledged at %0d, PU write at %0d", frame,
                 pulse_cycle, pulse_cycle + ACK_DELAY, mark_cycle);
        if (mark_cycle < 0) fail($sformatf("the eviction of frame %0h wrote no PU", frame));
        else if (mark_cycle <= pulse_cycle + ACK_DELAY)
          fail($sformatf("PU written %0d cycles after the shootdown of frame %0h, before core 2's acknowledgment",
                         mark_cycle - pulse_cycle, frame));
      end

      waited = 0;
      while (sd_wait_mask != 0 && waited < ACK_DELAY + 100) begin
        core_cycles(1);
        waited++;
      end
      release_pte(key, "sd_ack_pulse");
      idle_ack = '0;
      ack_min = 1;
      ack_max = 8;
      wait_quiet(5000);
    endtask

    // A ROOT_HI write is abandoned in its wait states by a fabric reset of five cycles. The one access after the
    // release must be answered by its own action.
    static task fabric_reset_crossing_case();
      int          delays [3];
      int          delay;
      bit          write_access;
      bit          error;
      logic [31:0] data;
      logic [31:0] ignored;
      delays = '{10, 35, 60};
      defects_start(64, 4, 16);
      for (int v = 0; v < 6; v++) begin
        write_access = v % 2 == 0;
        delay = delays[v / 2];
        reg_write(REG_WATER_MARKS, {7'd0, 9'd16, 7'd0, 9'd4});
        reg_write(REG_ROOT_LO, root_sw[0][31:0]);
        reg_read(REG_RMAP_BASE_LO, ignored);
        fork
          ahb_transfer(1'b1, REG_ROOT_HI, {28'd0, root_sw[0][35:32]}, 3'd2, 1'b0, ignored, error);
          begin
            wait (ahb_sel);
            @(posedge fab_clk);
            repeat (delay) @(posedge fab_clk);
            fab_rst_level = 1'b0;
            repeat (5) @(posedge fab_clk);
            fab_rst_level = 1'b1;
          end
        join
        repeat (2) @(posedge fab_clk);
        if (write_access) begin
          ahb_transfer(1'b1, REG_WATER_MARKS, 32'h0014_0008, 3'd2, 1'b1, data, error);
          @(negedge core_clk);
          if (error) fail($sformatf("WATER_MARKS write %0d cycles into ROOT_HI answered ERROR", delay));
          reg_read(REG_WATER_MARKS, data);
          if (data != 32'h0014_0008)
            fail($sformatf("WATER_MARKS reads %08h after the write of 00140008 (reset %0d cycles into ROOT_HI)",
                           data, delay));
        end else begin
          ahb_transfer(1'b0, REG_FRAME_COUNT, '0, 3'd2, 1'b1, data, error);
          @(negedge core_clk);
          if (error || data != 32'd64)
            fail($sformatf("FRAME_COUNT read gave %08h resp %0d, expected 00000040 (reset %0d cycles into ROOT_HI)",
                           data, error, delay));
        end
        core_cycles(700);
      end
      reg_write(REG_WATER_MARKS, {7'd0, 9'd16, 7'd0, 9'd4});
      reg_expect(REG_FRAME_COUNT, '1, 32'd64, "fabric_reset_crossing: FRAME_COUNT at the end");
    endtask

    // The low mark is 0, which FRAME_COUNT 2 requires, so the evictor must still start.
    static task low_mark_zero_case();
      logic [38:0] key;
      key = add_page(4, 36'h4_0C01, 1'b1);
      defects_start(8, 0, 4);
      miss_start(4, key, 1'b0, 1'b0);
      miss_wait(4, 10000);
      if (dir_busy[4] || dir_pending[4]) return;
      if (dir_fault[4] || dir_nc[4]) fail("the miss was not answered with a frame");
      wait_quiet(5000);
    endtask

    // The first final PTE write of an eviction is answered with pt_rsp_err after it has taken effect. The PTE then
    // names the PPN, so a miss on the page must not be answered with the old frame.
    static task final_write_error_case();
      logic [38:0] keys [16];
      logic [38:0] victim;
      for (int k = 0; k < 16; k++) keys[k] = add_page(5, 36'h5_3000 + 36'(k * 'h105), 1'b1);
      defects_start(8, 2, 4);
      set_tlb_size(2);
      perr_final_on = 1'b1;
      for (int k = 0; k < 16 && perr_final_on; k++) miss(0, keys[k], 1'b1);
      if (perr_final_on) begin
        fail("no eviction wrote its final PTE");
        perr_final_on = 1'b0;
        return;
      end
      core_cycles(100);
      victim = leaf_key[perr_final_addr];
      $display("final_write_error: final PTE of %0d:%0h (frame %0h) failed at cycle %0d after it was written", victim[38:36],
               victim[35:0], perr_final_frame, perr_final_cycle);
      miss_start(1, victim, 1'b0, 1'b0);
      miss_wait(1, 5000);
      if (!dir_busy[1] && !dir_fault[1] && !dir_nc[1] && dir_pfn[1] == {16'd0, perr_final_frame} &&
          !(frame_live.exists(perr_final_frame) && frame_live[perr_final_frame]))
        fail($sformatf("miss on %0d:%0h answered with frame %0h, which its PTE no longer names",
                       victim[38:36], victim[35:0], perr_final_frame));
      wait_quiet(10000);
    endtask

    // FILL OF A PAGE WHOSE OLD FRAME STAYS VALID
    // The final PTE write of frame F's eviction fails after it has taken effect, so F stays valid for page P while
    // P's PTE names no frame. A write miss on P then fills another frame. The fill is held at the memory stop after
    // its PU write while the evictor sweeps every frame, and the answers to the block's later writes of P's PTE are
    // held until the fill's final write has been made, so that an eviction's final write can only come after it.
    // No eviction may write P's PTE between the fill's PU write and its final write, and the store made through the
    // fill's answer must reach memory.
    static task final_error_refill_case();
      logic [38:0] keys [16];
      logic [38:0] victim;
      logic [44:0] leaf;
      logic [35:0] page;
      logic [19:0] frame;
      logic [19:0] refill;
      logic [63:0] pte;
      content_t    content;
      bit          incomplete;
      longint      mark_cycle;
      longint      final_cycle;
      int          first_log;
      int          waited;
      for (int k = 0; k < 16; k++) keys[k] = add_page(3, 36'hC_1000 + 36'(k * 'h10B), 1'b1);
      defects_start(8, 2, 4);
      set_tlb_size(2);

      // failed final write on frame F
      perr_final_on = 1'b1;
      for (int k = 0; k < 16 && perr_final_on; k++) miss(0, keys[k], 1'b0);
      if (perr_final_on) begin
        fail("no eviction wrote its final PTE");
        perr_final_on = 1'b0;
        return;
      end
      wait_quiet(5000);
      leaf = perr_final_addr;
      victim = leaf_key[leaf];
      page = leaf_page[leaf];
      frame = perr_final_frame;
      pte = pt_read(leaf);
      if (pte[4:3] != 2'b00) begin
        fail($sformatf("PTE of %0d:%0h reads %016h after the failed final write, expected VC and PU clear",
                       victim[38:36], victim[35:0], pte));
        return;
      end

      // new fill of P, held after its PU write
      first_log = log_addr.size();
      stop_hold_key = {1'b0, page};
      stop_hold_on = 1'b1;
      miss_start(1, victim, 1'b1, 1'b0);
      mark_cycle = -1;
      waited = 0;
      while (mark_cycle < 0 && waited < 3000) begin
        core_cycles(1);
        waited++;
        for (int i = first_log; i < log_addr.size(); i++) begin
          if (log_addr[i] == leaf && log_tag[i] >= 32 && log_tag[i] < 36) mark_cycle = log_cycle[i];
        end
      end
      if (mark_cycle < 0) begin
        fail($sformatf("the write miss on %0d:%0h started no fill", victim[38:36], victim[35:0]));
        stop_hold_on = 1'b0;
        return;
      end
      hold_on[2] = 1'b1;
      hold_addr[2] = leaf;
      hold_hits[2] = 0;
      hold_write = 1'b1;

      // sweep of every frame while the fill waits
      reg_write(REG_WATER_MARKS, {7'd0, 9'd8, 7'd0, 9'd8});
      core_cycles(1500);
      reg_write(REG_WATER_MARKS, {7'd0, 9'd4, 7'd0, 9'd2});

      // memory stop released, then the answers of the PTE writes
      stop_hold_on = 1'b0;
      final_cycle = -1;
      waited = 0;
      while (final_cycle < 0 && waited < 3000) begin
        core_cycles(1);
        waited++;
        for (int i = first_log; i < log_addr.size(); i++) begin
          if (log_addr[i] == leaf && log_tag[i] >= 36 && log_tag[i] < 40) final_cycle = log_cycle[i];
        end
      end
      core_cycles(100);
      pt_release(2);
      hold_write = 1'b0;
      miss_wait(1, 3000);
      if (dir_busy[1] || dir_pending[1]) return;
      core_cycles(300);

      // eviction writes inside the fill
      $display("final_error_refill: frame %0h keeps page %0h of %0d:%0h; fill PU write at cycle %0d, final write at %0d, eviction PTE read at %0d",
               frame, page, victim[38:36], victim[35:0], mark_cycle, final_cycle,
               evict_read_cycle.exists(leaf) ? evict_read_cycle[leaf] : -1);
      if (final_cycle < 0) fail($sformatf("the fill of page %0h wrote no final PTE", page));
      for (int i = first_log; i < log_addr.size(); i++) begin
        if (log_addr[i] == leaf && (log_tag[i] == 41 || log_tag[i] == 42) && log_cycle[i] >= mark_cycle &&
            (final_cycle < 0 || log_cycle[i] <= final_cycle))
          fail($sformatf("eviction writes %016h (tag %0d) to the PTE of page %0h at cycle %0d, between the fill's PU write at %0d and its final write at %0d",
                         log_data[i], log_tag[i], page, log_cycle[i], mark_cycle, final_cycle));
      end
      if (!evict_read_cycle.exists(leaf) || evict_read_cycle[leaf] < mark_cycle)
        fail($sformatf("no eviction read the PTE of page %0h after the fill's PU write, so frame %0h was not evicted",
                       page, frame));
      if (dir_fault[1] || dir_nc[1]) begin
        fail($sformatf("the write miss on %0d:%0h was not answered with a frame", victim[38:36], victim[35:0]));
        wait_quiet(10000);
        return;
      end

      // P's PTE and memory against core 1's store
      refill = dir_pfn[1][19:0];
      if (frame_live.exists(refill) && frame_live[refill] && frame_page[refill] == page &&
          frame_of(victim) != {16'd0, refill})
        fail($sformatf("PTE of page %0h reads %016h while frame %0h holds the page with core 1's store", page,
                       pt_read(leaf), refill));
      wait_quiet(10000);
      evict_page(victim, 1'b1, "PTE lock of the page");
      wait_quiet(10000);
      content = latest_content({1'b0, page}, incomplete);
      if (content[18:0] != page_version[page])
        fail($sformatf("memory holds version %0d of page %0h, core 1 stored version %0d through frame %0h",
                       content[18:0], page, page_version[page], refill));
    endtask

    // ORPHAN FRAME OVER A LATER STORE
    // Frame X holds page P, dirty. Its eviction writes P back, and its final PTE write takes effect but is answered
    // with pt_rsp_err, so X stays valid and dirty while P's PTE names no frame. P is then filled into frame Y, core 1
    // stores through Y, and the PTE-lock command evicts Y with its writeback. The next fill of P has its PU write
    // performed and answered with pt_rsp_err, which leaves PU set, VC clear and PPN P in the PTE, as a failed fill of
    // X itself would. A sweep of every frame then evicts X. It must clear PU, and must not write X's data back over
    // the store made through Y.
    static task orphan_writeback_case();
      logic [38:0] fillers [16];
      logic [38:0] orphan;
      logic [44:0] leaf;
      logic [35:0] page;
      logic [19:0] frame;
      logic [19:0] refill;
      logic [63:0] pte;
      logic [18:0] stored;
      content_t    content;
      bit          incomplete;
      longint      final_fail_cycle;
      longint      mark_fail_cycle;
      int          fills_after;
      int          writebacks;
      int          waited;
      orphan = add_page(6, 36'hF_1000, 1'b1);
      for (int k = 0; k < 16; k++) fillers[k] = add_page(6, 36'hF_1100 + 36'(k * 'h10B), 1'b1);
      leaf = key_leaf(orphan);
      page = leaf_page[leaf];
      defects_start(8, 2, 4);
      set_tlb_size(2);

      // P filled into X and stored through it
      miss(0, orphan, 1'b1);
      if (dir_busy[0] || dir_fault[0] || dir_nc[0]) begin
        fail($sformatf("the write miss on %0d:%0h was not answered with a frame", orphan[38:36], orphan[35:0]));
        wait_quiet(5000);
        return;
      end
      frame = dir_pfn[0][19:0];

      // eviction of X, final write performed and failed
      perr_done_addr = leaf;
      perr_done_tag_low = 42;
      perr_done_tag_high = 42;
      perr_done_on = 1'b1;
      for (int k = 0; k < 16 && perr_done_on; k++) miss(0, fillers[k], 1'b0);
      if (perr_done_on) begin
        fail($sformatf("setup: no eviction of frame %0h wrote the final PTE of page %0h", frame, page));
        perr_done_on = 1'b0;
        wait_quiet(5000);
        return;
      end
      final_fail_cycle = perr_done_cycle;
      wait_quiet(5000);
      wait_still(200, 5000);
      pte = pt_read(leaf);
      if (!perr_done_old[3] || perr_done_old[31:12] != frame || pte[4:3] != 2'b00 || writebacks_of[page] != 1) begin
        fail($sformatf("setup: final write over %016h leaves %016h after %0d writebacks of page %0h, frame %0h expected",
                       perr_done_old, pte, writebacks_of[page], page, frame));
        wait_quiet(5000);
        return;
      end
      fills_after = fill_frames_in_order.size();

      // P filled into Y, stored through it, and evicted by the PTE lock
      miss(1, orphan, 1'b1);
      if (dir_busy[1] || dir_fault[1] || dir_nc[1]) begin
        fail($sformatf("the write miss on %0d:%0h after the failed final write was not answered with a frame",
                       orphan[38:36], orphan[35:0]));
        wait_quiet(5000);
        return;
      end
      refill = dir_pfn[1][19:0];
      stored = page_version[page];
      evict_page(orphan, 1'b1, "orphan_writeback");
      wait_quiet(5000);
      content = latest_content({1'b0, page}, incomplete);
      if (refill == frame || writebacks_of[page] != 2 || content[18:0] != stored) begin
        fail($sformatf("setup: page %0h refilled into frame %0h (orphan %0h), %0d writebacks, memory holds version %0d of %0d",
                       page, refill, frame, writebacks_of[page], content[18:0], stored));
        wait_quiet(5000);
        return;
      end

      // next fill of P, PU write performed and failed
      allow_fault_through(leaf, cycle + 3000);
      perr_done_tag_low = 32;
      perr_done_tag_high = 35;
      perr_done_on = 1'b1;
      miss_start(2, orphan, 1'b0, 1'b0);
      miss_wait(2, 5000);
      if (perr_done_on) begin
        fail($sformatf("setup: the miss on %0d:%0h started no fill", orphan[38:36], orphan[35:0]));
        perr_done_on = 1'b0;
        wait_quiet(5000);
        return;
      end
      mark_fail_cycle = perr_done_cycle;
      writebacks = writebacks_of[page];
      wait_quiet(5000);
      pte = pt_read(leaf);
      if (!dir_fault[2])
        fail($sformatf("the miss whose fill's PU write failed was answered pfn=%0h nc=%0d", dir_pfn[2], dir_nc[2]));
      if (pte != (leaf_pte(page, 1'b1, 1'b0) | 64'h10))
        fail($sformatf("setup: PTE of page %0h reads %016h after the failed PU write, expected PU with VC clear", page,
                       pte));
      for (int f = fills_after; f < fill_frames_in_order.size(); f++) begin
        if (fill_frames_in_order[f] == int'(frame))
          fail($sformatf("setup: frame %0h was taken back and refilled before the failed fill", frame));
      end
      if (errors != case_errors_start) begin
        wait_quiet(5000);
        return;
      end

      // sweep of every frame
      reg_write(REG_WATER_MARKS, {7'd0, 9'd8, 7'd0, 9'd8});
      waited = 0;
      while ((evict_final_cycle.exists(leaf) ? evict_final_cycle[leaf] : -1) < mark_fail_cycle && waited < 3000) begin
        core_cycles(1);
        waited++;
      end
      core_cycles(300);
      reg_write(REG_WATER_MARKS, {7'd0, 9'd4, 7'd0, 9'd2});
      wait_quiet(10000);
      wait_still(200, 5000);

      // P's PTE and memory against core 1's store
      pte = pt_read(leaf);
      content = latest_content({1'b0, page}, incomplete);
      $display("orphan_writeback: frame %0h kept page %0h after its final write failed at cycle %0d; PU write of its refill failed at cycle %0d, final write of X's eviction at %0d, %0d writebacks of the page after it",
               frame, page, final_fail_cycle, mark_fail_cycle,
               evict_final_cycle.exists(leaf) ? evict_final_cycle[leaf] : -1, writebacks_of[page] - writebacks);
      if (!evict_final_cycle.exists(leaf) || evict_final_cycle[leaf] < mark_fail_cycle)
        fail($sformatf("no eviction cleared the PU that the failed fill left in the PTE of page %0h", page));
      if (pte[4] || pte[3])
        fail($sformatf("PTE of page %0h reads %016h after the sweep, expected PU and VC clear", page, pte));
      if (writebacks_of[page] != writebacks)
        fail($sformatf("frame %0h was written back over page %0h after the failed fill at cycle %0d (%0d writebacks)",
                       frame, page, mark_fail_cycle, writebacks_of[page] - writebacks));
      if (content[18:0] != stored)
        fail($sformatf("memory holds version %0d of page %0h, core 1 stored version %0d through frame %0h",
                       content[18:0], page, stored, refill));

      // later miss on P
      miss(3, orphan, 1'b0);
      if (dir_busy[3] || dir_fault[3] || dir_nc[3])
        fail($sformatf("the miss on %0d:%0h after the sweep was not answered with a frame", orphan[38:36],
                       orphan[35:0]));
      wait_quiet(5000);
    endtask

    static task test_defects_a();
      watchdog_cycles = cycle + 30000;
      power_on();

      if (want("sd_ack_pulse")) begin
        case_begin("sd_ack_pulse", 20000);
        sd_ack_pulse_case();
        case_end();
      end

      if (want("fabric_reset_crossing")) begin
        case_begin("fabric_reset_crossing", 20000);
        fabric_reset_crossing_case();
        case_end();
      end

      if (want("low_mark_zero")) begin
        case_begin("low_mark_zero", 20000);
        low_mark_zero_case();
        case_end();
      end

      if (want("final_write_error")) begin
        case_begin("final_write_error", 30000);
        final_write_error_case();
        case_end();
      end

      if (want("final_error_refill")) begin
        case_begin("final_error_refill", 40000);
        final_error_refill_case();
        case_end();
      end

      if (want("orphan_writeback")) begin
        case_begin("orphan_writeback", 20000);
        orphan_writeback_case();
        case_end();
      end
    endtask

    static task test_defects();
      test_defects_a();
      test_defects_b();
    endtask

    // A case of its own: the core domain is reset, or powered on for the first case, with fresh models.
    static task defects_restart(int frame_count, int low, int high);
      stop_generators();
      for (int c = 0; c < 8; c++) begin
        pool_size[c] = 0;
        pool_cursor[c] = 0;
        gen_max_inflight[c] = 8;
      end
      gen_idle_pct = 0;
      gen_write_pct = -1;
      notices_on = 1'b1;
      latency_on = 1'b0;
      rmap_writeback_err_pct = 0;
      rmap_writeback_errors = 0;
      stop_read_min = 0;
      stop_read_max = 0;
      stop_credit_delay = 0;
      pt_stall_pct = 0;
      pt_stall_length = 0;
      sweep_on = 1'b0;
      if (!core_rst_level) begin
        power_on();
        sw_init(frame_count, low, high, 1'b1, 8'hFF);
      end else begin
        restart(frame_count, low, high, 1'b1);
      end
      clear_counts();
    endtask

    static task test_defects_b();
      real rate;

      if (want("miss_starvation")) begin
        case_begin("miss_starvation", 90000);
        miss_starvation_case();
        case_end();
      end

      if (want("rmap_writeback_error")) begin
        case_begin("rmap_writeback_error", 160000);
        rmap_writeback_error_case();
        case_end();
      end

      if (want("page_rate_writebacks")) begin
        case_begin("page_rate_writebacks", 60000);
        defects_restart(40, 8, 24);
        page_rate_setup(36'h5_0000);
        generators(-1);
        page_rate("page_rate_writebacks", 32, 96, 40000, rate);
        if (rate > 128.0) fail($sformatf("fills with writebacks take %0.1f cycles a page, more than 128", rate));
        stop_generators();
        wait_quiet(30000);
        case_end();
      end

      if (want("lock_slot")) begin
        case_begin("lock_slot", 20000);
        lock_slot_case();
        case_end();
      end

      if (want("allocation_bound")) begin
        case_begin("allocation_bound", 60000);
        allocation_bound_case();
        case_end();
      end

      if (want("matched_lock_bound")) begin
        case_begin("matched_lock_bound", 80000);
        matched_lock_bound_case();
        case_end();
      end
    endtask

    // LOCK KEY IN THE SECOND TABLE ENTRY
    // Command 4 frees the PTE lock only when its slot and vpn both equal the locked key. A fill held at the memory
    // stop keeps entry 0, and the table takes its lowest free entry, so the lock of slot 2's key lands in entry 1.
    // Releases of the keys that differ from it in one slot bit must leave the lock and the miss waiting on it.
    static task lock_slot_case();
      logic [38:0] filler;
      logic [38:0] target;
      logic [38:0] other;
      logic [44:0] filler_leaf;
      logic [44:0] leaf;
      logic [35:0] page;
      logic [31:0] status;
      int          starts;
      int          evictions;
      int          first_log;
      int          waited;
      filler = add_page(0, 36'hE_1000, 1'b1);
      target = add_page(2, 36'hE_2000, 1'b1);
      filler_leaf = key_leaf(filler);
      leaf = key_leaf(target);
      page = leaf_page[filler_leaf];
      defects_restart(64, 4, 16);
      model_speed(100, 2, 8, 100, 0, 100, 16, 1, 8);

      // fill held after its lock
      starts = fill_starts;
      evictions = evict_starts;
      first_log = log_addr.size();
      stop_hold_key = {1'b0, page};
      stop_hold_on = 1'b1;
      miss_start(0, filler, 1'b0, 1'b0);
      waited = 0;
      while (!reads_commanded.exists({1'b0, page}) && waited < 3000) begin
        core_cycles(1);
        waited++;
      end
      if (!reads_commanded.exists({1'b0, page}) || fill_starts != starts + 1) begin
        fail($sformatf("setup: %0d fills started and page %0h %s read within 3000 cycles", fill_starts - starts, page,
                       reads_commanded.exists({1'b0, page}) ? "was" : "was not"));
        stop_hold_on = 1'b0;
        wait_quiet(10000);
        return;
      end

      // command lock beside it
      lock_pte(target, leaf);
      wait_lock("lock_slot", status);
      if (!status[1]) fail($sformatf("COMMAND_STATUS reads %08h, bit 1 clear, though the PTE named no frame", status));
      for (int i = first_log; i < log_addr.size(); i++) begin
        if (log_addr[i] == filler_leaf && log_tag[i] >= 36 && log_tag[i] < 40)
          fail($sformatf("setup: the held fill wrote its final PTE at cycle %0d, so entry 0 may have been free",
                         log_cycle[i]));
      end
      if (fill_starts != starts + 1 || evict_starts != evictions || shootdowns_seen != 0 || !status[2])
        fail($sformatf("setup: %0d fills, %0d evictions and %0d shootdowns beside the PTE lock, COMMAND_STATUS %08h",
                       fill_starts - starts, evict_starts - evictions, shootdowns_seen, status));
      if (errors != case_errors_start) begin
        stop_hold_on = 1'b0;
        wait_quiet(10000);
        return;
      end

      // table left with the command's entry
      stop_hold_on = 1'b0;
      miss_wait(0, 3000);
      if (dir_fault[0] || dir_nc[0]) fail("the held fill's miss was not answered with a frame");
      miss_start(1, target, 1'b0, 1'b0);
      core_cycles(200);

      // releases one slot bit away
      for (int b = 0; b < 3 && status[2]; b++) begin
        other = target ^ (39'd1 << (36 + b));
        set_inv_key(other);
        reg_write(REG_INV_COMMAND, 32'd4);
        reg_read(REG_COMMAND_STATUS, status);
        if (!status[2])
          fail($sformatf("command 4 on key %0d:%0h freed the lock of key %0d:%0h (COMMAND_STATUS %08h)", other[38:36],
                         other[35:0], target[38:36], target[35:0], status));
      end
      core_cycles(100);
      if (!(dir_pending[1] || dir_busy[1]))
        fail($sformatf("the miss on the locked PTE was answered at cycle %0d", dir_rsp_cycle[1]));

      // release of the key
      release_pte(target, "lock_slot");
      miss_wait(1, 3000);
      if (dir_fault[1] || dir_nc[1]) fail("the miss after the release was not answered with a frame");
      wait_quiet(10000);
    endtask

    // MISS STARVATION
    // Eight cores on 50 cacheable pages of two slots in 24 frames, so that nearly every fill needs an eviction and
    // most evictions a writeback. A miss taken by a port waits at most for a full table and the other seven ports
    // ahead of it, each miss costing at most a fill and a writeback (two pages at 128 cycles). The limit adds a
    // quarter to that for evictions and shootdowns.
    static task miss_starvation_case();
      logic [38:0] keys [50];
      bit          flagged [8][8];
      longint      age;
      string       kind;
      for (int i = 0; i < 50; i++) keys[i] = add_page(i % 2, 36'h6_0000 + 36'(i * 'h35), 1'b1);
      defects_restart(24, 3, 10);
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < 50; i++) pool_add(c, keys[(i + 7 * c) % 50], 1'b0);
      end
      set_tlb_size(2);
      model_speed(100, 1, 16, 100, 0, 100, 16, 1, 8);
      stop_read_min = 4;
      stop_read_max = 60;
      gen_write_pct = 60;
      gen_idle_pct = 70;
      latency_on = 1'b1;
      latency_max = 0;
      latency_sum = 0;
      latency_count = 0;
      overtaken_max = 0;
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 8; t++) flagged[c][t] = 1'b0;
      end
      generators(-1);

      for (int step = 0; step < STARVATION_CYCLES; step++) begin
        core_cycles(1);
        for (int c = 0; c < 8; c++) begin
          for (int t = 0; t < 8; t++) begin
            if (!inf_valid[c][t]) flagged[c][t] = 1'b0;
            else if (!flagged[c][t]) begin
              age = cycle - inf_accept[c][t];
              if (age > MISS_LATENCY_LIMIT) begin
                flagged[c][t] = 1'b1;
                kind = inf_write[c][t] ? "write" : "read";
                fail($sformatf("core %0d %s miss on %0d:%0h taken at cycle %0d is unanswered after %0d cycles, while %0d misses taken after it were answered",
                               c, kind, inf_key[c][t][38:36], inf_key[c][t][35:0],
                               inf_accept[c][t], age, inf_overtaken[c][t]));
              end
            end
          end
        end
      end
      stop_generators();
      wait_quiet(60000);
      latency_on = 1'b0;
      $display("miss_starvation: %0d misses answered, mean latency %0d cycles, longest %0d (limit %0d), at most %0d misses taken later answered ahead of one",
               latency_count, latency_count > 0 ? latency_sum / latency_count : 0, latency_max, MISS_LATENCY_LIMIT,
               overtaken_max);
      if (latency_max > MISS_LATENCY_LIMIT && errors == case_errors_start)
        fail($sformatf("a miss was answered %0d cycles after it was taken", latency_max));
      $display("miss_starvation: %0d fills, %0d writebacks, %0d shootdowns", fills_seen, writebacks_seen, shootdowns_seen);
    endtask

    // RESIDENCE BITS ACROSS A FAILED REVERSE-MAP WRITE-BACK
    // 540 pages fill frames 0 to 539 in hand order, so that frames f and f+512 share a reverse-map cache entry.
    // Every core is then answered with the two frames of each pair in turn, so that the entry is written back
    // and fetched again each time while a fifth of the write-backs fail. Each frame's eviction by the PTE lock
    // must then shoot down every core that holds it.
    static task rmap_writeback_error_case();
      logic [38:0] keys [540];
      logic [38:0] key_of_frame [int];
      logic [38:0] low_keys [$];
      logic [38:0] high_keys [$];
      logic [35:0] frame;
      int          budget;
      for (int i = 0; i < 540; i++) keys[i] = add_page(i % 8, 36'h7_0000 + 36'(i * 'h3), 1'b1);
      defects_restart(1100, 8, 32);
      model_speed(100, 2, 6, 100, 0, 100, 16, 1, 6);
      set_tlb_size(2);
      for (int i = 0; i < 540; i++) pool_add(i % 8, keys[i], 1'b0);
      for (int c = 0; c < 8; c++) gen_budget[c] = pool_size[c];
      for (int c = 0; c < 8; c++) gen_on[c] = 1'b1;
      wait_quiet(120000);
      foreach (keys[i]) begin
        frame = frame_of(keys[i]);
        if (frame != '1) key_of_frame[int'(frame)] = keys[i];
      end
      for (int f = 0; f < 28 && low_keys.size() < 12; f++) begin
        if (key_of_frame.exists(f) && key_of_frame.exists(f + 512)) begin
          low_keys.push_back(key_of_frame[f]);
          high_keys.push_back(key_of_frame[f + 512]);
        end
      end
      $display("rmap_writeback_error: %0d fills, %0d frame pairs that share a reverse-map entry", fills_seen,
               low_keys.size());
      if (low_keys.size() < 4) begin
        fail("too few filled frame pairs that share a reverse-map entry");
        return;
      end

      // the two frames of each pair in turn, one miss at a time on each core
      set_tlb_size(64);
      rmap_writeback_err_pct = 20;
      for (int c = 0; c < 8; c++) begin
        pool_size[c] = 0;
        pool_cursor[c] = 0;
        budget = 0;
        for (int k = 0; k < low_keys.size(); k++) begin
          int p;
          p = (c + k) % low_keys.size();
          pool_add(c, low_keys[p], 1'b0);
          pool_add(c, high_keys[p], 1'b0);
          budget += !tlb_index.exists({c[2:0], low_keys[p]}) + !tlb_index.exists({c[2:0], high_keys[p]});
        end
        gen_max_inflight[c] = 1;
        gen_budget[c] = budget;
        gen_on[c] = 1'b1;
      end
      wait_quiet(40000);
      rmap_writeback_err_pct = 0;
      $display("rmap_writeback_error: %0d reverse-map write-backs failed", rmap_writeback_errors);
      if (rmap_writeback_errors == 0) fail("no reverse-map write-back was answered with an error");

      for (int k = 0; k < low_keys.size(); k++) begin
        evict_page(low_keys[k], 1'b1, "rmap_writeback_error");
        evict_page(high_keys[k], 1'b1, "rmap_writeback_error");
      end
      wait_quiet(20000);
    endtask

    // ALLOCATION BOUND
    // Eight cores present a miss in every cycle they can, each from its own random sequence over 96 cacheable pages,
    // with four frames behind them, so that the table stays full and admission goes by the age of the waiting ports.
    // A miss that needs a frame may see at most MISS_ENTRIES + 8 fill completions (final PTE writes, tags 36 to 39)
    // between its acceptance at the port and its own fill's PU write. Walk tags are miss-table entry numbers, so the
    // table size comes from the highest walk tag seen, which the full table reaches in its first cycles. No page-table
    // error and no software command comes during the run, since the bound does not cover them. The case sets its own
    // seed, so that it runs alike alone and after the other cases.
    static task allocation_bound_case();
      localparam int RUN_CYCLES = 20000;
      localparam int BOUND_SEED = 8;
      logic [38:0] keys [96];
      longint      final_cycles [$];
      longint      measured [8][8];
      int          next_log;
      int          starts;
      int          misses;
      int          completions;
      int          longest;
      int          entries;
      for (int i = 0; i < 96; i++) keys[i] = add_page(i % 8, 36'hD_0000 + 36'(i * 'h47), 1'b1);
      defects_restart(4, 1, 2);
      void'($urandom(BOUND_SEED));
      for (int c = 0; c < 8; c++) begin
        for (int i = 0; i < POOL_MAX; i++) pool_add(c, keys[rnd(96)], 1'b0);
      end
      set_tlb_size(2);
      model_speed(100, 2, 8, 100, 0, 100, 16, 1, 20);
      gen_write_pct = 30;
      for (int c = 0; c < 8; c++) begin
        for (int t = 0; t < 8; t++) measured[c][t] = -1;
      end
      starts = 0;
      misses = 0;
      longest = -1;
      next_log = log_addr.size();
      generators(-1);

      // fill completions seen by each miss whose fill starts
      for (int step = 0; step < RUN_CYCLES; step++) begin
        core_cycles(1);
        for (; next_log < log_addr.size(); next_log++) begin
          if (log_tag[next_log] >= 36 && log_tag[next_log] < 40) final_cycles.push_back(log_cycle[next_log]);
          if (log_tag[next_log] < 32 || log_tag[next_log] >= 36) continue;
          starts++;
          for (int c = 0; c < 8; c++) begin
            for (int t = 0; t < 8; t++) begin
              if (!inf_valid[c][t] || measured[c][t] == inf_accept[c][t] || key_leaf(inf_key[c][t]) != log_addr[next_log])
                continue;
              measured[c][t] = inf_accept[c][t];
              misses++;
              completions = 0;
              foreach (final_cycles[i]) completions += final_cycles[i] > inf_accept[c][t];
              if (completions > longest) longest = completions;
              entries = walk_tag_top + 1;
              if (completions > entries + 8)
                fail($sformatf("core %0d miss on %0d:%0h taken at cycle %0d saw %0d fill completions before its fill started at cycle %0d, bound %0d",
                               c, inf_key[c][t][38:36], inf_key[c][t][35:0], inf_accept[c][t], completions,
                               log_cycle[next_log], entries + 8));
            end
          end
        end
      end
      stop_generators();
      wait_quiet(30000);
      entries = walk_tag_top + 1;
      $display("allocation_bound: %0d fills started for %0d misses, at most %0d fill completions before a fill started (bound %0d at %0d entries)",
               starts, misses, longest, entries + 8, entries);
      if (misses < 50) fail($sformatf("only %0d misses waited for a fill, too few to measure the bound", misses));
    endtask

    // ALLOCATION BOUND UNDER MATCHING LOCK ADDRESSES
    // Each slot maps one page through its own leaf table at the same offset, and the eight leaf tables lie 2,048 pages
    // apart, so the eight leaf PTE addresses are equal in bits 19:0 and differ above. A lock on one of them is then
    // broadcast with the low address of all eight, and that false match must cost no place in the allocation order.
    // Eight cores miss on the eight pages and 24 others in ten frames, in 60% of the cycles they can, with each
    // matched page in 3 of 48 draws. Every miss that needs a frame is held to MISS_ENTRIES + 8 fill completions,
    // counted as in the allocation bound case. The case sets its own seeds and runs two of them, because a single
    // run can stay within the bound by chance.
    static task matched_lock_bound_case();
      localparam int RUN_CYCLES = 12000;
      int          seeds [2];
      logic [38:0] matched [8];
      logic [38:0] others [24];
      logic [35:0] leaf_table;
      logic [44:0] leaf;
      bit          is_matched [logic [38:0]];
      longint      final_cycles [$];
      longint      measured [8][8];
      string       over [$];
      int          over_count [$];
      int          draw;
      int          next_log;
      int          starts;
      int          misses;
      int          matched_misses;
      int          completions;
      int          longest;
      int          longest_matched;
      int          entries;
      seeds = '{5, 16};

      // matched leaf tables, each behind fresh tables from a root index no other page uses
      leaf_table = next_table + 2;
      for (int s = 0; s < 8; s++) begin
        next_table = leaf_table + 36'(2048 * s) - 2;
        matched[s] = add_page(s, {9'h1A5, 18'd0, 9'h0C3}, 1'b1);
        is_matched[matched[s]] = 1'b1;
        leaf = key_leaf(matched[s]);
        if (leaf[44:9] != leaf_table + 36'(2048 * s)) begin
          fail($sformatf("setup: leaf PTE of %0d:%0h lies at %0h, not in table %0h", s, matched[s][35:0], leaf,
                         leaf_table + 36'(2048 * s)));
          return;
        end
      end
      next_table = leaf_table + 36'(2048 * 8);
      for (int i = 0; i < 24; i++) others[i] = add_page(i % 8, 36'hF_4000 + 36'(i * 'h35), 1'b1);

      // The 32 pages seldom wait all at once in the run, so the table size is first taken from the walk tags of 32
      // misses that wait together while CONTROL.ENABLE is clear.
      defects_restart(10, 2, 4);
      reg_write(REG_CONTROL, 32'd0);
      for (int c = 0; c < 8; c++) begin
        pool_add(c, matched[c], 1'b0);
        for (int j = 0; j < 3; j++) pool_add(c, others[3 * c + j], 1'b0);
      end
      generators(4);
      core_cycles(400);
      stop_generators();
      entries = walk_tag_top + 1;

      foreach (seeds[run]) begin
        defects_restart(10, 2, 4);
        void'($urandom(seeds[run]));

        // each matched page in 3 of 48 draws
        for (int c = 0; c < 8; c++) begin
          for (int i = 0; i < POOL_MAX; i++) begin
            draw = rnd(48);
            pool_add(c, draw < 24 ? matched[draw / 3] : others[draw - 24], 1'b0);
          end
        end
        set_tlb_size(2);
        model_speed(100, 2, 8, 100, 0, 100, 16, 1, 20);
        gen_write_pct = 30;
        gen_idle_pct = 40;
        for (int c = 0; c < 8; c++) begin
          for (int t = 0; t < 8; t++) measured[c][t] = -1;
        end
        final_cycles.delete();
        starts = 0;
        misses = 0;
        matched_misses = 0;
        longest = -1;
        longest_matched = -1;
        next_log = log_addr.size();
        generators(-1);

        // fill completions seen by each miss whose fill starts
        for (int step = 0; step < RUN_CYCLES; step++) begin
          core_cycles(1);
          for (; next_log < log_addr.size(); next_log++) begin
            if (log_tag[next_log] >= 36 && log_tag[next_log] < 40) final_cycles.push_back(log_cycle[next_log]);
            if (log_tag[next_log] < 32 || log_tag[next_log] >= 36) continue;
            starts++;
            for (int c = 0; c < 8; c++) begin
              for (int t = 0; t < 8; t++) begin
                if (!inf_valid[c][t] || measured[c][t] == inf_accept[c][t] ||
                    key_leaf(inf_key[c][t]) != log_addr[next_log])
                  continue;
                measured[c][t] = inf_accept[c][t];
                misses++;
                completions = 0;
                foreach (final_cycles[i]) completions += final_cycles[i] > inf_accept[c][t];
                if (completions > longest) longest = completions;
                if (is_matched.exists(inf_key[c][t])) begin
                  matched_misses++;
                  if (completions > longest_matched) longest_matched = completions;
                end
                over.push_back($sformatf("seed %0d: core %0d miss on %0d:%0h taken at cycle %0d saw %0d fill completions before its fill started at cycle %0d",
                                         seeds[run], c, inf_key[c][t][38:36], inf_key[c][t][35:0], inf_accept[c][t],
                                         completions, log_cycle[next_log]));
                over_count.push_back(completions);
              end
            end
          end
        end
        stop_generators();
        wait_quiet(30000);

        // bound at the table size
        if (walk_tag_top + 1 > entries) entries = walk_tag_top + 1;
        $display("matched_lock_bound: seed %0d, %0d fills started for %0d misses (%0d on matched pages), at most %0d fill completions before a fill started (%0d on a matched page), bound %0d at %0d entries",
                 seeds[run], starts, misses, matched_misses, longest, longest_matched, entries + 8, entries);
        foreach (over[i]) begin
          if (over_count[i] > entries + 8) fail($sformatf("%s, bound %0d", over[i], entries + 8));
        end
        over.delete();
        over_count.delete();
        if (matched_misses < 40)
          fail($sformatf("seed %0d: only %0d misses on matched pages waited for a fill, too few to measure the bound",
                         seeds[run], matched_misses));
      end
    endtask

    static task test_stress();
      logic [38:0] key;
      logic [44:0] leaf;
      logic [63:0] pte;
      int          core;
      int          frames;
      int          value;
      longint      release_cycle;
      watchdog_cycles = 60000;
      frames = seed % 2 == 0 ? 12 : 24;
      model_speed(70, 1, 30, 60, 20, 60, 60, 0, 40);
      stress_pools(4, 40);
      for (int c = 0; c < 8; c++) tlb_size[c] = 3 + c % 4;
      gen_write_pct = 40;
      gen_idle_pct = 20;
      power_on();
      sw_init(frames, frames / 8, frames / 4, 1'b1, 8'hFF);
      generators(-1);
      for (int round = 0; round < 14; round++) begin
        core_cycles(1000 + rnd(800));
        core = rnd(8);
        key = pool_key[core][rnd(pool_size[core])];
        leaf = key_leaf(key);
        case (round % 7)
          0: invalidate_key(key);
          1: reg_write(REG_INV_COMMAND, 32'd2);
          2: set_root(key[38:36], root_sw[key[38:36]]);
          3: relock_pte(key);
          4: begin
            pte = pt_read(leaf);
            if (leaf != '1 && pte[0] && pte[2]) begin
              pt_mem[leaf] = leaf_pte(new_nc_page(), pte[1], 1'b1);
              refresh_inflight();
              invalidate_key(key);
            end
          end
          5: begin
            perr_addr = walk_word(key, rnd(3));
            perr_on = perr_addr != '1;
          end
          default: begin
            for (int i = 0; i < 4; i++) inject_single(leaf_page.exists(leaf) ? leaf_page[leaf] : '0);
          end
        endcase
      end
      stop_generators();
      wait_quiet(30000);
      wait_still(400, 30000);
      $display("stress: %0d misses answered (%0d faults, %0d NC, %0d frames), %0d fills, %0d writebacks, %0d shootdowns",
               responses_total, rsp_kind_count[KIND_FAULT], rsp_kind_count[KIND_NC], rsp_kind_count[KIND_FRAME],
               fills_seen, writebacks_seen, shootdowns_seen);
      check_counters("stress");
      read_counter(REG_ECC_CORRECTED, value);
      if (value != stop_corrected_lanes)
        fail($sformatf("stress: ECC_CORRECTED reads %0d, %0d lanes sent with one bit in error", value, stop_corrected_lanes));
      read_counter(REG_ECC_POISONED, value);
      if (value != stop_poisoned_lanes)
        fail($sformatf("stress: ECC_POISONED reads %0d, %0d lanes sent uncorrectable", value, stop_poisoned_lanes));
      reg_expect(REG_IRQ_STATUS, '1, 32'(stop_poisoned_lanes > 0), "stress: IRQ_STATUS");
      $display("stress: %0d lanes corrected, %0d poisoned", stop_corrected_lanes, stop_poisoned_lanes);
    endtask

  endclass

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    Bench::core_step();
    if (watchdog_cycles > 0 && cycle > watchdog_cycles) begin
      Bench::fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // The models' drives reach the ports a little after the edge, as the bus drives do.
  always @(posedge core_clk) begin
    #(period_ns / 8.0);
    miss_req_valid <= d_miss_valid;
    miss_req_ctx <= d_miss_ctx;
    miss_req_vpn <= d_miss_vpn;
    miss_req_tag <= d_miss_tag;
    miss_req_write <= d_miss_write;
    miss_req_evict_valid <= d_evict_valid;
    miss_req_evict_frame <= d_evict_frame;
    sd_ack <= d_sd_ack;
    pt_req_ready <= d_pt_ready;
    pt_rsp_valid <= d_pt_rsp_valid;
    pt_rsp_tag <= d_pt_rsp_tag;
    pt_rsp_rdata <= d_pt_rsp_rdata;
    pt_rsp_err <= d_pt_rsp_err;
    mem_cmd_ready <= d_cmd_ready;
    mem_in_valid <= d_in_valid;
    mem_in_data <= d_in_data;
    mem_in_ecc <= d_in_ecc;
    mem_out_credit <= d_out_credit;
  end

  always @(posedge fab_clk) begin
    fab_cycle = fab_cycle + 1;
    if (!fab_rst_n) begin
      fab_low_edges++;
      fab_high_edges = 0;
      fab_reset_seen = 1'b1;
    end else begin
      fab_high_edges++;
      fab_low_edges = 0;
    end
    if ((!fab_rst_n && fab_low_edges >= 4) || (fab_rst_n && fab_reset_seen && fab_high_edges <= 2)) begin
      if (!ahb_readyout || ahb_resp)
        Bench::fail($sformatf("AHB port answers during fabric reset: readyout %b resp %b", ahb_readyout, ahb_resp));
    end
    if (!core_rst_n && core_low_edges >= 16 && fab_irq) Bench::fail("fab_irq high while the core domain is in reset");
  end

  // The bus is driven from module scope only, because Verilator does not wake continuous logic on writes made
  // inside class methods. Inputs change a little after the clock edge so that no flop in the design samples them
  // in the cycle they are driven.
  initial begin
    int waits;
    bit error_first;
    ahb_go = 1'b0;
    ahb_done = 1'b0;
    ahb_op_kind = 0;
    scan_en <= 1'b0;
    scan_in <= '0;
    miss_req_valid <= '0;
    miss_req_ctx <= '0;
    miss_req_vpn <= '0;
    miss_req_tag <= '0;
    miss_req_write <= '0;
    miss_req_evict_valid <= '0;
    miss_req_evict_frame <= '0;
    sd_ack <= '0;
    pt_req_ready <= 1'b0;
    pt_rsp_valid <= 1'b0;
    pt_rsp_tag <= '0;
    pt_rsp_rdata <= '0;
    pt_rsp_err <= 1'b0;
    mem_cmd_ready <= 1'b0;
    mem_in_valid <= 1'b0;
    mem_in_data <= '0;
    mem_in_ecc <= '0;
    mem_out_credit <= 1'b0;
    ahb_sel <= 1'b0;
    ahb_addr <= '0;
    ahb_trans <= '0;
    ahb_write <= 1'b0;
    ahb_size <= 3'd2;
    ahb_wdata <= '0;
    forever begin
      wait (ahb_go);
      if (!ahb_op_now) @(posedge fab_clk);
      #(period_ns / 8.0);
      ahb_sel <= 1'b1;
      ahb_trans <= ahb_op_kind == 1 ? 2'd1 : 2'd2;
      ahb_addr <= ahb_op_address;
      ahb_write <= ahb_op_write;
      ahb_size <= ahb_op_size;
      @(posedge fab_clk);
      #(period_ns / 8.0);
      if (ahb_op_kind == 2) begin
        ahb_addr <= ahb_op_second;
      end else begin
        ahb_sel <= 1'b0;
        ahb_trans <= 2'd0;
        ahb_write <= 1'b0;
      end
      ahb_wdata <= ahb_op_wdata;
      waits = 0;
      error_first = 1'b0;
      forever begin
        @(posedge fab_clk);
        if (ahb_readyout || ahb_op_kind == 1) break;
        if (ahb_resp) error_first = 1'b1;
        waits++;
        if (waits > 400) begin
          Bench::fail($sformatf("AHB access to %03h: no HREADYOUT after 400 cycles", ahb_op_address));
          break;
        end
      end
      ahb_op_rdata = ahb_rdata;
      ahb_op_error = ahb_resp;
      if (ahb_op_kind == 1) ahb_op_error = !ahb_readyout || ahb_resp;
      if (ahb_op_error && !error_first && fab_rst_n && ahb_op_kind != 1)
        Bench::fail($sformatf("AHB ERROR to %03h is not a two-cycle response", ahb_op_address));
      if (ahb_op_kind == 2) begin
        #(period_ns / 8.0);
        ahb_sel <= 1'b0;
        ahb_trans <= 2'd0;
        do @(posedge fab_clk); while (!ahb_readyout);
        ahb_op_rdata_second = ahb_rdata;
        ahb_op_error |= ahb_resp;
      end
      if (!ahb_op_now) @(negedge core_clk);
      ahb_go = 1'b0;
      ahb_done = 1'b1;
    end
  end

  // RUN
  initial begin
    Bench::init_state();
    core_rst_level = 1'b0;
    fab_rst_level = 1'b0;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_clk = 1'b0;
    fab_clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace_frame = -1;
    void'($value$plusargs("trace_frame=%d", trace_frame));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(period_ns * 0.3);
        forever #(period_ns) fab_clk = ~fab_clk;
      end
    join_none
    $display("test %s, seed %0d, core_clk %0.3f ns, fab_clk %0.3f ns", test_name, seed, period_ns, 2.0 * period_ns);
    void'($value$plusargs("case=%s", case_name));
    case (test_name)
      "evict_race": Bench::test_evict_race();
      "stale": Bench::test_stale();
      "ptecache": Bench::test_ptecache();
      // The defect cases share the forced run, since sign-off takes at most twelve runs.
      "forced": begin
        Bench::test_forced();
        Bench::test_defects();
      end
      "defects": Bench::test_defects();
      "regs": Bench::test_regs_run();
      default: begin
        if (Bench::want(test_name)) begin
          Bench::case_begin(test_name, 0);
          case (test_name)
            "workload": Bench::test_workload();
            "hits": Bench::test_hits();
            "rates": Bench::test_rates();
            "resets": Bench::test_resets();
            "ecc": Bench::test_ecc();
            "stress": Bench::test_stress();
            default: Bench::fail($sformatf("unknown test %s", test_name));
          endcase
          Bench::case_end();
        end
      end
    endcase
    if (cases_run == 0) Bench::fail($sformatf("test %s has no case named %s", test_name, case_name));
    Bench::core_cycles(10);
    $display("test %s done at cycle %0d: %0d misses accepted, %0d answered, %0d page-table reads, %0d writes",
             test_name, cycle, accepts_total, responses_total, pt_reads, pt_writes);
    if (late_notices > 0)
      $display("%0d answers named a frame whose notice was still waiting at the same core's port", late_notices);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
