// Working register file of one tone, 16 words of 128 bits with two read ports and one write port.
module nse_regfile (
  input  logic         clk,
  input  logic         scan_en,

  input  logic [3:0]   read_address_a,
  input  logic [3:0]   read_address_b,
  output logic [127:0] read_data_a,
  output logic [127:0] read_data_b,

  input  logic         write_enable,
  input  logic [3:0]   write_address,
  input  logic         write_load,       // word from the feedback buffer, not from the lanes
  input  logic [127:0] load_data,
  input  logic [127:0] lane_data
);

  // WRITE
  // A word has no data mux, because its clock gate opens only in the cycle that writes it.
  logic [127:0] write_data;
  logic [127:0] stored [16];

  assign write_data = write_load ? load_data : lane_data;

  for (genvar index = 0; index < 16; index++) begin : word
    logic         enable;
    logic         word_clk;
    logic [127:0] bits;

    assign enable = write_enable && write_address == 4'(index);

    nse_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bits <= write_data;
    end

    assign stored[index] = bits;
  end

  // READ
  assign read_data_a = stored[read_address_a];
  assign read_data_b = stored[read_address_b];

endmodule
