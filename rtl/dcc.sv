// Matera-DCC top: translation and page-fill controller of one DRAM-cache cluster.
module dcc #(
  parameter int MISS_ENTRIES = 24
) (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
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

endmodule
