// Page-table port: fixed-priority arbiter, registered request with a skid register, registered response.
module dcc_ptport (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // CLIENTS, HIGHEST PRIORITY FIRST
  input  logic        rmap_pt_req_valid,
  output logic        rmap_pt_req_ready,
  input  logic [44:0] rmap_pt_req_addr,
  input  logic        rmap_pt_req_write,
  input  logic [63:0] rmap_pt_req_wdata,
  input  logic [5:0]  rmap_pt_req_tag,
  input  logic        evict_pt_req_valid,
  output logic        evict_pt_req_ready,
  input  logic [44:0] evict_pt_req_addr,
  input  logic        evict_pt_req_write,
  input  logic [63:0] evict_pt_req_wdata,
  input  logic [5:0]  evict_pt_req_tag,
  input  logic        alloc_pt_req_valid,
  output logic        alloc_pt_req_ready,
  input  logic [44:0] alloc_pt_req_addr,
  input  logic        alloc_pt_req_write,
  input  logic [63:0] alloc_pt_req_wdata,
  input  logic [5:0]  alloc_pt_req_tag,
  input  logic        walker_pt_req_valid,
  output logic        walker_pt_req_ready,
  input  logic [44:0] walker_pt_req_addr,
  input  logic [5:0]  walker_pt_req_tag,

  // PAGE-TABLE PORT
  output logic        pt_req_valid,
  input  logic        pt_req_ready,
  output logic [44:0] pt_req_addr,
  output logic        pt_req_write,
  output logic [63:0] pt_req_wdata,
  output logic [5:0]  pt_req_tag,
  input  logic        pt_rsp_valid,
  input  logic [5:0]  pt_rsp_tag,
  input  logic [63:0] pt_rsp_rdata,
  input  logic        pt_rsp_err,

  // REGISTERED RESPONSE TO EVERY CLIENT
  output logic        pt_rsp_valid_q,
  output logic [5:0]  pt_rsp_tag_q,
  output logic [63:0] pt_rsp_rdata_q,
  output logic        pt_rsp_err_q
);

  // CLIENT SELECTION
  // Clients see only the skid register's state, so pt_req_ready reaches nothing but the two port registers.
  logic         skid_valid;
  logic         accept;
  logic         take;
  logic [44:0]  in_addr;
  logic         in_write;
  logic [63:0]  in_wdata;
  logic [5:0]   in_tag;

  assign accept = ~skid_valid;
  assign rmap_pt_req_ready = accept;
  assign evict_pt_req_ready = accept & ~rmap_pt_req_valid;
  assign alloc_pt_req_ready = accept & ~rmap_pt_req_valid & ~evict_pt_req_valid;
  assign walker_pt_req_ready = accept & ~rmap_pt_req_valid & ~evict_pt_req_valid & ~alloc_pt_req_valid;
  assign take = accept & (rmap_pt_req_valid | evict_pt_req_valid | alloc_pt_req_valid | walker_pt_req_valid);

  always_comb begin
    if (rmap_pt_req_valid) begin
      in_addr = rmap_pt_req_addr;
      in_write = rmap_pt_req_write;
      in_wdata = rmap_pt_req_wdata;
      in_tag = rmap_pt_req_tag;
    end else if (evict_pt_req_valid) begin
      in_addr = evict_pt_req_addr;
      in_write = evict_pt_req_write;
      in_wdata = evict_pt_req_wdata;
      in_tag = evict_pt_req_tag;
    end else if (alloc_pt_req_valid) begin
      in_addr = alloc_pt_req_addr;
      in_write = alloc_pt_req_write;
      in_wdata = alloc_pt_req_wdata;
      in_tag = alloc_pt_req_tag;
    end else begin
      in_addr = walker_pt_req_addr;
      in_write = 1'b0;
      in_wdata = '0;
      in_tag = walker_pt_req_tag;
    end
  end

  // PORT AND SKID REGISTERS
  logic         out_free;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;
  logic [44:0]  skid_addr;
  logic         skid_write;
  logic [63:0]  skid_wdata;
  logic [5:0]   skid_tag;

  assign out_free = ~pt_req_valid | pt_req_ready;
  assign out_load = out_free & (skid_valid | take);
  assign skid_load = ~out_free & take;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pt_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        pt_req_valid <= skid_valid | take;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  dcc_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    pt_req_addr <= skid_valid ? skid_addr : in_addr;
    pt_req_write <= skid_valid ? skid_write : in_write;
    pt_req_wdata <= skid_valid ? skid_wdata : in_wdata;
    pt_req_tag <= skid_valid ? skid_tag : in_tag;
  end

  dcc_clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr <= in_addr;
    skid_write <= in_write;
    skid_wdata <= in_wdata;
    skid_tag <= in_tag;
  end

  // RESPONSE REGISTER
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pt_rsp_valid_q <= 1'b0;
    end else begin
      pt_rsp_valid_q <= pt_rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pt_rsp_tag_q <= pt_rsp_tag;
    pt_rsp_rdata_q <= pt_rsp_rdata;
    pt_rsp_err_q <= pt_rsp_err;
  end

endmodule
