// Two-stage synchronizer for the external reset.
module nse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync    // active high
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync = ~stage2_n;

endmodule
