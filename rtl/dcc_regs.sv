// Core-domain register file, counters and the core side of the register crossing.
module dcc_regs (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // CROSSING FROM THE FABRIC SIDE
  input  logic         reg_request,        // fab_clk level, synchronized here
  input  logic [5:0]   reg_address,        // word offset from 0x100, stable while reg_request is high
  input  logic         reg_write,
  input  logic [31:0]  reg_write_data,
  output logic         reg_acknowledge,    // level to the fabric side
  output logic [31:0]  reg_read_data,      // stable while reg_acknowledge is high

  // CONFIGURATION
  output logic         enable,
  output logic [20:0]  frame_count,
  output logic [44:0]  rmap_base,
  output logic [8:0]   water_low,
  output logic [8:0]   water_high,
  output logic [287:0] root_ppn,           // slot s in bits 36*s +: 36
  input  logic         walker_init_done,
  input  logic         rmap_init_done,

  // COMMANDS
  output logic         inv_key_valid,
  output logic         inv_all_valid,
  output logic [2:0]   inv_slot,
  output logic [35:0]  inv_vpn,
  output logic         root_write_valid,
  output logic [2:0]   root_write_slot,
  input  logic         inv_done,
  output logic         pte_lock_valid,
  output logic [44:0]  pte_lock_addr,      // LOCK_PTE and the key, taken with command 3
  output logic [2:0]   pte_lock_slot,
  output logic [35:0]  pte_lock_vpn,
  input  logic         pte_lock_busy,
  input  logic         pte_lock_empty,     // level: the locked PTE named no frame
  input  logic         pte_lock_error,     // level: a page-table error ended the command
  input  logic         pte_lock_held,
  output logic         release_valid,
  output logic [2:0]   release_slot,
  output logic [35:0]  release_vpn,

  // COUNTER EVENTS
  input  logic         event_hit,
  input  logic         event_walk,
  input  logic         event_fill,
  input  logic         event_writeback,
  input  logic         event_eviction,
  input  logic         event_shootdown,
  input  logic         event_clear_dropped,

  // ECC EVENTS FROM THE MOVER
  input  logic [3:0]   ecc_corrected,
  input  logic [3:0]   ecc_poisoned,
  input  logic [19:0]  ecc_page,
  input  logic [6:0]   ecc_beat,
  input  logic         ecc_writeback,

  output logic         irq_status          // IRQ_STATUS bit 0, to the fabric side
);

  // WORD OFFSETS FROM 0x100
  localparam logic [5:0] CONTROL        = 6'h00;
  localparam logic [5:0] FRAME_COUNT    = 6'h01;
  localparam logic [5:0] RMAP_BASE_LO   = 6'h02;
  localparam logic [5:0] RMAP_BASE_HI   = 6'h03;
  localparam logic [5:0] WATER_MARKS    = 6'h04;
  localparam logic [5:0] INIT_STATUS    = 6'h05;
  localparam logic [5:0] INV_VPN_LO     = 6'h08;
  localparam logic [5:0] INV_VPN_HI     = 6'h09;
  localparam logic [5:0] INV_COMMAND    = 6'h0A;
  localparam logic [5:0] COMMAND_STATUS = 6'h0B;
  localparam logic [5:0] LOCK_PTE_LO    = 6'h0C;
  localparam logic [5:0] LOCK_PTE_HI    = 6'h0D;
  localparam logic [5:0] IRQ_STATUS     = 6'h20;
  localparam logic [5:0] ECC_LOG        = 6'h21;
  localparam logic [5:0] ECC_CORRECTED  = 6'h22;
  localparam logic [5:0] ECC_POISONED   = 6'h23;
  localparam logic [5:0] COUNTER_BASE   = 6'h30;   // HITS to CLEARS_DROPPED, seven words

  localparam int COUNTERS = 7;

  // REQUEST SYNCHRONIZER
  // The synchronizer resets high, and a request is taken only after a low sample since the core reset or since the
  // previous request was taken. A request left high by an access that a core reset abandoned is never acted on.
  logic request_sync;
  logic armed_q;

  dcc_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (core_clk),
    .reset    (core_reset),
    .data_in  (reg_request),
    .data_out (request_sync)
  );

  // HANDSHAKE STATE
  typedef enum logic [1:0] {
    IDLE,
    ACT,
    MARK,
    ACKNOWLEDGE
  } state_t;

  state_t state_q;
  logic   start;
  logic   abandoned;

  // A request that falls before it is acknowledged was abandoned by a fabric reset. Its action completes, but no
  // acknowledgment is raised, because the fabric side's next request would take it as its own.
  assign start     = (state_q == IDLE) && armed_q && request_sync;
  assign abandoned = armed_q || !request_sync;

  // Address, direction and data are stable while the request is high; they are captured under the synchronized
  // request and used only from these flops.
  logic        hold_clk;
  logic [5:0]  hold_address_q;
  logic        hold_write_q;
  logic [31:0] hold_data_q;

  dcc_clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address_q <= reg_address;
    hold_write_q   <= reg_write;
    hold_data_q    <= reg_write_data;
  end

  // WRITE DECODE
  logic act_write;
  logic act_read;
  logic command_write;
  logic [2:0] command_code;
  logic root_lo_write;
  logic root_hi_write;
  logic marking_command;
  logic lock_command;
  logic lock_busy;
  logic lock_accept;

  assign act_write       = (state_q == ACT) && hold_write_q;
  assign act_read        = (state_q == ACT) && !hold_write_q;
  assign command_write   = act_write && (hold_address_q == INV_COMMAND) && (hold_data_q[31:3] == 29'd0);
  assign command_code    = hold_data_q[2:0];
  assign root_lo_write   = act_write && (hold_address_q[5:4] == 2'b01) && !hold_address_q[0];
  assign root_hi_write   = act_write && (hold_address_q[5:4] == 2'b01) && hold_address_q[0];
  assign lock_command    = command_write && (command_code == 3'd3);
  assign lock_accept     = lock_command && !lock_busy && !pte_lock_held;
  assign marking_command = root_hi_write
                        || lock_accept
                        || (command_write && ((command_code == 3'd1)
                                           || (command_code == 3'd2)
                                           || (command_code == 3'd4)));

  // Command 3 first invalidates its key as command 1 does. Its lock starts when that marking is done, as the
  // write completes.
  logic lock_mark_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lock_mark_q <= 1'b0;
    end else if (state_q == ACT) begin
      lock_mark_q <= lock_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state_q         <= IDLE;
      armed_q         <= 1'b0;
      reg_acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        armed_q <= 1'b1;
      end else if (start) begin
        armed_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= ACT;
          end
        end

        ACT: begin
          if (marking_command) begin
            state_q <= MARK;
          end else if (abandoned) begin
            state_q <= IDLE;
          end else begin
            state_q         <= ACKNOWLEDGE;
            reg_acknowledge <= 1'b1;
          end
        end

        // inv_done is watched from the cycle of the command pulse on.
        MARK: begin
          if (inv_done && abandoned) begin
            state_q <= IDLE;
          end else if (inv_done) begin
            state_q         <= ACKNOWLEDGE;
            reg_acknowledge <= 1'b1;
          end
        end

        ACKNOWLEDGE: begin
          if (!request_sync) begin
            state_q         <= IDLE;
            reg_acknowledge <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // CONFIGURATION REGISTERS
  logic [31:0] rmap_base_lo_q;
  logic [12:0] rmap_base_hi_q;
  logic [31:0] inv_vpn_lo_q;
  logic [3:0]  inv_vpn_hi_q;
  logic [2:0]  inv_slot_q;
  logic [31:0] lock_pte_lo_q;
  logic [12:0] lock_pte_hi_q;
  logic        rmap_lo_clk;
  logic        inv_lo_clk;
  logic        lock_lo_clk;
  logic        lock_key_clk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      enable           <= 1'b0;
      frame_count      <= '0;
      rmap_base_hi_q   <= '0;
      water_low        <= 9'd16;
      water_high       <= 9'd64;
      inv_vpn_hi_q     <= '0;
      inv_slot_q       <= '0;
      lock_pte_hi_q    <= '0;
    end else if (act_write) begin
      case (hold_address_q)
        CONTROL: begin
          enable <= hold_data_q[0];
        end
        FRAME_COUNT: begin
          frame_count <= hold_data_q[20:0];
        end
        RMAP_BASE_HI: begin
          rmap_base_hi_q <= hold_data_q[12:0];
        end
        WATER_MARKS: begin
          water_low  <= hold_data_q[8:0];
          water_high <= hold_data_q[24:16];
        end
        INV_VPN_HI: begin
          inv_vpn_hi_q <= hold_data_q[3:0];
          inv_slot_q   <= hold_data_q[10:8];
        end
        LOCK_PTE_HI: begin
          lock_pte_hi_q <= hold_data_q[12:0];
        end
        default: begin
        end
      endcase
    end
  end

  // The two 32-bit low words have reset values of zero and their own clock gates, so the reset opens them too.
  dcc_clock_gate u_rmap_lo_gate (
    .clk         (core_clk),
    .enable      (core_reset || (act_write && (hold_address_q == RMAP_BASE_LO))),
    .test_enable (scan_en),
    .gated_clk   (rmap_lo_clk)
  );

  always_ff @(posedge rmap_lo_clk) begin
    rmap_base_lo_q <= core_reset ? 32'd0 : hold_data_q;
  end

  dcc_clock_gate u_inv_lo_gate (
    .clk         (core_clk),
    .enable      (core_reset || (act_write && (hold_address_q == INV_VPN_LO))),
    .test_enable (scan_en),
    .gated_clk   (inv_lo_clk)
  );

  always_ff @(posedge inv_lo_clk) begin
    inv_vpn_lo_q <= core_reset ? 32'd0 : hold_data_q;
  end

  dcc_clock_gate u_lock_lo_gate (
    .clk         (core_clk),
    .enable      (core_reset || (act_write && (hold_address_q == LOCK_PTE_LO))),
    .test_enable (scan_en),
    .gated_clk   (lock_lo_clk)
  );

  always_ff @(posedge lock_lo_clk) begin
    lock_pte_lo_q <= core_reset ? 32'd0 : hold_data_q;
  end

  // The PTE lock keeps its address and key from the write of command 3, so LOCK_PTE and INV_VPN can be written
  // again while it runs.
  dcc_clock_gate u_lock_key_gate (
    .clk         (core_clk),
    .enable      (lock_accept),
    .test_enable (scan_en),
    .gated_clk   (lock_key_clk)
  );

  always_ff @(posedge lock_key_clk) begin
    pte_lock_addr <= {lock_pte_hi_q, lock_pte_lo_q};
    pte_lock_slot <= inv_slot_q;
    pte_lock_vpn  <= {inv_vpn_hi_q, inv_vpn_lo_q};
  end

  assign rmap_base    = {rmap_base_hi_q, rmap_base_lo_q};
  assign inv_slot     = inv_slot_q;
  assign inv_vpn      = {inv_vpn_hi_q, inv_vpn_lo_q};
  assign release_slot = inv_slot_q;
  assign release_vpn  = {inv_vpn_hi_q, inv_vpn_lo_q};

  // CONTEXT ROOTS
  // ROOT_LO is staged. A ROOT_HI write commits both halves at once, so a walk never sees half a root.
  logic [31:0] root_lo_q [8];
  logic [35:0] root_q [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_root
    logic        lo_clk;
    logic        root_clk;
    logic [31:0] lo_q;
    logic [35:0] committed_q;

    dcc_clock_gate u_lo_gate (
      .clk         (core_clk),
      .enable      (core_reset || (root_lo_write && (hold_address_q[3:1] == 3'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (lo_clk)
    );

    dcc_clock_gate u_root_gate (
      .clk         (core_clk),
      .enable      (core_reset || (root_hi_write && (hold_address_q[3:1] == 3'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (root_clk)
    );

    always_ff @(posedge lo_clk) begin
      lo_q <= core_reset ? 32'd0 : hold_data_q;
    end

    always_ff @(posedge root_clk) begin
      committed_q <= core_reset ? 36'd0 : {hold_data_q[3:0], lo_q};
    end

    assign root_lo_q[slot]           = lo_q;
    assign root_q[slot]              = committed_q;
    assign root_ppn[36*slot +: 36]   = committed_q;
  end

  // COMMAND PULSES
  // Command 3 is ignored while a PTE lock is busy or held. A release while it is busy is ignored, and command 4 then
  // only invalidates, because the evictor still works under the lock.
  assign lock_busy = pte_lock_busy || pte_lock_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      inv_key_valid    <= 1'b0;
      inv_all_valid    <= 1'b0;
      root_write_valid <= 1'b0;
      root_write_slot  <= '0;
      pte_lock_valid   <= 1'b0;
      release_valid    <= 1'b0;
    end else begin
      inv_key_valid    <= (command_write && ((command_code == 3'd1) || (command_code == 3'd4))) || lock_accept;
      inv_all_valid    <= command_write && (command_code == 3'd2);
      release_valid    <= command_write && (command_code == 3'd4) && !lock_busy;
      root_write_valid <= root_hi_write;
      pte_lock_valid   <= (state_q == MARK) && inv_done && lock_mark_q;
      if (root_hi_write) begin
        root_write_slot <= hold_address_q[3:1];
      end
    end
  end

  // INIT STATUS
  logic init_done_q;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= walker_init_done && rmap_init_done;
    end
  end

  // EVENT COUNTERS
  logic [COUNTERS-1:0] counter_event;
  logic [31:0]         counter_q [COUNTERS];

  assign counter_event = {event_clear_dropped, event_shootdown, event_eviction, event_writeback, event_fill,
                          event_walk, event_hit};

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (core_reset || (act_write && (hold_address_q == COUNTER_BASE + 6'(index)))) begin
        counter_q[index] <= '0;
      end else if (counter_event[index]) begin
        counter_q[index] <= counter_q[index] + 32'd1;
      end
    end
  end

  // ECC COUNTERS, LOG AND INTERRUPT
  // The counts add up to four lanes a beat and stop at all ones. Unlike the event counters they are read-only, so
  // only the core reset clears them.
  logic [31:0] ecc_corrected_q;
  logic [31:0] ecc_poisoned_q;
  logic [32:0] corrected_sum;
  logic [32:0] poisoned_sum;
  logic        irq_clear;
  logic        log_load;
  logic        log_clk;
  logic [31:0] ecc_log_q;

  function automatic logic [2:0] lane_count(input logic [3:0] lanes);
    lane_count = 3'(lanes[0]) + 3'(lanes[1]) + 3'(lanes[2]) + 3'(lanes[3]);
  endfunction

  assign corrected_sum = {1'b0, ecc_corrected_q} + 33'(lane_count(ecc_corrected));
  assign poisoned_sum  = {1'b0, ecc_poisoned_q} + 33'(lane_count(ecc_poisoned));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ecc_corrected_q <= '0;
    end else begin
      ecc_corrected_q <= corrected_sum[32] ? 32'hFFFF_FFFF : corrected_sum[31:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      ecc_poisoned_q <= '0;
    end else begin
      ecc_poisoned_q <= poisoned_sum[32] ? 32'hFFFF_FFFF : poisoned_sum[31:0];
    end
  end

  // The log keeps the first poisoned beat after IRQ_STATUS was last clear. A poisoned beat in the cycle of the
  // clearing write is logged and sets the status again.
  assign irq_clear = act_write && (hold_address_q == IRQ_STATUS) && hold_data_q[0];
  assign log_load  = (ecc_poisoned != 4'd0) && (!irq_status || irq_clear);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      irq_status <= 1'b0;
    end else if (ecc_poisoned != 4'd0) begin
      irq_status <= 1'b1;
    end else if (irq_clear) begin
      irq_status <= 1'b0;
    end
  end

  dcc_clock_gate u_log_gate (
    .clk         (core_clk),
    .enable      (core_reset || log_load),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk) begin
    ecc_log_q <= core_reset ? 32'd0 : {ecc_writeback, ecc_poisoned, ecc_beat, ecc_page};
  end

  // READ DATA
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    if (hold_address_q[5:4] == 2'b01) begin
      read_value = hold_address_q[0] ? {28'd0, root_q[hold_address_q[3:1]][35:32]} : root_lo_q[hold_address_q[3:1]];
    end else if ((hold_address_q[5:3] == 3'b110) && (hold_address_q[2:0] != 3'd7)) begin
      read_value = counter_q[hold_address_q[2:0]];
    end else begin
      case (hold_address_q)
        CONTROL:        read_value = {31'd0, enable};
        FRAME_COUNT:    read_value = {11'd0, frame_count};
        RMAP_BASE_LO:   read_value = rmap_base_lo_q;
        RMAP_BASE_HI:   read_value = {19'd0, rmap_base_hi_q};
        WATER_MARKS:    read_value = {7'd0, water_high, 7'd0, water_low};
        INIT_STATUS:    read_value = {31'd0, init_done_q};
        INV_VPN_LO:     read_value = inv_vpn_lo_q;
        INV_VPN_HI:     read_value = {21'd0, inv_slot_q, 4'd0, inv_vpn_hi_q};
        COMMAND_STATUS: read_value = {28'd0, pte_lock_error, pte_lock_held, pte_lock_empty, lock_busy};
        LOCK_PTE_LO:    read_value = lock_pte_lo_q;
        LOCK_PTE_HI:    read_value = {19'd0, lock_pte_hi_q};
        IRQ_STATUS:     read_value = {31'd0, irq_status};
        ECC_LOG:        read_value = ecc_log_q;
        ECC_CORRECTED:  read_value = ecc_corrected_q;
        ECC_POISONED:   read_value = ecc_poisoned_q;
        default:        read_value = '0;
      endcase
    end
  end

  dcc_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (act_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_read_data <= read_value;
  end

endmodule
