// Single-port 256 x 128 SRAM wrapper with a one-cycle registered read.
module nse_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // CLOCK GATE
  // The gate opens on the registered enable that also drives ce_in, so the
  // macro sees exactly the edges at which it is accessed.
  logic ram_clk;

  nse_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  // MACRO
  fakeram_256x128 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
