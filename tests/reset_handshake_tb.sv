// Directed check of the stream handshakes around resets taken in full traffic.
module reset_handshake_tb;

  localparam real    PERIOD_NS = 0.943;
  localparam longint CYCLE_LIMIT = 100000;
  localparam int     STALL_LIMIT = 3000;
  localparam int     RESETS = 20;
  localparam int     QUEUE_DEPTH = 64;

  `include "tests/block_ports.svh"

  initial m_axis_tready = 1'b1;

  // SOURCE PACKETS
  beat_t       beats [$];
  int          tone_number = 0;
  logic [31:0] random_state = 32'h1f83d9ab;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic beat_t noop_beat();
    beat_t beat;

    beat.data = '0;
    beat.data[39:0] = 40'd1000;
    beat.data[63] = 1'b1;
    beat.data[127:64] = {16'h6000, 16'h7000, 16'h4000, 16'h8000};
    beat.user = 1'b1;
    beat.last = 1'b1;
    return beat;
  endfunction

  task automatic queue_tone();
    beat_t      beat;
    logic [3:0] foreign;
    logic [3:0] own;
    int         vectors;

    foreign = next_random() >> 9;
    own = next_random() >> 9;
    vectors = $countones({foreign, own});
    tone_number++;
    beat.data = '0;
    beat.data[11:0] = tone_number[11:0];
    beat.data[19:16] = foreign;
    beat.data[23:20] = own;
    beat.data[24] = next_random() % 4 != 0;
    beat.user = 1'b0;
    beat.last = vectors == 0;
    beats.push_back(beat);
    for (int word = 0; word < 2 * vectors; word++) begin
      for (int part = 0; part < 8; part++) begin
        beat.data[16 * part +: 16] = 16'($signed(next_random() >> 18) - 16'sd8192);
      end
      beat.user = 1'b0;
      beat.last = word == 2 * vectors - 1;
      beats.push_back(beat);
    end
  endtask

  // The beat on the port stays there through the reset, so the no-op packet goes after the end of its packet.
  // The ingest discards that packet and reads the no-op, and the first tone behind it gives the first result.
  task automatic queue_noop_after_head(output logic [11:0] first_tone);
    int index;

    index = 0;
    while (!beats[index].last) begin
      index++;
    end
    beats.insert(index + 1, noop_beat());

    index += 2;
    while (beats[index].user) begin
      while (!beats[index].last) begin
        index++;
      end
      index++;
    end
    first_tone = beats[index].data[11:0];
  endtask

  function automatic int beats_left_in_packet();
    int index;

    index = 0;
    while (!beats[index].last) begin
      index++;
    end
    return index + 1;
  endfunction

  // EDGES AND RESET
  longint edge_count = 0;
  longint edge_a = -1;
  longint edge_b = -1;
  int     resets_taken = 0;
  bit     powered_up = 1'b0;

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n && (edge_a < 0 || edge_b >= 0)) begin
      edge_a = edge_count;
      edge_b = -1;
    end
    if (rst_n && edge_a >= 0 && edge_b < 0) begin
      edge_b = edge_count;
      resets_taken += powered_up;
      powered_up = 1'b1;
    end
    if (edge_count > CYCLE_LIMIT) begin
      finish_run("the run reached the cycle limit");
    end
  end

  // STREAMS
  // Ports are sampled at the falling edge, after the outputs of one rising edge have settled and once the
  // inputs for the next are driven, so every transfer and check below belongs to the coming rising edge.
  event        sampled;
  bit          ingest_next = 1'b0;     // transfer at the coming edge
  bit          output_next = 1'b0;
  int          ingest_left = 0;        // beats of the offered packet still to go
  int          output_index = 0;       // beats of the current result packet so far
  logic [11:0] expected_tone = '0;
  int          ingest_beats = 0;
  int          output_beats = 0;
  int          result_packets = 0;
  int          cut_packets = 0;
  int          output_after_reset = 0;
  int          ingest_at_a3 = 0;
  int          output_at_a3 = 0;
  int          both_at_a3 = 0;
  int          late_first_beats = 0;
  int          window_errors = 0;
  int          form_errors = 0;
  int          unknown_errors = 0;
  int          idle_cycles = 0;

  task automatic report(string message, inout int count);
    if (count < 10) begin
      $display("edge %0d (A %0d, B %0d): %s", edge_count + 1, edge_a, edge_b, message);
    end
    count++;
  endtask

  always @(negedge clk) begin
    longint next_edge;
    bit     in_window;

    // source
    if (ingest_next) begin
      void'(beats.pop_front());
      ingest_beats++;
    end
    while (beats.size() < QUEUE_DEPTH) begin
      queue_tone();
    end
    if (edge_a >= 0 && edge_count == edge_a + 3) begin
      queue_noop_after_head(expected_tone);
    end
    {s_axis_tdata, s_axis_tuser, s_axis_tlast} = beats[0];
    s_axis_tvalid = 1'b1;
    sample_bus_in = {9{next_random()}};

    next_edge = edge_count + 1;
    ingest_next = s_axis_tvalid && s_axis_tready === 1'b1;
    output_next = m_axis_tvalid === 1'b1 && m_axis_tready;
    ingest_left = beats_left_in_packet();

    // reset window from edge A+4 to edge B+3
    in_window = edge_a >= 0 && next_edge >= edge_a + 4 && (edge_b < 0 || next_edge <= edge_b + 3);
    if (in_window && {s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast} !== 4'b0000) begin
      report($sformatf("in reset with s_axis_tready %b, m_axis_tvalid %b, m_axis_tuser %b, m_axis_tlast %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tuser, m_axis_tlast), window_errors);
    end
    if (edge_b >= 0 && next_edge == edge_b + 4 && !ingest_next) begin
      report($sformatf("first beat after reset not taken, s_axis_tready %b", s_axis_tready), late_first_beats);
    end
    if (powered_up && !in_window && $isunknown({s_axis_tready, m_axis_tvalid})) begin
      report("unknown stream control", unknown_errors);
    end
    if (output_next && $isunknown({m_axis_tuser, m_axis_tlast})) begin
      report("unknown m_axis_tuser or m_axis_tlast", unknown_errors);
    end

    // transfers at edge A+3
    if (powered_up && next_edge == edge_a + 3) begin
      ingest_at_a3 += ingest_next;
      output_at_a3 += output_next;
      both_at_a3 += ingest_next && output_next;
    end

    // result packets
    if (edge_a >= 0 && next_edge == edge_a + 4) begin
      cut_packets += output_index != 0;
      output_index = 0;
      output_after_reset = 0;
    end
    if (output_next) begin
      output_beats++;
      output_after_reset++;
      if (m_axis_tuser === 1'b1 && output_index != 0) begin
        report($sformatf("status beat after %0d beats of a packet", output_index), form_errors);
        output_index = 0;
      end
      if (m_axis_tuser !== 1'b1 && output_index == 0) begin
        report("result packet without status beat", form_errors);
      end
      if (m_axis_tuser === 1'b1) begin
        if (m_axis_tdata[11:0] !== expected_tone || m_axis_tdata[25] !== 1'b0) begin
          report($sformatf("result for tone %0d with length error %b, expected tone %0d",
                           m_axis_tdata[11:0], m_axis_tdata[25], expected_tone), form_errors);
        end
        expected_tone = m_axis_tdata[11:0] + 12'd1;
      end
      output_index++;
      if ((m_axis_tlast === 1'b1) != (output_index == 9)) begin
        report($sformatf("TLAST %b on beat %0d of a packet", m_axis_tlast, output_index), form_errors);
      end
      if (m_axis_tlast === 1'b1) begin
        result_packets++;
        output_index = 0;
      end
    end

    // watchdog
    if (ingest_next || output_next || in_window) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > STALL_LIMIT) begin
      finish_run($sformatf("no transfer for %0d cycles", STALL_LIMIT));
    end

    -> sampled;
  end

  // RESULT
  task automatic finish_run(string stopped);
    $display("%0d resets, %0d ingest beats, %0d output beats, %0d result packets, %0d cut by reset",
             resets_taken, ingest_beats, output_beats, result_packets, cut_packets);
    $display("at edge A+3: %0d ingest, %0d output, %0d both; %0d output beats after the last reset",
             ingest_at_a3, output_at_a3, both_at_a3, output_after_reset);
    if (stopped != "") begin
      $error("RESET HANDSHAKE FAIL: %s", stopped);
    end else if (window_errors != 0) begin
      $error("RESET HANDSHAKE FAIL: %0d stream outputs not low from edge A+3 to edge B+3", window_errors);
    end else if (late_first_beats != 0) begin
      $error("RESET HANDSHAKE FAIL: %0d resets without a transfer at edge B+4", late_first_beats);
    end else if (unknown_errors != 0 || form_errors != 0) begin
      $error("RESET HANDSHAKE FAIL: %0d unknown stream controls, %0d result packet errors",
             unknown_errors, form_errors);
    end else if (resets_taken < 15) begin
      $error("RESET HANDSHAKE FAIL: only %0d resets taken", resets_taken);
    end else if (ingest_at_a3 == 0 || output_at_a3 == 0) begin
      $error("RESET HANDSHAKE FAIL: %0d ingest and %0d output transfers at edge A+3, so the run proves little",
             ingest_at_a3, output_at_a3);
    end else if (output_after_reset == 0) begin
      $error("RESET HANDSHAKE FAIL: no result beat left after the last reset");
    end else begin
      $display("RESET HANDSHAKE PASS: %0d resets, %0d ingest and %0d output transfers at edge A+3",
               resets_taken, ingest_at_a3, output_at_a3);
    end
    $finish;
  endtask

  // SEQUENCE
  // rst_n falls right after a sample, so the coming edge is edge A.
  task automatic hold_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles) @sampled;
    rst_n = 1'b1;
  endtask

  task automatic wait_results(int count);
    int target;

    target = result_packets + count;
    while (result_packets < target) @sampled;
  endtask

  task automatic wait_ingest_packet();
    do @sampled; while (!(ingest_next && ingest_left >= 4));
  endtask

  task automatic wait_output_packet();
    do @sampled; while (!(output_next && m_axis_tuser === 1'b1));
  endtask

  // Gives up after a while, so that a run in which the two streams never line up still takes its reset.
  task automatic wait_both(int limit);
    for (int cycle = 0; cycle < limit; cycle++) begin
      @sampled;
      if (ingest_next && ingest_left >= 4 && output_next && output_index inside {[3:6]}) begin
        return;
      end
    end
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed)) begin
      random_state = seed == 0 ? 32'd1 : 32'(seed);
    end

    // power-up reset, with the no-op packet already offered
    beats.push_back(noop_beat());
    {s_axis_tdata, s_axis_tuser, s_axis_tlast} = beats[0];
    s_axis_tvalid = 1'b1;
    repeat (6) @sampled;
    rst_n = 1'b1;

    for (int number = 0; number < RESETS; number++) begin
      wait_results(1 + number % 2);
      case (number % 4)
        0: wait_ingest_packet();
        1: wait_output_packet();
        2: wait_both(4000);
        3: repeat (next_random() % 200) @sampled;
      endcase
      if (number % 4 != 2) begin
        repeat (next_random() % 3) @sampled;
      end
      hold_reset(4 + next_random() % 6);
    end

    wait_results(2);
    finish_run("");
  end

endmodule
