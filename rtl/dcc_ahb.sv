// AHB-Lite register slave on fab_clk, with the fabric side of the register crossing.
module dcc_ahb (
  input  logic        fab_clk,
  input  logic        fab_reset,          // synchronized, active high
  input  logic        scan_en,

  // AHB-LITE
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  // HTRANS bit 0 only separates SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_trans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        fab_irq,

  // CORE DOMAIN LEVELS, SYNCHRONIZED HERE
  input  logic        core_reset,
  input  logic        irq_status,

  // CROSSING TO THE CORE SIDE
  output logic        reg_request,
  output logic [5:0]  reg_address,
  output logic        reg_write,
  output logic [31:0] reg_write_data,
  input  logic        reg_acknowledge,
  input  logic [31:0] reg_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h0DCC_0100;

  // SYNCHRONIZERS
  // The core reset state is sampled through the fabric reset as well, so that an access in the first cycle after
  // a fabric reset sees the true state. The acknowledgment resets high: a new request waits for a real low sample.
  logic core_in_reset;
  logic acknowledge_sync;
  logic irq_sync;

  dcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk      (fab_clk),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  dcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .data_in  (reg_acknowledge),
    .data_out (acknowledge_sync)
  );

  dcc_sync #(
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk      (fab_clk),
    .reset    (fab_reset),
    .data_in  (irq_status),
    .data_out (irq_sync)
  );

  // ADDRESS PHASE DECODE
  logic address_phase;
  logic fabric_hit;
  logic core_hit;
  logic bad_access;

  assign address_phase = ahb_sel && ahb_ready && ahb_trans[1];
  assign fabric_hit    = (ahb_addr[11:4] == 8'h00) && (ahb_addr[3:2] != 2'b11);

  // Core offsets 0x100 to 0x114, 0x120 to 0x134, 0x140 to 0x17C, 0x180 to 0x18C and 0x1C0 to 0x1D8.
  always_comb begin
    core_hit = 1'b0;
    if (ahb_addr[11:8] == 4'h1) begin
      case (ahb_addr[7:4])
        4'h0:    core_hit = 1'b1;
        4'h1:    core_hit = !ahb_addr[3];
        4'h2:    core_hit = 1'b1;
        4'h3:    core_hit = !ahb_addr[3];
        4'h4, 4'h5, 4'h6, 4'h7: core_hit = 1'b1;
        4'h8:    core_hit = 1'b1;
        4'hC:    core_hit = 1'b1;
        4'hD:    core_hit = ahb_addr[3:2] != 2'b11;
        default: core_hit = 1'b0;
      endcase
    end
  end

  // A core register access while the core domain is in reset is refused in CROSS, before any request is raised.
  assign bad_access = (ahb_size != 3'd2)
                   || (ahb_addr[1:0] != 2'b00)
                   || !(fabric_hit || core_hit);

  // TRANSFER STATE
  // The readyout and response flops drive the port. A core access waits in CAPTURE for its write data, then in
  // CROSS for the acknowledgment.
  typedef enum logic [1:0] {
    IDLE,
    ERROR,
    CAPTURE,
    CROSS
  } state_t;

  state_t state_q;
  logic   irq_enable_q;
  logic   enable_write_q;         // data phase of a write to IRQ_ENABLE
  logic   irq_enable_next;
  logic   capture;

  assign irq_enable_next = enable_write_q ? ahb_wdata[0] : irq_enable_q;
  assign capture         = (state_q == CAPTURE);

  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      state_q        <= IDLE;
      ahb_readyout   <= 1'b1;
      ahb_resp       <= 1'b0;
      reg_request    <= 1'b0;
      irq_enable_q   <= 1'b0;
      enable_write_q <= 1'b0;
    end else begin
      irq_enable_q   <= irq_enable_next;
      enable_write_q <= 1'b0;

      case (state_q)
        // readyout is high here: the data phase under way, if any, ends at this edge.
        IDLE: begin
          ahb_resp <= 1'b0;
          if (address_phase) begin
            if (bad_access) begin
              state_q      <= ERROR;
              ahb_readyout <= 1'b0;
              ahb_resp     <= 1'b1;
            end else if (fabric_hit) begin
              enable_write_q <= ahb_write && (ahb_addr[3:2] == 2'b10);
            end else begin
              state_q      <= CAPTURE;
              ahb_readyout <= 1'b0;
            end
          end
        end

        // First cycle of the two-cycle ERROR response; the second is IDLE with the response still high.
        ERROR: begin
          state_q      <= IDLE;
          ahb_readyout <= 1'b1;
        end

        CAPTURE: begin
          state_q <= CROSS;
        end

        // The request rises only after the previous acknowledgment has fallen, and falls when it is acknowledged.
        CROSS: begin
          if (core_in_reset) begin
            state_q     <= ERROR;
            ahb_resp    <= 1'b1;
            reg_request <= 1'b0;
          end else if (!reg_request && !acknowledge_sync) begin
            reg_request <= 1'b1;
          end else if (reg_request && acknowledge_sync) begin
            state_q      <= IDLE;
            ahb_readyout <= 1'b1;
            reg_request  <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // REQUEST HOLD
  // Address, direction and write data change only in the address phase and CAPTURE, while the request is low.
  logic hold_clk;

  dcc_clock_gate u_hold_gate (
    .clk         (fab_clk),
    .enable      (((state_q == IDLE) && address_phase) || capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (capture) begin
      reg_write_data <= ahb_wdata;
    end else begin
      reg_address <= ahb_addr[7:2];
      reg_write   <= ahb_write;
    end
  end

  // READ DATA
  // A fabric read answers with no wait state, so its data is registered at the end of the address phase. A read of
  // IRQ_ENABLE right after a write to it takes the new value from the write's data phase.
  logic read_load;
  logic read_clk;
  logic core_read_done;

  assign core_read_done = (state_q == CROSS) && !core_in_reset && reg_request && acknowledge_sync && !reg_write;
  assign read_load      = ((state_q == IDLE) && address_phase && !bad_access && fabric_hit && !ahb_write)
                       || core_read_done;

  dcc_clock_gate u_read_gate (
    .clk         (fab_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (core_read_done) begin
      ahb_rdata <= reg_read_data;
    end else begin
      case (ahb_addr[3:2])
        2'b00:   ahb_rdata <= ID_VALUE;
        2'b01:   ahb_rdata <= {31'd0, !core_in_reset};
        default: ahb_rdata <= {31'd0, irq_enable_next};
      endcase
    end
  end

  // INTERRUPT
  always_ff @(posedge fab_clk) begin
    if (fab_reset) begin
      fab_irq <= 1'b0;
    end else begin
      fab_irq <= irq_sync && irq_enable_q;
    end
  end

endmodule
