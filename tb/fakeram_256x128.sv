// Simulation model of the 256 x 128 SRAM macro, with plain writes and a registered read.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

  // ACCESS COUNTS
  // The model sees only the edges that the SRAM's clock gate lets through, so it counts the accesses that set the
  // macro's power, in the RTL and in the netlists alike.
  int sram = -1;

  initial begin
    sram = nse_sram_access_pkg::attach($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (sram >= 0 && ce_in === 1'b1) begin
      if (we_in === 1'b1)
        nse_sram_access_pkg::writes[sram]++;
      else if (we_in === 1'b0)
        nse_sram_access_pkg::reads[sram]++;
    end
  end

endmodule
