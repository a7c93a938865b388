// ============================================================================
// hiz_top.sv : hierarchical depth and stencil cull unit
// ============================================================================

module hiz_top
  import hiz_pkg::*;
(
  // Clocks, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out,

  // Rasterizer ports
  input  logic                   rast0_valid,
  output logic                   rast0_ready,
  input  logic [REQ_WIDTH-1:0]   rast0_data,
  input  logic                   rast1_valid,
  output logic                   rast1_ready,
  input  logic [REQ_WIDTH-1:0]   rast1_data,

  // Render-backend returns
  input  logic                   rbe0_valid,
  input  logic [RET_WIDTH-1:0]   rbe0_data,
  input  logic                   rbe1_valid,
  input  logic [RET_WIDTH-1:0]   rbe1_data,
  input  logic                   rbe2_valid,
  input  logic [RET_WIDTH-1:0]   rbe2_data,
  input  logic                   rbe3_valid,
  input  logic [RET_WIDTH-1:0]   rbe3_data,

  // Result ports
  output logic                   res0_valid,
  input  logic                   res0_ready,
  output logic [RES_WIDTH-1:0]   res0_data,
  output logic                   res1_valid,
  input  logic                   res1_ready,
  output logic [RES_WIDTH-1:0]   res1_data,

  // Register port
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [15:0]            csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  // Feedthrough
  input  logic [FEED_WIDTH-1:0]  ft_in,
  output logic [FEED_WIDTH-1:0]  ft_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic              core_rst_n;
  logic              port_rst_n;
  logic              slice_rst_stage_q;
  logic [SLICES-1:0] slice_rst_q;

  hiz_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  hiz_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  // Slice reset pipeline
  // One register per slice after a shared stage, so that the run to the far
  // slices takes two cycles. Every slice registers its reset once more.
  always_ff @(posedge clk) begin
    slice_rst_stage_q <= core_rst_n;
    slice_rst_q       <= {SLICES{slice_rst_stage_q}};
  end

  // ==========================================================================
  // Spine signals
  // ==========================================================================
  logic [SLICES-1:0]                            req0_valid;
  logic [SLICE_REQ_WIDTH-1:0]                   req0_data;
  logic [SLICES-1:0]                            req1_valid;
  logic [SLICE_REQ_WIDTH-1:0]                   req1_data;
  logic [SLICES-1:0][1:0]                       req_credit;
  logic [SLICES-1:0]                            req0_credit;
  logic [SLICES-1:0]                            req1_credit;

  logic [RETURN_PORTS-1:0]                      rbe_valid;
  logic [RETURN_PORTS-1:0][RET_WIDTH-1:0]       rbe_data;
  logic [RETURN_PORTS-1:0][SLICES-1:0]          upd_valid;
  logic [RETURN_PORTS-1:0][SLICE_UPD_WIDTH-1:0] upd_data;

  logic [SLICES-1:0]                            slice_res0_valid;
  logic [SLICES-1:0][RES_WIDTH-1:0]             slice_res0_data;
  logic [SLICES-1:0]                            slice_res1_valid;
  logic [SLICES-1:0][RES_WIDTH-1:0]             slice_res1_data;
  logic [SLICES-1:0]                            res0_credit;
  logic [SLICES-1:0]                            res1_credit;

  logic                                         init_req;
  logic [ENTRY_WIDTH-1:0]                       init_value;
  logic [SLICES-1:0]                            store_busy;
  logic [SLICES-1:0]                            drained;
  logic [SLICES-1:0]                            ev_applied;
  logic [SLICES-1:0]                            ev_stale;
  logic [SLICES-1:0][2:0]                       ev_full;

  logic                                         port_open;
  logic                                         gate_open;
  logic [PORTS-1:0]                             accepted;
  logic [PORTS-1:0]                             sent;
  logic [2:0]                                   dropped;
  logic                                         dist_idle;
  logic                                         router_idle;

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign req0_credit[s] = req_credit[s][0];
    assign req1_credit[s] = req_credit[s][1];
  end

  assign rbe_valid   = {rbe3_valid, rbe2_valid, rbe1_valid, rbe0_valid};
  assign rbe_data[0] = rbe0_data;
  assign rbe_data[1] = rbe1_data;
  assign rbe_data[2] = rbe2_data;
  assign rbe_data[3] = rbe3_data;

  // ==========================================================================
  // Request distributor
  // ==========================================================================
  hiz_dist u_dist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .port_open   (port_open),
    .rast0_valid (rast0_valid),
    .rast0_ready (rast0_ready),
    .rast0_data  (rast0_data),
    .rast1_valid (rast1_valid),
    .rast1_ready (rast1_ready),
    .rast1_data  (rast1_data),
    .req0_valid  (req0_valid),
    .req0_data   (req0_data),
    .req1_valid  (req1_valid),
    .req1_data   (req1_data),
    .req0_credit (req0_credit),
    .req1_credit (req1_credit),
    .accepted    (accepted),
    .idle        (dist_idle)
  );

  // ==========================================================================
  // Update router
  // ==========================================================================
  hiz_upd_router u_upd_router (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .gate_open (gate_open),
    .rbe_valid (rbe_valid),
    .rbe_data  (rbe_data),
    .upd_valid (upd_valid),
    .upd_data  (upd_data),
    .dropped   (dropped),
    .idle      (router_idle)
  );

  // ==========================================================================
  // Result merge
  // ==========================================================================
  hiz_res_merge u_res_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .slice0_valid  (slice_res0_valid),
    .slice0_data   (slice_res0_data),
    .slice1_valid  (slice_res1_valid),
    .slice1_data   (slice_res1_data),
    .slice0_credit (res0_credit),
    .slice1_credit (res1_credit),
    .res0_valid    (res0_valid),
    .res0_ready    (res0_ready),
    .res0_data     (res0_data),
    .res1_valid    (res1_valid),
    .res1_ready    (res1_ready),
    .res1_data     (res1_data),
    .sent          (sent)
  );

  // ==========================================================================
  // Register block
  // ==========================================================================
  hiz_regs u_regs (
    .reg_clk      (reg_clk),
    .reg_rst_n    (port_rst_n),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ack      (csr_ack),
    .csr_rdata    (csr_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_clear_n (rst_n),
    .scan_en      (scan_en),
    .accepted     (accepted),
    .sent         (sent),
    .dropped      (dropped),
    .ev_applied   (ev_applied),
    .ev_stale     (ev_stale),
    .ev_full      (ev_full),
    .store_busy   (store_busy),
    .drained      (drained),
    .spine_idle   (dist_idle & router_idle),
    .port_open    (port_open),
    .gate_open    (gate_open),
    .init_req     (init_req),
    .init_value   (init_value)
  );

  // ==========================================================================
  // Feedthrough
  // ==========================================================================
  hiz_feedthrough u_feedthrough (
    .clk    (clk),
    .ft_in  (ft_in),
    .ft_out (ft_out)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  // The top's own chains are stitched after synthesis.
  assign scan_out[TOP_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  hiz_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_q[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0]),
    .req0_valid (req0_valid[0]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[0]),
    .req1_data  (req1_data),
    .req_credit (req_credit[0]),
    .upd0_valid (upd_valid[0][0]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][0]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][0]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][0]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[0]),
    .res0_data  (slice_res0_data[0]),
    .res1_valid (slice_res1_valid[0]),
    .res1_data  (slice_res1_data[0]),
    .res_credit ({res1_credit[0], res0_credit[0]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[0]),
    .drained    (drained[0]),
    .ev_applied (ev_applied[0]),
    .ev_stale   (ev_stale[0]),
    .ev_full    (ev_full[0])
  );

  hiz_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_q[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .req0_valid (req0_valid[1]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[1]),
    .req1_data  (req1_data),
    .req_credit (req_credit[1]),
    .upd0_valid (upd_valid[0][1]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][1]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][1]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][1]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[1]),
    .res0_data  (slice_res0_data[1]),
    .res1_valid (slice_res1_valid[1]),
    .res1_data  (slice_res1_data[1]),
    .res_credit ({res1_credit[1], res0_credit[1]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[1]),
    .drained    (drained[1]),
    .ev_applied (ev_applied[1]),
    .ev_stale   (ev_stale[1]),
    .ev_full    (ev_full[1])
  );

  hiz_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_q[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .req0_valid (req0_valid[2]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[2]),
    .req1_data  (req1_data),
    .req_credit (req_credit[2]),
    .upd0_valid (upd_valid[0][2]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][2]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][2]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][2]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[2]),
    .res0_data  (slice_res0_data[2]),
    .res1_valid (slice_res1_valid[2]),
    .res1_data  (slice_res1_data[2]),
    .res_credit ({res1_credit[2], res0_credit[2]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[2]),
    .drained    (drained[2]),
    .ev_applied (ev_applied[2]),
    .ev_stale   (ev_stale[2]),
    .ev_full    (ev_full[2])
  );

  hiz_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_q[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12]),
    .req0_valid (req0_valid[3]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[3]),
    .req1_data  (req1_data),
    .req_credit (req_credit[3]),
    .upd0_valid (upd_valid[0][3]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][3]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][3]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][3]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[3]),
    .res0_data  (slice_res0_data[3]),
    .res1_valid (slice_res1_valid[3]),
    .res1_data  (slice_res1_data[3]),
    .res_credit ({res1_credit[3], res0_credit[3]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[3]),
    .drained    (drained[3]),
    .ev_applied (ev_applied[3]),
    .ev_stale   (ev_stale[3]),
    .ev_full    (ev_full[3])
  );

  hiz_slice u_slice4 (
    .clk        (clk),
    .rst_n      (slice_rst_q[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .req0_valid (req0_valid[4]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[4]),
    .req1_data  (req1_data),
    .req_credit (req_credit[4]),
    .upd0_valid (upd_valid[0][4]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][4]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][4]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][4]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[4]),
    .res0_data  (slice_res0_data[4]),
    .res1_valid (slice_res1_valid[4]),
    .res1_data  (slice_res1_data[4]),
    .res_credit ({res1_credit[4], res0_credit[4]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[4]),
    .drained    (drained[4]),
    .ev_applied (ev_applied[4]),
    .ev_stale   (ev_stale[4]),
    .ev_full    (ev_full[4])
  );

  hiz_slice u_slice5 (
    .clk        (clk),
    .rst_n      (slice_rst_q[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .req0_valid (req0_valid[5]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[5]),
    .req1_data  (req1_data),
    .req_credit (req_credit[5]),
    .upd0_valid (upd_valid[0][5]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][5]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][5]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][5]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[5]),
    .res0_data  (slice_res0_data[5]),
    .res1_valid (slice_res1_valid[5]),
    .res1_data  (slice_res1_data[5]),
    .res_credit ({res1_credit[5], res0_credit[5]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[5]),
    .drained    (drained[5]),
    .ev_applied (ev_applied[5]),
    .ev_stale   (ev_stale[5]),
    .ev_full    (ev_full[5])
  );

  hiz_slice u_slice6 (
    .clk        (clk),
    .rst_n      (slice_rst_q[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24]),
    .req0_valid (req0_valid[6]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[6]),
    .req1_data  (req1_data),
    .req_credit (req_credit[6]),
    .upd0_valid (upd_valid[0][6]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][6]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][6]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][6]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[6]),
    .res0_data  (slice_res0_data[6]),
    .res1_valid (slice_res1_valid[6]),
    .res1_data  (slice_res1_data[6]),
    .res_credit ({res1_credit[6], res0_credit[6]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[6]),
    .drained    (drained[6]),
    .ev_applied (ev_applied[6]),
    .ev_stale   (ev_stale[6]),
    .ev_full    (ev_full[6])
  );

  hiz_slice u_slice7 (
    .clk        (clk),
    .rst_n      (slice_rst_q[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28]),
    .req0_valid (req0_valid[7]),
    .req0_data  (req0_data),
    .req1_valid (req1_valid[7]),
    .req1_data  (req1_data),
    .req_credit (req_credit[7]),
    .upd0_valid (upd_valid[0][7]),
    .upd0_data  (upd_data[0]),
    .upd1_valid (upd_valid[1][7]),
    .upd1_data  (upd_data[1]),
    .upd2_valid (upd_valid[2][7]),
    .upd2_data  (upd_data[2]),
    .upd3_valid (upd_valid[3][7]),
    .upd3_data  (upd_data[3]),
    .res0_valid (slice_res0_valid[7]),
    .res0_data  (slice_res0_data[7]),
    .res1_valid (slice_res1_valid[7]),
    .res1_data  (slice_res1_data[7]),
    .res_credit ({res1_credit[7], res0_credit[7]}),
    .init_req   (init_req),
    .init_value (init_value),
    .store_busy (store_busy[7]),
    .drained    (drained[7]),
    .ev_applied (ev_applied[7]),
    .ev_stale   (ev_stale[7]),
    .ev_full    (ev_full[7])
  );

endmodule
