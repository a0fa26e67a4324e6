// Shifts a pseudo-random pattern through every scan chain of a stitched netlist and checks that it comes back.
module scan_shift_tb;

  `include "chains.svh"

  localparam int  PATTERN_BITS = 256;
  localparam real SHIFT_PERIOD_NS = 4.0;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tuser;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [287:0] sample_bus_in = '0;
  wire  [287:0] sample_bus_out;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  hawthorn_nse dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .sample_bus_in  (sample_bus_in),
    .sample_bus_out (sample_bus_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(SHIFT_PERIOD_NS / 2.0) clk = !clk;

  // PATTERNS
  // Each chain gets its own sequence, so two chains that were crossed show up as well as a short or long one.
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] state;

    state = 32'h9e3779b9 * (chain + 1) ^ 32'h85ebca6b * (index + 1);
    state ^= state >> 16;
    state *= 32'h7feb352d;
    state ^= state >> 15;
    state *= 32'h846ca68b;
    state ^= state >> 16;
    return state[0];
  endfunction

  // SHIFT
  int longest;
  int mismatches [CHAIN_COUNT];
  int compared [CHAIN_COUNT];
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $error("the chain description has %0d chains, the block %0d scan inputs", CHAIN_COUNT, $bits(scan_in));
    end

    // Bit k of a chain's pattern goes in before edge k. After edge n the scan output holds the bit that went
    // in at edge n - length + 1, inverted where the chain inverts.
    for (int edge_index = 1; edge_index <= longest + PATTERN_BITS; edge_index++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int first;
        logic expected;

        first = edge_index - CHAIN_LENGTH[chain] + 1;
        if (first < 1 || first > PATTERN_BITS) begin
          continue;
        end
        expected = pattern_bit(chain, first) ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < 3) begin
            $display("chain %0d: scan_out is %b after edge %0d, expected %b (pattern bit %0d)",
                     chain, scan_out[chain], edge_index, expected, first);
          end
          mismatches[chain]++;
        end
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        $display("chain %0d of %0d flops: FAIL, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
                 mismatches[chain], compared[chain]);
        failed_chains++;
      end else begin
        $display("chain %0d of %0d flops: %0d bits back in order", chain, CHAIN_LENGTH[chain], compared[chain]);
      end
    end
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAIN_COUNT);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d pattern bits each", CHAIN_COUNT, PATTERN_BITS);
    end
    $finish;
  end

endmodule
