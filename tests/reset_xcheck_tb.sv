// Four-state check that the stream control outputs are never unknown once reset has acted.
module reset_xcheck_tb;

  localparam real    PERIOD_NS = 0.943;
  localparam longint CYCLE_LIMIT = 20000;

  `include "tests/block_ports.svh"

  // SOURCE PACKETS
  beat_t       beats [$];
  logic [31:0] random_state = 32'h2545f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic queue_config(bit noop);
    beat_t beat;

    beat.data = '0;
    beat.data[39:0] = 40'd1000;
    beat.data[63] = noop;
    beat.data[127:64] = {16'h6000, 16'h7000, 16'h4000, 16'h8000};
    beat.user = 1'b1;
    beat.last = 1'b1;
    beats.push_back(beat);
  endtask

  task automatic queue_tone(int number, logic [3:0] foreign, logic [3:0] own, bit sounding_end);
    beat_t beat;
    int    vectors;

    vectors = $countones({foreign, own});
    beat.data = '0;
    beat.data[11:0] = number[11:0];
    beat.data[19:16] = foreign;
    beat.data[23:20] = own;
    beat.data[24] = sounding_end;
    beat.user = 1'b0;
    beat.last = vectors == 0;
    beats.push_back(beat);
    for (int word = 0; word < 2 * vectors; word++) begin
      // Parts within a quarter of full scale keep every vector's energy at or below 1.0.
      for (int part = 0; part < 8; part++) begin
        beat.data[16 * part +: 16] = 16'($signed(next_random() >> 18) - 16'sd8192);
      end
      beat.user = 1'b0;
      beat.last = word == 2 * vectors - 1;
      beats.push_back(beat);
    end
  endtask

  // EDGES AND RESET
  longint edge_count = 0;
  longint edge_a = -1;
  longint edge_b = -1;
  longint first_edge_a = -1;
  bit     quiet = 1'b1;      // no beat is offered from rst_n low to edge B+3

  // The handshake as the block samples it at the edge, before its registers update.
  bit ingest_transfer = 1'b0;

  always @(posedge clk) begin
    ingest_transfer = s_axis_tvalid && s_axis_tready === 1'b1;
    edge_count++;
    if (!rst_n && (edge_a < 0 || edge_b >= 0)) begin
      edge_a = edge_count;
      edge_b = -1;
      if (first_edge_a < 0) begin
        first_edge_a = edge_a;
      end
      quiet = 1'b1;
    end
    if (rst_n && edge_a >= 0 && edge_b < 0) begin
      edge_b = edge_count;
    end
    if (edge_b >= 0 && edge_count > edge_b + 3) begin
      quiet = 1'b0;
    end
    if (edge_count > CYCLE_LIMIT) begin
      finish_run("the run reached the cycle limit");
    end
  end

  // DRIVERS
  // Inputs change on the falling edge. Data that no valid qualifies is still driven to known values, since
  // this check is about the reset of the control path.
  int beats_taken = 0;
  int beats_out = 0;
  int last_beats = 0;
  int status_beats = 0;
  bit ready_seen = 1'b0;

  always @(negedge clk) begin
    bit taken;

    taken = ingest_transfer;
    ingest_transfer = 1'b0;
    if (taken) begin
      void'(beats.pop_front());
      beats_taken++;
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats_out++;
      last_beats += m_axis_tlast === 1'b1;
      status_beats += m_axis_tuser === 1'b1;
    end
    ready_seen |= s_axis_tready === 1'b1;

    // A beat once offered stays until it is taken, unless a reset comes first.
    if (quiet || beats.size() == 0) begin
      s_axis_tvalid = 1'b0;
    end else if (!s_axis_tvalid || taken) begin
      s_axis_tvalid = next_random() % 4 != 0;
    end
    if (s_axis_tvalid) begin
      {s_axis_tdata, s_axis_tuser, s_axis_tlast} = beats[0];
    end else begin
      s_axis_tdata = {4{next_random()}};
      s_axis_tuser = next_random() % 2;
      s_axis_tlast = next_random() % 2;
    end
    m_axis_tready = next_random() % 8 != 0;
    sample_bus_in = {9{next_random()}};
    scan_in = next_random();
  end

  // CHECK
  // Sampled at the falling edge, after the outputs of the rising edge have settled.
  string controls [4] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser"};
  int    checked = 0;
  int    unknown = 0;

  always @(negedge clk) begin
    logic [3:0] values;

    values = {m_axis_tuser, m_axis_tlast, m_axis_tvalid, s_axis_tready};
    if (first_edge_a >= 0 && edge_count >= first_edge_a + 4) begin
      checked++;
      for (int index = 0; index < 4; index++) begin
        if ($isunknown(values[index])) begin
          if (unknown < 10) begin
            $display("after edge %0d: %s is %b", edge_count, controls[index], values[index]);
          end
          unknown++;
        end
      end
    end
  end

  // RESULT
  task automatic finish_run(string stopped);
    $display("checked %0d cycles from edge %0d, %0d ingest beats taken, %0d output beats (%0d status, %0d last)",
             checked, first_edge_a + 4, beats_taken, beats_out, status_beats, last_beats);
    if (unknown != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs", unknown);
    end else if (stopped != "") begin
      $error("XCHECK FAIL: %s", stopped);
    end else if (!ready_seen || status_beats == 0 || last_beats == 0) begin
      $error("XCHECK FAIL: the run never raised every control output, so the check proves little");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endtask

  // SEQUENCE
  task automatic hold_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_out(int count);
    while (beats_out < count) @(negedge clk);
  endtask

  initial begin
    // Power-up reset, with the clock running from the start.
    repeat (6) @(negedge clk);
    rst_n = 1'b1;

    queue_config(1'b1);
    queue_config(1'b0);
    queue_tone(1, 4'b1111, 4'b1111, 1'b0);
    queue_tone(2, 4'b0101, 4'b0011, 1'b0);
    queue_tone(3, 4'b0000, 4'b1000, 1'b0);
    queue_tone(4, 4'b1000, 4'b1111, 1'b1);

    // Reset in mid-packet on the output, with ingest beats still queued.
    wait_out(13);
    hold_reset(5);
    beats.delete();
    queue_config(1'b1);
    queue_tone(5, 4'b0011, 4'b0110, 1'b0);
    queue_tone(6, 4'b1111, 4'b0001, 1'b1);
    wait_out(13 + 18);
    repeat (50) @(negedge clk);

    finish_run("");
  end

endmodule
