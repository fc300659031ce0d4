`timescale 1ns/1ps

module dcc_xcheck_tb;

  localparam int CHECK_CYCLES = 300;
  localparam int RESET_CYCLES = 16;

  // Registers take the reset on the third edge after the pin, two for the synchronizer and one for the flop.
  localparam int RESET_LATENCY = 3;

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

  // CLOCKS
  // Every edge of both clocks falls on 0.625 ns plus a multiple of 1.25 ns, so sampling on the falling
  // edge of core_clk never races a register update in either domain.
  initial begin
    core_clk = 1'b0;
    forever #0.625 core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    #0.625;
    forever begin
      fab_clk = 1'b1;
      #1.25 fab_clk = 1'b0;
      #1.25;
    end
  end

  // IDLE INPUTS
  initial begin
    scan_en              = 1'b0;
    scan_in              = '0;
    miss_req_valid       = '0;
    miss_req_ctx         = '0;
    miss_req_vpn         = '0;
    miss_req_tag         = '0;
    miss_req_write       = '0;
    miss_req_evict_valid = '0;
    miss_req_evict_frame = '0;
    sd_ack               = '0;
    pt_req_ready         = 1'b1;
    pt_rsp_valid         = 1'b0;
    pt_rsp_tag           = '0;
    pt_rsp_rdata         = '0;
    pt_rsp_err           = 1'b0;
    mem_cmd_ready        = 1'b1;
    mem_in_valid         = 1'b0;
    mem_in_data          = '0;
    mem_in_ecc           = '0;
    mem_out_credit       = 1'b0;
    ahb_sel              = 1'b0;
    ahb_addr             = '0;
    ahb_trans            = 2'b00;
    ahb_write            = 1'b0;
    ahb_size             = 3'b010;
    ahb_wdata            = '0;
    ahb_ready            = 1'b1;
  end

  // RESETS
  initial begin
    core_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
  end

  // DOMAIN RESET TAKEN
  int core_reset_edges = 0;
  int fab_reset_edges  = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_reset_edges < RESET_LATENCY) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n && fab_reset_edges < RESET_LATENCY) begin
      fab_reset_edges <= fab_reset_edges + 1;
    end
  end

  // CONTROL OUTPUT CHECK
  int cycle      = 0;
  int fab_cycles = 0;
  int unknowns   = 0;

  task automatic check_bits(input string name, input logic [7:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        unknowns++;
        if (width == 1) begin
          $display("XCHECK cycle %0d: %s is %b", cycle, name, value[i]);
        end else begin
          $display("XCHECK cycle %0d: %s[%0d] is %b", cycle, name, i, value[i]);
        end
      end
    end
  endtask

  initial begin
    wait (core_reset_edges == RESET_LATENCY);

    // Sampled in the middle of the core cycle; the first sample follows the edge that applied the reset.
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      cycle++;
      check_bits("miss_req_ready", miss_req_ready, 8);
      check_bits("miss_rsp_valid", miss_rsp_valid, 8);
      check_bits("sd_req_valid", sd_req_valid, 8);
      check_bits("pt_req_valid", pt_req_valid, 1);
      check_bits("mem_cmd_valid", mem_cmd_valid, 1);
      check_bits("mem_in_credit", mem_in_credit, 1);
      check_bits("mem_out_valid", mem_out_valid, 1);

      // The fabric domain's outputs are checked once its own reset has been applied.
      if (fab_reset_edges == RESET_LATENCY) begin
        fab_cycles++;
        check_bits("ahb_readyout", ahb_readyout, 1);
        check_bits("ahb_resp", ahb_resp, 1);
        check_bits("fab_irq", fab_irq, 1);
      end
    end

    $display("XCHECK checked %0d core cycles (%0d with the fabric outputs), %0d unknown control output bits",
             cycle, fab_cycles, unknowns);
    if (unknowns == 0 && fab_cycles > 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $fatal(1, "unknown control outputs after reset");
  end

endmodule
