// Check that scan_out stays low in traffic, reset and shift before the chains are stitched.
module scan_tie_tb;

  localparam real PERIOD_NS = 0.943;
  localparam int  TRAFFIC_CYCLES = 3000;
  localparam int  SHIFT_CYCLES = 700;    // longer than any chain of the stitched layout
  localparam int  RESET_CYCLES = 5;

  `include "tests/block_ports.svh"

  // TRANSFERS
  // The handshakes as the block samples them at the edge, before its registers update.
  bit ingest_taken = 1'b0;
  int ingest_transfers = 0;
  int output_transfers = 0;

  always @(posedge clk) begin
    ingest_taken = s_axis_tvalid && s_axis_tready === 1'b1;
    ingest_transfers += ingest_taken;
    output_transfers += m_axis_tvalid === 1'b1 && m_axis_tready;
  end

  // CHECK AND DRIVERS
  // scan_out is sampled at every falling edge, before the inputs change. Beats are random, so headers, lengths and
  // configuration packets are arbitrary, and an offered beat is held until it is taken.
  bit traffic = 1'b0;
  int checked = 0;
  int checked_in_shift = 0;
  int checked_in_reset = 0;
  int high = 0;

  always @(negedge clk) begin
    checked++;
    checked_in_shift += scan_en;
    checked_in_reset += !rst_n;
    if (scan_out !== 16'd0) begin
      if (high < 10) begin
        $display("falling edge %0d: scan_out is %h with scan_en %b and rst_n %b", checked, scan_out, scan_en, rst_n);
      end
      high++;
    end

    if (!traffic) begin
      s_axis_tvalid = 1'b0;
      m_axis_tready = 1'b0;
    end else begin
      if (!s_axis_tvalid || ingest_taken) begin
        s_axis_tvalid = $urandom % 4 != 0;
        s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
        s_axis_tuser = $urandom % 16 == 0;
        s_axis_tlast = $urandom % 4 == 0;
      end
      m_axis_tready = $urandom % 8 != 0;
    end
    ingest_taken = 1'b0;
    sample_bus_in = {9{$urandom}};
    scan_in = $urandom;
  end

  // RESULT
  task automatic finish_run();
    $display("checked %0d falling edges (%0d in shift, %0d in reset), %0d ingest and %0d output transfers",
             checked, checked_in_shift, checked_in_reset, ingest_transfers, output_transfers);
    if (high != 0) begin
      $error("SCAN TIE FAIL: scan_out not low at %0d of %0d falling edges", high, checked);
    end else if (checked_in_shift < SHIFT_CYCLES || ingest_transfers == 0 || output_transfers == 0) begin
      $error("SCAN TIE FAIL: the run missed shift or traffic on a stream, so the check proves little");
    end else begin
      $display("SCAN TIE PASS: scan_out low at all %0d falling edges, %0d in shift and %0d in reset",
               checked, checked_in_shift, checked_in_reset);
    end
    $finish;
  endtask

  // SEQUENCE
  task automatic hold_reset();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    void'($urandom(32'h5ca7_0e11));

    // Power-up reset, then traffic with a reset in the middle.
    @(negedge clk);
    hold_reset();
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);
    hold_reset();
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);

    // Shift with every gate open, then reset and traffic again.
    traffic = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    hold_reset();
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES / 2) @(negedge clk);
    finish_run();
  end

endmodule
