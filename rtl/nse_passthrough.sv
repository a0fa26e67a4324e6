// Two-stage pipeline for the sample bus that crosses the block.
module nse_passthrough (
  input  logic         clk,
  input  logic [287:0] sample_in,
  output logic [287:0] sample_out
);

  logic [287:0] stage1_reg;
  logic [287:0] stage2_reg;

  // No reset, so the bus keeps running while the solver is held in reset
  always_ff @(posedge clk) begin
    stage1_reg <= sample_in;
    stage2_reg <= stage1_reg;
  end

  assign sample_out = stage2_reg;

endmodule
