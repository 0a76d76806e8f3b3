// Reset synchronized on assertion as well as release, for flops that must change only on clock edges.
module sync_reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // PULSE CATCH
  // Only the first stage is cleared by the reset itself, so a pulse that no clock edge samples
  // still passes down the chain, while the later stages change only on clock edges.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // SYNCHRONIZER
  // Two flops follow the first stage, so the synchronous reset acts at the third clock edge
  // after async_rst_n falls.
  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign sync_rst_n = stage3;

endmodule
