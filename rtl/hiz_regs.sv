// ============================================================================
// hiz_regs.sv : register block, event counters and initialization
// ============================================================================

module hiz_regs
  import hiz_pkg::*;
(
  // Register port, reg_clk
  input  logic                        reg_clk,
  input  logic                        reg_rst_n,
  input  logic                        csr_req,
  input  logic                        csr_we,
  input  logic [15:0]                 csr_addr,
  input  logic [31:0]                 csr_wdata,
  output logic                        csr_ack,
  output logic [31:0]                 csr_rdata,

  // Core
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_clear_n,
  input  logic                        scan_en,

  // Events
  input  logic [PORTS-1:0]            accepted,
  input  logic [PORTS-1:0]            sent,
  input  logic [2:0]                  dropped,
  input  logic [SLICES-1:0]           ev_applied,
  input  logic [SLICES-1:0]           ev_stale,
  input  logic [SLICES-1:0][2:0]      ev_full,

  // Initialization
  input  logic [SLICES-1:0]           store_busy,
  input  logic [SLICES-1:0]           drained,
  input  logic                        spine_idle,
  output logic                        port_open,
  output logic                        gate_open,
  output logic                        init_req,
  output logic [ENTRY_WIDTH-1:0]      init_value
);

  // ==========================================================================
  // Register port side (reg_clk)
  // ==========================================================================
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_CAPTURE,
    PORT_REQUEST,
    PORT_ACK
  } port_state_t;

  port_state_t port_state_q;
  logic        req_pin_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic [31:0] rdata_q;
  logic        request_level_q;
  logic        ack_q;
  logic        ack_sync;
  logic        hold_clk;
  logic        rdata_clk;
  logic        rdata_load;

  // clk side, declared here for the crossing
  logic        ack_level_q;
  logic [31:0] rdata_hold_q;

  // Pin registers
  // Address, write enable and data follow the pins only while the port is
  // idle, so they are stable for one reg_clk period before the request level
  // rises and until the acknowledge returns.
  always_ff @(posedge reg_clk) begin
    req_pin_q <= csr_req;
  end

  hiz_clock_gate u_hold_gate (
    .clk         (reg_clk),
    .enable      (port_state_q == PORT_IDLE),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    we_q    <= csr_we;
    addr_q  <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // Handshake
  // core_clear_n is rst_n from its pin. It clears the acknowledge
  // synchronizer at once when rst_n falls and holds it clear until rst_n
  // rises, so that an acknowledge raised before the core reset, whose access
  // the reset then undoes, never completes the handshake. The request level
  // stays high, and the clk side performs the access again once the core is
  // out of reset. By then the core reset has cleared ack_level_q, so the
  // release finds both stages and their input at 0.
  hiz_sync_clear u_ack_sync (
    .clk      (reg_clk),
    .clear_n  (core_clear_n),
    .data_in  (ack_level_q),
    .data_out (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state_q    <= PORT_IDLE;
      request_level_q <= 1'b0;
      ack_q           <= 1'b0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          if (req_pin_q & !ack_sync) begin
            port_state_q <= PORT_CAPTURE;
          end
        end
        PORT_CAPTURE: begin
          port_state_q    <= PORT_REQUEST;
          request_level_q <= 1'b1;
        end
        PORT_REQUEST: begin
          if (ack_sync) begin
            port_state_q    <= PORT_ACK;
            request_level_q <= 1'b0;
            ack_q           <= 1'b1;
          end
        end
        default: begin
          if (!req_pin_q & !ack_sync) begin
            port_state_q <= PORT_IDLE;
            ack_q        <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data
  assign rdata_load = (port_state_q == PORT_REQUEST) & ack_sync;

  hiz_clock_gate u_rdata_gate (
    .clk         (reg_clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= rdata_hold_q;
  end

  assign csr_ack   = ack_q;
  assign csr_rdata = rdata_q;

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================
  logic        request_sync;
  logic        access;
  logic        read;
  logic        write;
  logic        write_control;
  logic        write_init;
  logic        write_clear_depth;
  logic        write_clear_stencil;
  logic [5:0]  clear_counter;
  logic [31:0] read_value;
  logic        hold_read_clk;
  logic        return_enable_q;
  logic [19:0] clear_depth_q;
  logic        clear_valid_q;
  logic [7:0]  clear_stencil_q;
  logic        clear_depth_clk;
  logic        init_busy;
  logic [31:0] counter [6];

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------
  // A request that is pending while the core is in reset is performed once
  // the reset ends, because the acknowledge level starts again at zero and
  // the reg_clk side has not taken an acknowledge raised before the reset.
  hiz_sync u_request_sync (
    .clk      (clk),
    .data_in  (request_level_q),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_level_q <= 1'b0;
    end else begin
      ack_level_q <= request_sync;
    end
  end

  assign access              = request_sync & !ack_level_q;
  assign read                = access & !we_q;
  assign write               = access & we_q;
  assign write_control       = write & (addr_q == ADDR_CONTROL);
  assign write_init          = write & (addr_q == ADDR_COMMAND) & wdata_q[0];
  assign write_clear_depth   = write & (addr_q == ADDR_CLEAR_DEPTH);
  assign write_clear_stencil = write & (addr_q == ADDR_CLEAR_STENCIL);
  assign clear_counter[0]    = write & (addr_q == ADDR_CNT_REQUESTS);
  assign clear_counter[1]    = write & (addr_q == ADDR_CNT_RESULTS);
  assign clear_counter[2]    = write & (addr_q == ADDR_CNT_APPLIED);
  assign clear_counter[3]    = write & (addr_q == ADDR_CNT_STALE);
  assign clear_counter[4]    = write & (addr_q == ADDR_CNT_FULL);
  assign clear_counter[5]    = write & (addr_q == ADDR_CNT_DISABLED);

  // --------------------------------------------------------------------------
  // Read data holding register
  // --------------------------------------------------------------------------
  always_comb begin
    case (addr_q)
      ADDR_ID:            read_value = ID_VALUE;
      ADDR_CONTROL:       read_value = {31'd0, return_enable_q};
      ADDR_STATUS:        read_value = {30'd0, return_enable_q, init_busy};
      ADDR_CLEAR_DEPTH:   read_value = {clear_valid_q, 11'd0, clear_depth_q};
      ADDR_CLEAR_STENCIL: read_value = {24'd0, clear_stencil_q};
      ADDR_CNT_REQUESTS:  read_value = counter[0];
      ADDR_CNT_RESULTS:   read_value = counter[1];
      ADDR_CNT_APPLIED:   read_value = counter[2];
      ADDR_CNT_STALE:     read_value = counter[3];
      ADDR_CNT_FULL:      read_value = counter[4];
      ADDR_CNT_DISABLED:  read_value = counter[5];
      default:            read_value = 32'd0;
    endcase
  end

  hiz_clock_gate u_hold_read_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (hold_read_clk)
  );

  always_ff @(posedge hold_read_clk) begin
    rdata_hold_q <= read_value;
  end

  // --------------------------------------------------------------------------
  // Control and clear values
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    INIT_WALK,
    INIT_OPEN,
    INIT_DRAIN
  } init_state_t;

  init_state_t init_state_q;
  logic        init_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_enable_q <= 1'b0;
      clear_stencil_q <= 8'd0;
    end else begin
      if (write_init | init_start) begin
        return_enable_q <= 1'b0;
      end else if (write_control) begin
        return_enable_q <= wdata_q[0];
      end
      if (write_clear_stencil) begin
        clear_stencil_q <= wdata_q[7:0];
      end
    end
  end

  hiz_clock_gate u_clear_depth_gate (
    .clk         (clk),
    .enable      (!rst_n | write_clear_depth),
    .test_enable (scan_en),
    .gated_clk   (clear_depth_clk)
  );

  always_ff @(posedge clear_depth_clk) begin
    if (!rst_n) begin
      clear_depth_q <= 20'd0;
      clear_valid_q <= 1'b0;
    end else begin
      clear_depth_q <= wdata_q[19:0];
      clear_valid_q <= wdata_q[31];
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------
  logic [PORTS-1:0]       accepted_q;
  logic [PORTS-1:0]       sent_q;
  logic [2:0]             dropped_q;
  logic [SLICES-1:0]      applied_q;
  logic [SLICES-1:0]      stale_q;
  logic [SLICES-1:0][2:0] full_q;
  logic [1:0]             accepted_sum;
  logic [1:0]             sent_sum;
  logic [3:0]             applied_sum;
  logic [3:0]             stale_sum;
  logic [5:0]             full_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
      sent_q     <= '0;
      dropped_q  <= '0;
      applied_q  <= '0;
      stale_q    <= '0;
      full_q     <= '0;
    end else begin
      accepted_q <= accepted;
      sent_q     <= sent;
      dropped_q  <= dropped;
      applied_q  <= ev_applied;
      stale_q    <= ev_stale;
      full_q     <= ev_full;
    end
  end

  always_comb begin
    accepted_sum = {1'b0, accepted_q[0]} + {1'b0, accepted_q[1]};
    sent_sum     = {1'b0, sent_q[0]} + {1'b0, sent_q[1]};
    applied_sum  = 4'd0;
    stale_sum    = 4'd0;
    full_sum     = 6'd0;
    for (int s = 0; s < SLICES; s++) begin
      applied_sum = applied_sum + {3'd0, applied_q[s]};
      stale_sum   = stale_sum + {3'd0, stale_q[s]};
      full_sum    = full_sum + {3'd0, full_q[s]};
    end
  end

  hiz_event_counter #(.STEP_WIDTH(2)) u_cnt_requests (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counter[0]),
    .step    (accepted_sum),
    .count   (counter[0])
  );

  hiz_event_counter #(.STEP_WIDTH(2)) u_cnt_results (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counter[1]),
    .step    (sent_sum),
    .count   (counter[1])
  );

  hiz_event_counter #(.STEP_WIDTH(4)) u_cnt_applied (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counter[2]),
    .step    (applied_sum),
    .count   (counter[2])
  );

  hiz_event_counter #(.STEP_WIDTH(4)) u_cnt_stale (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counter[3]),
    .step    (stale_sum),
    .count   (counter[3])
  );

  hiz_event_counter #(.STEP_WIDTH(6)) u_cnt_full (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counter[4]),
    .step    (full_sum),
    .count   (counter[4])
  );

  hiz_event_counter #(.STEP_WIDTH(3)) u_cnt_disabled (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .clear   (clear_counter[5]),
    .step    (dropped_q),
    .count   (counter[5])
  );

  // --------------------------------------------------------------------------
  // Initialization sequencer
  // --------------------------------------------------------------------------
  // Each wait ends after its condition has held for 16 cycles in a row. The
  // slice status arrives a few cycles late, so a shorter look could see a
  // slice as drained or idle before a request or a walk has reached it.
  logic [SLICES-1:0] store_busy_q;
  logic [SLICES-1:0] drained_q;
  logic              spine_idle_q;
  logic              init_pending_q;
  logic [3:0]        stable_q;
  logic              condition;
  logic              settled;
  logic              port_open_q;
  logic              gate_open_q;
  logic              init_req_q;
  logic              init_valid_q;
  logic [19:0]       init_depth_q;
  logic [7:0]        init_stencil_q;
  logic              init_clk;

  always_ff @(posedge clk) begin
    store_busy_q <= store_busy;
    drained_q    <= drained;
    spine_idle_q <= spine_idle;
  end

  always_comb begin
    case (init_state_q)
      INIT_WALK:  condition = store_busy_q == '0;
      INIT_DRAIN: condition = spine_idle_q & (drained_q == '1);
      default:    condition = 1'b0;
    endcase
  end

  assign settled    = condition & (stable_q == 4'd15);
  assign init_start = (init_state_q == INIT_DRAIN) & settled;
  assign init_busy  = (init_state_q != INIT_OPEN) | init_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_state_q   <= INIT_WALK;
      init_pending_q <= 1'b0;
      stable_q       <= 4'd0;
      port_open_q    <= 1'b0;
      gate_open_q    <= 1'b0;
      init_req_q     <= 1'b0;
      init_valid_q   <= 1'b0;
    end else begin
      case (init_state_q)
        INIT_WALK: begin
          if (settled & init_pending_q) begin
            init_state_q <= INIT_DRAIN;
          end else if (settled) begin
            init_state_q <= INIT_OPEN;
          end
        end
        INIT_OPEN: begin
          if (init_pending_q) begin
            init_state_q <= INIT_DRAIN;
          end
        end
        default: begin
          if (settled) begin
            init_state_q <= INIT_WALK;
          end
        end
      endcase

      if (!condition | settled) begin
        stable_q <= 4'd0;
      end else begin
        stable_q <= stable_q + 4'd1;
      end

      if (write_init) begin
        init_pending_q <= 1'b1;
      end else if (init_start) begin
        init_pending_q <= 1'b0;
      end

      if (init_start) begin
        init_valid_q <= clear_valid_q;
      end

      port_open_q <= (init_state_q == INIT_OPEN) & !init_pending_q & !write_init;
      gate_open_q <= (init_state_q == INIT_OPEN) & !init_pending_q & !write_init & return_enable_q;
      init_req_q  <= init_start;
    end
  end

  // Clear value of this initialization, held until the next one
  hiz_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_start),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    init_depth_q   <= clear_depth_q;
    init_stencil_q <= clear_stencil_q;
  end

  assign port_open  = port_open_q;
  assign gate_open  = gate_open_q;
  assign init_req   = init_req_q;
  assign init_value = init_valid_q ? {8'd0, init_stencil_q, init_stencil_q, init_depth_q, init_depth_q} : ENTRY_WIDEST;

endmodule
