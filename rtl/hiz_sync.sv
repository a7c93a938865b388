// ============================================================================
// hiz_sync.sv : two-flop synchronizers for one level signal, plain and with
//               an asynchronous clear
// ============================================================================

module hiz_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  // No reset, so that nothing but the foreign signal reaches the first stage
  always_ff @(posedge clk) begin
    stage1 <= data_in;
    stage2 <= stage1;
  end

  assign data_out = stage2;

endmodule

// The same synchronizer with both stages cleared at once by clear_n. It
// serves a level that clear_n also clears in its own domain, so that no
// value from before the clear reaches the output after it. clear_n is
// released only while data_in is 0, so the release changes no stage.
module hiz_sync_clear (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
