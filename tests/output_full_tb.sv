// Directed check of the result stream through a full output buffer with the solver stalled behind it.
module output_full_tb;

  localparam real    PERIOD_NS = 0.943;
  localparam longint CYCLE_LIMIT = 150000;
  localparam int     STALL_LIMIT = 3000;
  localparam int     TONES = 196;
  localparam int     BANK_TONES = 32;
  localparam int     BUFFER_TONES = 64;
  localparam int     PACKET_BEATS = 9;
  localparam int     TONE_BEATS = 17;
  localparam int     TONE_BUDGET = 384;
  localparam int     HOLD_CYCLES = 3000;
  localparam int     SCENARIOS = 3;

  // The output stream reads up to five beats ahead of the port (the port register and a four-deep skid
  // buffer). The sink stops that many beats before a tone's status beat, so the status stays unread.
  localparam int     READ_AHEAD = 5;

  `include "tests/block_ports.svh"

  // SOURCE PACKETS
  beat_t       beats [$];
  int          tones_queued = 0;
  logic [31:0] random_state = 32'h6b8b4567;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic queue_noop();
    beat_t beat;

    beat.data = '0;
    beat.data[63] = 1'b1;
    beat.user = 1'b1;
    beat.last = 1'b1;
    beats.push_back(beat);
  endtask

  // Full tones only, and only the last one ends the sounding, so every bank closes at 32 tones.
  task automatic queue_tone(int number);
    beat_t beat;

    beat.data = '0;
    beat.data[11:0] = number[11:0];
    beat.data[19:16] = 4'b1111;
    beat.data[23:20] = 4'b1111;
    beat.data[24] = number == TONES - 1;
    beat.user = 1'b0;
    beat.last = 1'b0;
    beats.push_back(beat);
    for (int word = 0; word < 16; word++) begin
      for (int part = 0; part < 8; part++) begin
        beat.data[16 * part +: 16] = 16'($signed(next_random() >> 18) - 16'sd8192);
      end
      beat.last = word == 15;
      beats.push_back(beat);
    end
  endtask

  // EDGES
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count++;
    if (edge_count > CYCLE_LIMIT) begin
      finish_run("the run reached the cycle limit");
    end
  end

  // STREAMS
  // Ports are sampled at the falling edge, after the outputs of one rising edge have settled and once the
  // inputs for the next are driven, so every transfer and check below belongs to the coming rising edge.
  event         sampled;
  bit           source_on = 1'b0;
  bit           ingest_next = 1'b0;
  bit           output_next = 1'b0;
  bit           output_held = 1'b0;
  logic [129:0] held_beat;
  int           sink_limit = 0;         // output beats the sink takes before it holds m_axis_tready low
  int           ingest_beats = 0;
  int           tone_beats = 0;         // ingest beats of feedback packets
  int           tones_taken = 0;
  int           output_beats = 0;
  int           output_index = 0;
  int           result_packets = 0;
  int           expected_tone = 0;
  int           form_errors = 0;
  int           order_errors = 0;
  int           hold_errors = 0;
  int           idle_cycles = 0;

  task automatic report(string message, inout int count);
    if (count < 10) begin
      $display("edge %0d: %s", edge_count + 1, message);
    end
    count++;
  endtask

  always @(negedge clk) begin
    beat_t taken;

    // source
    if (ingest_next) begin
      taken = beats.pop_front();
      ingest_beats++;
      if (!taken.user || !taken.last) begin
        tone_beats++;
        tones_taken += taken.last;
      end
    end
    while (source_on && beats.size() < 64 && tones_queued < TONES) begin
      queue_tone(tones_queued++);
    end
    s_axis_tvalid = source_on && beats.size() != 0;
    if (s_axis_tvalid) begin
      {s_axis_tdata, s_axis_tuser, s_axis_tlast} = beats[0];
    end
    sample_bus_in = {9{next_random()}};

    // sink
    m_axis_tready = output_beats < sink_limit;
    ingest_next = s_axis_tvalid && s_axis_tready === 1'b1;
    output_next = m_axis_tvalid === 1'b1 && m_axis_tready;

    // a beat under back-pressure stays as it was
    if (output_held && {m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata} !== {1'b1, held_beat}) begin
      report("offered beat changed before its transfer", hold_errors);
    end
    output_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

    // result packets
    if (output_next) begin
      output_beats++;
      if ($isunknown({m_axis_tuser, m_axis_tlast})) begin
        report("unknown m_axis_tuser or m_axis_tlast", form_errors);
      end
      if ((m_axis_tuser === 1'b1) != (output_index == 0)) begin
        report($sformatf("TUSER %b on beat %0d of a packet", m_axis_tuser, output_index), form_errors);
      end
      if ((m_axis_tlast === 1'b1) != (output_index == PACKET_BEATS - 1)) begin
        report($sformatf("TLAST %b on beat %0d of a packet", m_axis_tlast, output_index), form_errors);
      end
      if (output_index == 0) begin
        check_status(m_axis_tdata);
      end
      output_index++;
      if (m_axis_tlast === 1'b1 || output_index == PACKET_BEATS) begin
        result_packets++;
        output_index = 0;
      end
    end

    // watchdog
    if (ingest_next || output_next || !m_axis_tready) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > STALL_LIMIT) begin
      finish_run($sformatf("no transfer for %0d cycles with the sink ready", STALL_LIMIT));
    end

    -> sampled;
  end

  // Every status beat must come in tone order with the fields of its own header.
  task automatic check_status(logic [127:0] status);
    logic [127:0] expected;

    expected = '0;
    expected[11:0] = expected_tone[11:0];
    expected[23:16] = 8'hff;
    expected[24] = expected_tone == TONES - 1;
    if (expected_tone >= TONES) begin
      report($sformatf("status of tone %0d after the last tone", status[11:0]), order_errors);
    end else if (status[11:0] !== expected[11:0]) begin
      report($sformatf("status of tone %0d, expected tone %0d", status[11:0], expected_tone), order_errors);
    end else if ({status[127:52], status[25:0]} !== {expected[127:52], expected[25:0]}) begin
      report($sformatf("status of tone %0d reads %h", expected_tone, status[51:0]), order_errors);
    end
    expected_tone++;
  endtask

  // RESULT
  longint full_cycles = 0;

  task automatic finish_run(string stopped);
    $display("%0d cycles, %0d tones sent, %0d ingest beats, %0d output beats, %0d result packets",
             edge_count, tones_queued, ingest_beats, output_beats, result_packets);
    if (stopped != "") begin
      $error("OUTPUT FULL FAIL: %s", stopped);
    end else if (form_errors != 0 || order_errors != 0 || hold_errors != 0) begin
      $error("OUTPUT FULL FAIL: %0d framing, %0d status and %0d back-pressure errors",
             form_errors, order_errors, hold_errors);
    end else if (result_packets != TONES || output_index != 0) begin
      $error("OUTPUT FULL FAIL: %0d result packets for %0d tones", result_packets, TONES);
    end else begin
      $display("OUTPUT FULL PASS: %0d tones, %0d cycles with the buffer full", TONES, full_cycles);
    end
    $finish;
  endtask

  // SEQUENCE
  // Each scenario holds the oldest unread tone in one slot of the output buffer while the solver works on the
  // tone 64 later, which goes to the same slot and stalls before its store.
  int stall_tones [SCENARIOS] = '{79, 104, 143};

  task automatic run_scenario(int stall_tone);
    int     held_tone;
    int     block;
    int     ingest_limit;
    longint released;

    held_tone = stall_tone - BUFFER_TONES;
    block = stall_tone / BANK_TONES;
    ingest_limit = (block + 2) * BANK_TONES;

    // sink stops short of the held tone by the read-ahead
    sink_limit = PACKET_BEATS * held_tone - READ_AHEAD;
    while (output_beats < sink_limit) @sampled;

    // The ingest fills the next bank only after the solver has left the bank before the stalled tone, and
    // then waits on the bank that the stalled tone holds. From there the solver reaches it within the budget.
    while (tones_taken < ingest_limit) @sampled;
    released = edge_count;
    repeat ((stall_tone % BANK_TONES + 2) * TONE_BUDGET) @sampled;
    repeat (HOLD_CYCLES) @sampled;
    full_cycles += HOLD_CYCLES;

    if (output_beats != sink_limit || m_axis_tvalid !== 1'b1) begin
      finish_run($sformatf("the stream moved while the sink held tone %0d", held_tone));
    end
    if (tone_beats > ingest_limit * TONE_BEATS + 2) begin
      finish_run($sformatf("the ingest took %0d tones while the solver should stall on tone %0d",
                           tones_taken, stall_tone));
    end
    $display("slot %0d: tone %0d held unread, solver stalled on tone %0d, ingest held at %0d tones for %0d cycles",
             stall_tone % BUFFER_TONES, held_tone, stall_tone, tones_taken, edge_count - released);
    sink_limit = PACKET_BEATS * TONES;
  endtask

  initial begin
    repeat (6) @sampled;
    rst_n = 1'b1;
    repeat (4) @sampled;

    // The ingest discards up to the first TLAST after reset, which takes the no-op.
    queue_noop();
    source_on = 1'b1;

    for (int scenario = 0; scenario < SCENARIOS; scenario++) begin
      run_scenario(stall_tones[scenario]);
    end

    while (result_packets < TONES) @sampled;
    repeat (1000) @sampled;
    finish_run("");
  end

endmodule
