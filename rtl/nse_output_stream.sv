// Output stream master with a skid buffer that covers the output buffer's read latency.
module nse_output_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,   // one edge ahead of rst

  // beats from the output buffer
  output logic         beat_request,
  input  logic         beat_accept,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_user,
  input  logic         beat_last,

  // stream master
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  localparam int SKID_DEPTH = 4;

  // m_axis_tready arrives late in the cycle. It only enables the port
  // registers and steps the skid pointers; everything else sees the
  // transfer a cycle later.
  logic port_load;
  logic transfer_delayed;

  assign port_load = ~m_axis_tvalid | m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      transfer_delayed <= 1'b0;
    end else begin
      transfer_delayed <= m_axis_tvalid & m_axis_tready;
    end
  end

  // CREDITS
  // One credit for each place in the skid buffer and the port register. A
  // request takes one and a transfer returns it, so every beat in flight
  // from the output buffer has a place to land.
  logic [2:0] credits;

  assign beat_request = (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 3'(SKID_DEPTH + 1);
    end else begin
      credits <= credits - 3'(beat_accept) + 3'(transfer_delayed);
    end
  end

  // SKID BUFFER
  logic [129:0]          skid_beat [SKID_DEPTH];   // {last, user, data}
  logic [SKID_DEPTH-1:0] skid_valid;
  logic [1:0]            skid_read;
  logic [1:0]            skid_write;
  logic                  skid_push;
  logic                  skid_pop;
  logic                  head_valid;
  logic                  source_valid;
  logic [129:0]          source_beat;

  assign head_valid = skid_valid[skid_read];
  assign source_valid = head_valid | beat_valid;
  assign source_beat = head_valid ? skid_beat[skid_read] : {beat_last, beat_user, beat_data};
  assign skid_pop = port_load & head_valid;
  assign skid_push = beat_valid & ~(port_load & ~head_valid);

  // Every incoming beat is written at skid_write, which moves only on a push
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      skid_beat[skid_write] <= {beat_last, beat_user, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= '0;
      skid_read <= 2'd0;
      skid_write <= 2'd0;
    end else begin
      if (skid_pop) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read <= skid_read + 2'd1;
      end
      if (skid_push) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write <= skid_write + 2'd1;
      end
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (port_rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (port_load) begin
      m_axis_tvalid <= source_valid;
      if (source_valid) begin
        {m_axis_tlast, m_axis_tuser} <= source_beat[129:128];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      m_axis_tdata <= source_beat[127:0];
    end
  end

endmodule
