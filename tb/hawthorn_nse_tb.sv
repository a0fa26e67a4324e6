// Self-checking top-level testbench of Hawthorn-NSE against the reference model.
module hawthorn_nse_tb;

  import nse_ref_model_pkg::*;
  import nse_tb_pkg::*;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
  logic [287:0] sample_bus_in = '0;
  logic [287:0] sample_bus_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  // SETTINGS
  string  test_list = "";
  string  test_name = "";
  int     seed = 1;
  int     tone_budget = 384;
  longint channel_budget = 106044;
  int     latency_bound = 512;      // from the bank close or the tone before, with m_axis_tready held high
  longint cycle_limit = 20000;     // watchdog, set again by each test
  real    period_ns = 0.943;

  // CLOCK
  initial begin
    real high_ns;
    real low_ns;

    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // BENCH STATE
  nse_ref_model model = new();
  nse_random    stimulus = new(64'd1);
  nse_random    bus_random = new(64'd2);
  nse_random    ready_random = new(64'd3);
  beat_t        ingest_queue [$];

  longint edge_count = 0;
  longint edge_a = -1;
  longint edge_b = -1;
  bit     reset_low = 1'b0;
  bit     reset_active = 1'b0;      // from edge A to edge B+3, no new beat is offered
  bit     hold_new_packets = 1'b0;  // set before a reset, so that no packet start is left waiting on the port
  bit     armed = 1'b0;             // the first reset has acted
  bit     noop_owed = 1'b0;
  bit     beat_taken = 1'b0;
  bit     presenting = 1'b0;
  int     in_packet_beats = 0;
  int     resets_seen = 0;
  int     taken_after_reset = 0;   // resets whose first beat was taken at edge B+4

  int     out_beat = 0;
  int     tones_out = 0;
  longint tone_done_edge = -1;       // last output beat of the latest tone
  int     geometry_checked = 0;
  real    geometry_worst = 0.0;     // largest leak over its bound
  int     headers_seen = 0;
  longint last_header_edge = -1;
  int     threshold_equal = 0;       // vectors whose energy equals the threshold
  int     threshold_one_below = 0;   // vectors one below it
  logic [127:0] status_beats [$];   // every status beat taken

  // Bank close, seen from the ingest beats alone
  longint close_edges [$];          // for each tone held, the edge of the beat that closed its bank, or -1
  bit     bank_ends [$];            // for each tone held, set on the last tone of its bank
  int     open_tones = 0;           // tones in the bank that the ingest fills
  longint ready_low_edge = 0;       // last edge at which m_axis_tready was low
  longint previous_done_edge = -1;  // last output beat of the tone before, since the last reset
  int     latency_checked = 0;
  longint latency_worst [3] = '{-1, -1, -1};   // after a bank close, after the tone before, last tone of a bank
  int     latency_worst_tone [3];

  // SRAM accesses since the end of the last reset, as the tones taken since then should have made them
  bit     fill_bank = 1'b0;                 // feedback bank that the ingest fills
  int     bank_tones [2] = '{0, 0};         // tones taken into each feedback bank
  int     output_tones [2] = '{0, 0};       // tones for each output SRAM, tone t to SRAM t mod 2
  int     access_checks = 0;                // quiet points at which the counts were compared
  int     access_checked_total = -1;        // tones since the reset at the last of them

  bit     measuring = 1'b0;
  longint first_feedback_edge = -1;
  longint tone_done_edges [$];

  logic [287:0] bus_previous = '0;
  logic [287:0] bus_before = '0;
  bit           previous_valid = 1'b0;
  bit           previous_ready = 1'b0;
  logic [129:0] previous_beat = '0;

  // Output ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_LOW = 3;
  int ready_mode = READY_LOW;
  int ready_percent = 100;
  int burst_left = 0;
  bit burst_level = 1'b1;

  // RESULT
  function automatic void fail(string message);
    $display("BENCH FAIL: %s (test %s, edge %0d, %0d tones out)", message, test_name, edge_count, tones_out);
    $finish;
  endfunction

  // DRIVERS
  // Inputs change on the falling edge, so the block and the monitor both see them settled at the rising edge.
  always @(negedge clk) begin
    sample_bus_in = 288'({bus_random.next(), bus_random.next(), bus_random.next(), bus_random.next(),
                          bus_random.next()});

    case (ready_mode)
      READY_HIGH:
        m_axis_tready = 1'b1;
      READY_RANDOM:
        m_axis_tready = ready_random.chance(ready_percent);
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_level = !burst_level;
          burst_left = burst_level ? ready_random.range(1, 400) : ready_random.range(1, 3000);
        end
        burst_left--;
        m_axis_tready = burst_level && ready_random.chance(ready_percent);
      end
      default:
        m_axis_tready = 1'b0;
    endcase

    if (beat_taken) begin
      presenting = 1'b0;
      beat_taken = 1'b0;
    end
    if (!presenting && ingest_queue.size() != 0 && !reset_active
        && !(hold_new_packets && in_packet_beats == 0)) begin
      if (ingest_queue[0].delay > 0)
        ingest_queue[0].delay--;
      else
        presenting = 1'b1;
    end
    s_axis_tvalid = presenting;
    if (presenting) begin
      s_axis_tdata = ingest_queue[0].data;
      s_axis_tuser = ingest_queue[0].user;
      s_axis_tlast = ingest_queue[0].last;
    end else begin
      s_axis_tdata = {bus_random.next(), bus_random.next()};
      s_axis_tuser = bus_random.chance(50);
      s_axis_tlast = bus_random.chance(50);
    end
  end

  // MONITOR
  always @(posedge clk) begin
    bit s_fire;
    bit m_fire;
    bit in_window;
    bit closing_header;
    int received;

    edge_count++;
    if (edge_count > cycle_limit)
      fail("watchdog: the run took too many cycles");
    if (m_axis_tready !== 1'b1)
      ready_low_edge = edge_count;

    // Reset edges
    if (!rst_n && !reset_low) begin
      reset_low = 1'b1;
      reset_active = 1'b1;
      edge_a = edge_count;
      edge_b = -1;
    end
    if (rst_n && reset_low) begin
      reset_low = 1'b0;
      edge_b = edge_count;
    end
    in_window = edge_a >= 0 && edge_count >= edge_a + 4 && (edge_b < 0 || edge_count <= edge_b + 3);

    // Pass-through, two edges behind
    if (edge_count >= 3 && sample_bus_out !== bus_before)
      fail($sformatf("sample_bus_out is %h, expected %h", sample_bus_out, bus_before));
    bus_before = bus_previous;
    bus_previous = sample_bus_in;

    // Ports held while the logic is in reset
    if (in_window && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready is %b in reset, edge A %0d", s_axis_tready, edge_a));
    if (in_window && m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b in reset, edge A %0d", m_axis_tvalid, edge_a));

    // Stream rules on m_axis
    if (armed && !in_window && !(edge_a >= 0 && edge_count == edge_b + 4)) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
        fail("s_axis_tready is unknown");
      if (previous_valid && !previous_ready) begin
        if (!m_axis_tvalid)
          fail("m_axis_tvalid fell before its beat was taken");
        if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== previous_beat)
          fail("m_axis beat changed before it was taken");
      end
    end
    previous_valid = m_axis_tvalid === 1'b1;
    previous_ready = m_axis_tready;
    previous_beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    s_fire = armed && s_axis_tvalid && s_axis_tready === 1'b1;
    m_fire = armed && m_axis_tvalid === 1'b1 && m_axis_tready;

    // A beat is offered in the first cycle after reset ends
    if (edge_b >= 0 && edge_count == edge_b + 4) begin
      if (!s_axis_tvalid)
        fail("the bench offered no beat in the first cycle after reset");
      if (s_fire)
        taken_after_reset++;
    end

    // Ingest transfers
    if (s_fire) begin
      if (in_packet_beats == 0) begin
        if (noop_owed) begin
          if (!(s_axis_tuser && s_axis_tdata[63]))
            fail("the bench sent a real packet before the no-op configuration packet");
          noop_owed = 1'b0;
        end
        if (!s_axis_tuser) begin
          last_header_edge = edge_count;
          headers_seen++;
          if (measuring && first_feedback_edge < 0)
            first_feedback_edge = edge_count;
        end
      end

      // A configuration header closes a bank that holds tones, unless it is a no-op
      closing_header = !model.discarding && !model.in_packet && s_axis_tuser && !s_axis_tdata[63];
      if (closing_header)
        close_bank();
      received = model.tones_received;
      model.accept_beat(s_axis_tdata, s_axis_tuser, s_axis_tlast);
      if (model.tones_received != received) begin
        close_edges.push_back(-1);
        bank_ends.push_back(1'b0);
        output_tones[(bank_tones[0] + bank_tones[1]) % 2]++;
        bank_tones[fill_bank]++;
        open_tones++;
        if (open_tones == 32 || model.expected[$].end_of_sounding)
          close_bank();
      end
      in_packet_beats = s_axis_tlast ? 0 : in_packet_beats + 1;
      void'(ingest_queue.pop_front());
      beat_taken = 1'b1;
    end

    // Output transfers
    if (m_fire)
      check_output_beat();

    // Latency of the oldest tone held, once its bank has closed
    if (close_edges.size() != 0 && close_edges[0] >= 0)
      check_waiting();

    // The logic takes reset at edge A+3: what was sent before is gone, and the ingest discards up to the first TLAST.
    if (edge_a >= 0 && edge_count == edge_a + 3)
      reset_bookkeeping();
    if (reset_active && edge_b >= 0 && edge_count >= edge_b + 3) begin
      reset_active = 1'b0;
      hold_new_packets = 1'b0;
      nse_sram_access_pkg::clear();
    end
  end

  function automatic void reset_bookkeeping();
    beat_t noop;
    int position = 0;

    model.reset();
    close_edges.delete();
    bank_ends.delete();
    open_tones = 0;
    fill_bank = 1'b0;
    bank_tones = '{0, 0};
    output_tones = '{0, 0};
    access_checked_total = -1;
    previous_done_edge = -1;
    out_beat = 0;
    armed = 1'b1;
    resets_seen++;
    noop = '{data: config_word(stimulus, '0, '0, 1'b1, 1'b1), user: 1'b1, last: 1'b1, delay: 0};
    if (in_packet_beats != 0) begin
      while (position < ingest_queue.size() && !ingest_queue[position].last)
        position++;
      position++;
    end
    ingest_queue.insert(position, noop);
    ingest_queue[0].delay = 0;
    noop_owed = 1'b1;
  endfunction

  // OUTPUT CHECK
  task automatic check_output_beat();
    nse_tone tone;
    logic [127:0] data;
    bit user;
    bit last;

    if (model.expected.size() == 0)
      fail($sformatf("output beat with no tone outstanding: tuser %b tlast %b data %h",
                     m_axis_tuser, m_axis_tlast, m_axis_tdata));
    if (m_axis_tuser === 1'b1)
      check_status(m_axis_tdata);
    tone = model.expected[0];
    data = tone.beat_data(out_beat);
    user = tone.beat_user(out_beat);
    last = tone.beat_last(out_beat);
    if (m_axis_tdata !== data || m_axis_tuser !== user || m_axis_tlast !== last) begin
      $display("MISMATCH tone %0d (number %0d) beat %0d", tones_out, tone.number, out_beat);
      $display("  expected tuser %b tlast %b data %h", user, last, data);
      $display("  seen     tuser %b tlast %b data %h", m_axis_tuser, m_axis_tlast, m_axis_tdata);
      fail("output differs from the model");
    end
    if (out_beat == 0)
      status_beats.push_back(m_axis_tdata);
    out_beat++;
    if (out_beat == 9) begin
      out_beat = 0;
      tones_out++;
      check_latency(tone);
      tone_done_edge = edge_count;
      if (measuring)
        tone_done_edges.push_back(edge_count);
      check_geometry(tone);
      count_thresholds(tone);
      void'(model.expected.pop_front());
    end
  endtask

  // The dropped masks follow from the presence and kept masks of the same beat, whatever the model says
  function automatic void check_status(logic [127:0] status);
    logic [3:0] foreign_dropped = status[19:16] & ~status[31:28];
    logic [3:0] own_dropped = status[23:20] & ~status[35:32];

    if (status[47:44] !== foreign_dropped)
      fail($sformatf("status of tone %0d: foreign dropped mask %b, presence %b and kept %b give %b", status[11:0],
                     status[47:44], status[19:16], status[31:28], foreign_dropped));
    if (status[51:48] !== own_dropped)
      fail($sformatf("status of tone %0d: own dropped mask %b, presence %b and kept %b give %b", status[11:0],
                     status[51:48], status[23:20], status[35:32], own_dropped));
    if (status[127:52] !== '0 || status[27] !== 1'b0 || status[15:12] !== 4'h0)
      fail($sformatf("status of tone %0d: reserved bits set in %h", status[11:0], status));
  endfunction

  // LATENCY
  function automatic void close_bank();
    for (int index = close_edges.size() - open_tones; index < close_edges.size(); index++)
      close_edges[index] = edge_count;
    if (open_tones != 0) begin
      bank_ends[$] = 1'b1;
      fill_bank = !fill_bank;
    end
    open_tones = 0;
  endfunction

  function automatic longint latency_start(longint close_edge);
    return close_edge > previous_done_edge ? close_edge : previous_done_edge;
  endfunction

  // Called with the last beat of a tone, before the tone leaves the model
  function automatic void check_latency(nse_tone tone);
    longint close_edge = close_edges.pop_front();
    bit     bank_end = bank_ends.pop_front();
    longint start;
    longint latency;

    if (close_edge < 0) begin
      fail($sformatf("tone %0d left before the beat that closes its bank", tone.number));
      return;
    end
    start = latency_start(close_edge);
    latency = edge_count - start;
    if (ready_low_edge < start) begin
      latency_checked++;
      if (latency > latency_worst[start != close_edge]) begin
        latency_worst[start != close_edge] = latency;
        latency_worst_tone[start != close_edge] = tone.number;
      end
      if (bank_end && latency > latency_worst[2]) begin
        latency_worst[2] = latency;
        latency_worst_tone[2] = tone.number;
      end
      if (latency > latency_bound)
        fail($sformatf("tone %0d left %0d cycles after %s at edge %0d, over %0d", tone.number, latency,
                       start == close_edge ? "its bank close" : "the tone before", start, latency_bound));
    end
    previous_done_edge = edge_count;
  endfunction

  // A tone that never leaves fails here, one cycle after its bound has passed
  function automatic void check_waiting();
    longint start = latency_start(close_edges[0]);

    if (ready_low_edge < start && edge_count - start > latency_bound)
      fail($sformatf("tone %0d has not left %0d cycles after %s at edge %0d", model.expected[0].number,
                     edge_count - start, start == close_edges[0] ? "its bank close" : "the tone before", start));
  endfunction

  // SRAM ACCESSES
  // The counts restart at edge B+3 of every reset. They are compared only while no tone is held and no packet is
  // open, because only then has every tone taken since the reset made all of its 48 accesses.
  always @(negedge clk) begin
    if (armed && !reset_active && !model.busy())
      check_sram_accesses();
  end

  function automatic int sram_tones(int sram);
    return sram < nse_sram_access_pkg::OUTPUT_SRAM ? bank_tones[sram / 2]
                                                   : output_tones[sram - nse_sram_access_pkg::OUTPUT_SRAM];
  endfunction

  function automatic void check_sram_accesses();
    for (int sram = 0; sram < nse_sram_access_pkg::SRAMS; sram++) begin
      if (nse_sram_access_pkg::writes[sram] != 8 * sram_tones(sram)
          || nse_sram_access_pkg::reads[sram] != 8 * sram_tones(sram))
        fail($sformatf("SRAM %s has %0d writes and %0d reads since the reset, expected %0d of each, 8 per tone",
                       nse_sram_access_pkg::NAMES[sram], nse_sram_access_pkg::writes[sram],
                       nse_sram_access_pkg::reads[sram], 8 * sram_tones(sram)));
    end
    if (bank_tones[0] + bank_tones[1] != access_checked_total) begin
      access_checked_total = bank_tones[0] + bank_tones[1];
      if (access_checked_total != 0)
        access_checks++;
    end
  endfunction

  // Each model must have found its own SRAM by its instance name
  function automatic void check_sram_names();
    if (nse_sram_access_pkg::unnamed != 0)
      fail($sformatf("%0d SRAM models have no known instance name", nse_sram_access_pkg::unnamed));
    for (int sram = 0; sram < nse_sram_access_pkg::SRAMS; sram++) begin
      if (nse_sram_access_pkg::instances[sram] != 1)
        fail($sformatf("%0d SRAM models took the name %s", nse_sram_access_pkg::instances[sram],
                       nse_sram_access_pkg::NAMES[sram]));
    end
  endfunction

  // On a tone of unit-norm columns, every output must be orthogonal to each kept foreign direction within rounding
  task automatic check_geometry(nse_tone tone);
    real leak;
    real bound;
    real energy;

    if (tone.saturated)
      return;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < 4 ? !tone.foreign_mask[slot] : !tone.own_mask[slot - 4])
        continue;
      energy = nse_check::energy_value(slot < 4 ? tone.foreign[slot] : tone.own[slot - 4]);
      if (energy < 0.99 || energy > 1.0)
        return;
    end
    for (int k = 0; k < 4; k++) begin
      if (!tone.own_kept[k] || tone.w[k] == '0)
        continue;
      for (int i = 0; i < 4; i++) begin
        if (!tone.foreign_kept[i])
          continue;
        leak = nse_check::correlation(tone.q[i], tone.w[k]);
        bound = nse_check::geometry_bound(tone, k);
        if (leak / bound > geometry_worst)
          geometry_worst = leak / bound;
        if (leak > bound)
          fail($sformatf("tone %0d: w%0d correlates %e with q%0d, above the bound %e",
                         tone.number, k, leak, i, bound));
      end
      geometry_checked++;
    end
  endtask

  function automatic void count_thresholds(nse_tone tone);
    longint threshold = longint'({24'd0, tone.settings.threshold});
    longint energy;

    for (int slot = 0; slot < 8; slot++) begin
      energy = slot < 4 ? tone.foreign_energy[slot] : tone.own_energy[slot - 4];
      if (threshold != 0 && energy == threshold)
        threshold_equal++;
      if (energy + 1 == threshold)
        threshold_one_below++;
    end
  endfunction

  // STIMULUS
  function automatic void push_packet(packet_t packet);
    foreach (packet[index])
      ingest_queue.push_back(packet[index]);
  endfunction

  function automatic packet_t config_packet(logic [39:0] threshold, logic [3:0][15:0] amplitude, bit noop,
                                            int extra_beats, int delay);
    packet_t packet;
    packet.push_back('{data: config_word(stimulus, threshold, amplitude, noop, 1'b1), user: 1'b1,
                       last: extra_beats == 0, delay: delay});
    for (int index = 1; index <= extra_beats; index++)
      packet.push_back('{data: stimulus.word(), user: stimulus.chance(50), last: index == extra_beats, delay: 0});
    return packet;
  endfunction

  // A length change of -n ends the packet n beats early, and +n adds n beats of noise
  function automatic packet_t tone_packet(nse_tone tone, int length_change, int gap_percent);
    packet_t packet;
    logic [127:0] words [$];
    int length;

    words.push_back(header_word(stimulus, tone.number, tone.foreign_mask, tone.own_mask, tone.end_of_sounding,
                                1'b1));
    for (int i = 0; i < 4; i++) begin
      if (tone.foreign_mask[i]) begin
        words.push_back(tone.foreign[i][127:0]);
        words.push_back(tone.foreign[i][255:128]);
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (tone.own_mask[k]) begin
        words.push_back(tone.own[k][127:0]);
        words.push_back(tone.own[k][255:128]);
      end
    end
    length = words.size() + length_change;
    if (length < 1)
      length = 1;
    while (words.size() < length)
      words.push_back(stimulus.word());
    for (int index = 0; index < length; index++) begin
      packet.push_back('{data: words[index], user: index == 0 ? 1'b0 : stimulus.chance(20), last: index == length - 1,
                         delay: stimulus.chance(gap_percent) ? stimulus.range(1, 6) : 0});
    end
    return packet;
  endfunction

  // Vector kinds
  localparam int VECTOR_UNIT = 0;
  localparam int VECTOR_SCALED = 1;
  localparam int VECTOR_TINY = 2;
  localparam int VECTOR_ZERO = 3;
  localparam int VECTOR_HOT = 4;
  localparam int VECTOR_RAW = 5;
  localparam int VECTOR_DEPENDENT = 6;
  localparam int VECTOR_EXTREME = 7;

  function automatic vector_t make_vector(int kind, vector_t base [4], int base_count);
    vector_t value;

    case (kind)
      VECTOR_SCALED:
        return stimulus.vector(0.05 + 0.95 * stimulus.uniform());
      VECTOR_TINY:
        return stimulus.vector(0.001 + 0.03 * stimulus.uniform());
      VECTOR_ZERO:
        return '0;
      VECTOR_HOT:
        return stimulus.vector(1.0 + 0.6 * stimulus.uniform());
      VECTOR_RAW:
        return {stimulus.word(), stimulus.word()};
      VECTOR_DEPENDENT: begin
        if (base_count == 0)
          return stimulus.unit_vector();
        return stimulus.mix_vector(base, base_count, 0.9, stimulus.chance(50) ? 0.0 : 0.01 * stimulus.uniform());
      end
      VECTOR_EXTREME: begin
        value = '0;
        for (int index = 0; index < 16; index++) begin
          if (stimulus.chance(25))
            value[16*index +: 16] = stimulus.chance(50) ? 16'h7fff : 16'h8000;
        end
        return value;
      end
      default:
        return stimulus.unit_vector();
    endcase
  endfunction

  // Parts taken greedily as the largest square left, which reaches zero within the 16 parts
  function automatic vector_t vector_with_energy(longint energy);
    vector_t value = '0;
    longint rest = energy;
    longint part;

    for (int index = 0; index < 16; index++) begin
      part = root_below(rest, 32767);
      value[16*index +: 16] = 16'(stimulus.chance(50) ? -part : part);
      rest = rest - part * part;
    end
    if (rest != 0)
      fail($sformatf("no vector has the energy %0d", energy));
    return value;
  endfunction

  function automatic longint root_below(longint value, longint limit);
    longint root = longint'($sqrt(real'(value)));
    while (root * root > value)
      root--;
    while ((root + 1) * (root + 1) <= value)
      root++;
    return root < limit ? root : limit;
  endfunction

  function automatic int mixed_kind();
    int roll = stimulus.below(100);
    if (roll < 45) return VECTOR_UNIT;
    if (roll < 58) return VECTOR_SCALED;
    if (roll < 63) return VECTOR_TINY;
    if (roll < 68) return VECTOR_ZERO;
    if (roll < 73) return VECTOR_HOT;
    if (roll < 76) return VECTOR_RAW;
    if (roll < 96) return VECTOR_DEPENDENT;
    return VECTOR_EXTREME;
  endfunction

  function automatic logic [3:0] random_mask();
    return stimulus.chance(40) ? 4'hf : 4'(stimulus.below(16));
  endfunction

  // Unit-norm vectors, or with mixed set a random kind for each vector
  function automatic nse_tone make_tone(int number, logic [3:0] foreign_mask, logic [3:0] own_mask,
                                        bit end_of_sounding, bit mixed);
    nse_tone tone = new();
    vector_t base [4];

    tone.number = number[11:0];
    tone.foreign_mask = foreign_mask;
    tone.own_mask = own_mask;
    tone.end_of_sounding = end_of_sounding;
    for (int i = 0; i < 4; i++) begin
      tone.foreign[i] = make_vector(mixed ? mixed_kind() : VECTOR_UNIT, base, i);
      base[i] = tone.foreign[i];
    end

    // A dependent own vector mixes either the foreign set or the own vectors before it
    for (int k = 0; k < 4; k++) begin
      if (k > 0 && stimulus.chance(50))
        tone.own[k] = make_vector(mixed ? mixed_kind() : VECTOR_UNIT, tone.own, k);
      else
        tone.own[k] = make_vector(mixed ? mixed_kind() : VECTOR_UNIT, tone.foreign, 4);
    end
    return tone;
  endfunction

  function automatic logic [3:0][15:0] random_amplitudes();
    logic [3:0][15:0] amplitude;
    for (int k = 0; k < 4; k++) begin
      case (stimulus.below(8))
        0: amplitude[k] = 16'h0000;
        1: amplitude[k] = 16'hffff;
        2, 3: amplitude[k] = 16'h8000;
        default: amplitude[k] = 16'(stimulus.range(16'h1000, 16'hffff));
      endcase
    end
    return amplitude;
  endfunction

  // A threshold that lands exactly on, or one above, the drop-test energy of one vector of the tone. The
  // threshold can drop an earlier vector and so move the energy, so the choice is tried under it.
  function automatic logic [39:0] threshold_on(nse_tone tone, bit one_above);
    nse_tone trial = new();
    longint energy;
    longint threshold = 0;
    int slot;

    for (int i = 0; i < 4; i++) begin
      trial.foreign[i] = tone.foreign_mask[i] ? tone.foreign[i] : '0;
      trial.own[i] = tone.own_mask[i] ? tone.own[i] : '0;
    end
    for (int attempt = 0; attempt < 8; attempt++) begin
      slot = stimulus.below(8);
      trial.settings.threshold = '0;
      trial.evaluate();
      energy = slot < 4 ? trial.foreign_energy[slot] : trial.own_energy[slot - 4];
      if (energy == 0)
        continue;
      threshold = energy + (one_above ? 1 : 0);
      trial.settings.threshold = 40'(threshold);
      trial.evaluate();
      if ((slot < 4 ? trial.foreign_energy[slot] : trial.own_energy[slot - 4]) == energy)
        break;
    end
    return 40'(threshold);
  endfunction

  bit threshold_above = 1'b0;   // alternates, so that both cases come up

  function automatic logic [39:0] random_threshold(nse_tone next_tone);
    case (stimulus.below(8))
      0, 1: return '0;
      2: return 40'(longint'(stimulus.next() >> stimulus.range(34, 62)));
      3: return 40'd1 <<< stimulus.range(18, 29);
      default: begin
        threshold_above = !threshold_above;
        return threshold_on(next_tone, threshold_above);
      end
    endcase
  endfunction

  // WAITS
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_drained(int limit, string what);
    longint start = edge_count;
    while (ingest_queue.size() != 0 || in_packet_beats != 0 || model.busy() || out_beat != 0) begin
      @(negedge clk);
      if (edge_count - start > limit)
        fail($sformatf("%s: not drained after %0d cycles (%0d beats queued, %0d tones outstanding)",
                       what, limit, ingest_queue.size(), model.expected.size()));
    end
  endtask

  task automatic apply_reset(int low_cycles);
    longint start = edge_count;

    hold_new_packets = 1'b1;
    while (s_axis_tvalid && in_packet_beats == 0) begin
      @(negedge clk);
      if (edge_count - start > 20000)
        fail("a packet start stayed on the port before a reset");
    end
    rst_n = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    while (reset_active || reset_low)
      @(negedge clk);
  endtask

  task automatic wait_sent(int limit, string what);
    longint start = edge_count;
    while (ingest_queue.size() != 0 || in_packet_beats != 0) begin
      @(negedge clk);
      if (edge_count - start > limit)
        fail($sformatf("%s: %0d beats still queued after %0d cycles", what, ingest_queue.size(), limit));
    end
  endtask

  // Every tone of a directed run must have been held to the latency bound
  function automatic void check_all_latencies(int checked_before, int out_before);
    if (latency_checked - checked_before != tones_out - out_before)
      fail($sformatf("%0d of %0d tones were held to the latency bound", latency_checked - checked_before,
                     tones_out - out_before));
  endfunction

  // Cycles allowed for a number of tones to pass through
  function automatic int loaded_budget(int tones);
    return tones * tone_budget + 2000;
  endfunction

  // TESTS
  task automatic test_workload();
    logic [3:0][15:0] amplitude;
    nse_tone tone;
    longint tone_cycles = 0;
    longint channel_cycles;

    ready_mode = READY_HIGH;
    for (int k = 0; k < 4; k++)
      amplitude[k] = 16'(stimulus.range(16'h4000, 16'h8000));
    push_packet(config_packet(40'd1 << 20, amplitude, 1'b0, 0, 0));
    wait_drained(1000, "configuration");

    measuring = 1'b1;
    for (int number = 0; number < 250; number++) begin
      tone = make_tone(number, 4'hf, 4'hf, number == 249, 1'b0);
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(250) + 10000, "workload");

    if (tone_done_edges.size() != 250)
      fail($sformatf("%0d tones measured, not 250", tone_done_edges.size()));
    for (int index = 1; index < 250; index++) begin
      if (tone_done_edges[index] - tone_done_edges[index - 1] > tone_cycles)
        tone_cycles = tone_done_edges[index] - tone_done_edges[index - 1];
    end
    channel_cycles = tone_done_edges[249] - first_feedback_edge;
    $display("FIGURE tone_cycles %0d", tone_cycles);
    $display("FIGURE channel_cycles %0d", channel_cycles);
    if (tone_cycles > tone_budget)
      fail($sformatf("tone_cycles %0d is above %0d", tone_cycles, tone_budget));
    if (channel_cycles > channel_budget)
      fail($sformatf("channel_cycles %0d is above %0d", channel_cycles, channel_budget));
  endtask

  // Random soundings with configuration packets between and inside them
  task automatic test_random(int tones_wanted, int gap_percent);
    nse_tone tone;
    int number = 0;
    int length;

    ready_mode = READY_BURSTS;
    ready_percent = 85;
    while (number < tones_wanted) begin
      length = stimulus.chance(30) ? stimulus.range(1, 4) : stimulus.range(5, 40);
      for (int index = 0; index < length; index++) begin
        tone = make_tone(number, random_mask(), random_mask(), index == length - 1, 1'b1);
        if (stimulus.chance(index == 0 ? 70 : 10))
          push_packet(config_packet(random_threshold(tone), random_amplitudes(), stimulus.chance(15),
                                    stimulus.chance(10) ? stimulus.range(1, 3) : 0, 0));
        push_packet(tone_packet(tone, 0, gap_percent));
        number++;
      end
      if (stimulus.chance(30))
        wait_drained(loaded_budget(length + 64), "random sounding");
    end
    wait_drained(loaded_budget(tones_wanted), "random");
    if (threshold_equal == 0 || threshold_one_below == 0)
      fail("no energy landed on the threshold, or none one below it");
  endtask

  // Output held low until the solver stalls behind a full output buffer: a running solver frees a feedback bank
  // within 32 tone times, so an ingest that takes no tone for longer shows the stall.
  task automatic test_backpressure();
    nse_tone tone;
    int accepted = 0;
    longint since = 0;
    longint start;

    for (int number = 0; number < 140; number++) begin
      tone = make_tone(number, 4'hf, 4'hf, number == 139, 1'b0);
      push_packet(tone_packet(tone, 0, 0));
    end
    ready_mode = READY_LOW;
    start = edge_count;
    while (edge_count - since < 32 * tone_budget + 1000) begin
      @(negedge clk);
      if (model.tones_received != accepted) begin
        accepted = model.tones_received;
        since = edge_count;
      end
      if (edge_count - start > loaded_budget(140))
        fail("the solver never stalled behind a full output buffer");
    end
    if (accepted < 64 + 32)
      fail($sformatf("the ingest stalled after only %0d tones", accepted));
    $display("INFO solver stalled, ingest stopped after %0d tones", accepted);

    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_cycles(4000);
    ready_mode = READY_BURSTS;
    ready_percent = 80;
    wait_cycles(6000);
    ready_mode = READY_LOW;
    wait_cycles(3000);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_drained(loaded_budget(140) + 20000, "back-pressure");
  endtask

  // Configuration before a sounding, in mid-bank, at a bank boundary, in a row, and the no-op bit
  task automatic test_config();
    nse_tone tone;
    int number = 0;

    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // Before a sounding that crosses a bank boundary, with a change at the boundary
    push_packet(config_packet(40'd1 << 26, random_amplitudes(), 1'b0, 0, 0));
    for (int index = 0; index < 40; index++) begin
      if (index == 32)
        push_packet(config_packet(40'd1 << 28, random_amplitudes(), 1'b0, 0, 0));
      tone = make_tone(number++, random_mask(), random_mask(), index == 39, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end

    // In mid-bank: a change, a change after one tone, a no-op, a long packet and three in a row
    for (int index = 0; index < 24; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), index == 23, 1'b1);
      case (index)
        5: push_packet(config_packet(threshold_on(tone, 1'b0), random_amplitudes(), 1'b0, 0, 0));
        6: push_packet(config_packet(threshold_on(tone, 1'b1), random_amplitudes(), 1'b0, 0, 0));
        9: push_packet(config_packet(40'hff_ffff_ffff, random_amplitudes(), 1'b1, 0, 0));
        12: push_packet(config_packet(40'hff_ffff_ffff, random_amplitudes(), 1'b0, 0, 0));
        13: push_packet(config_packet('0, random_amplitudes(), 1'b0, 2, 0));
        17: begin
          push_packet(config_packet(40'd1 << 20, random_amplitudes(), 1'b0, 0, 0));
          push_packet(config_packet(40'd1 << 24, random_amplitudes(), 1'b1, 1, 0));
          push_packet(config_packet(40'd1 << 29, random_amplitudes(), 1'b0, 0, 0));
        end
        default: ;
      endcase
      push_packet(tone_packet(tone, 0, 5));
    end

    // After the bank has closed on 32 tones, and after the end of a sounding
    for (int index = 0; index < 33; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), index == 32, 1'b1);
      if (index == 32)
        push_packet(config_packet(threshold_on(tone, 1'b1), random_amplitudes(), 1'b0, 0, 0));
      push_packet(tone_packet(tone, 0, 0));
    end
    push_packet(config_packet(40'd1 << 27, random_amplitudes(), 1'b0, 0, 0));
    push_packet(config_packet('0, random_amplitudes(), 1'b1, 0, 0));
    for (int index = 0; index < 6; index++) begin
      tone = make_tone(number++, 4'hf, 4'hf, index == 5, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(number), "configuration");
  endtask

  // Soundings of 1, 31, 32 and 33 tones, each drained before the next, then back to back
  task automatic test_soundings();
    int lengths [7] = '{1, 31, 32, 33, 1, 33, 1};
    nse_tone tone;
    int number = 0;

    ready_mode = READY_HIGH;
    foreach (lengths[sounding]) begin
      for (int index = 0; index < lengths[sounding]; index++) begin
        tone = make_tone(number++, random_mask(), random_mask(), index == lengths[sounding] - 1, 1'b0);
        push_packet(tone_packet(tone, 0, 0));
      end
      if (sounding < 4)
        wait_drained(loaded_budget(lengths[sounding] + 1), $sformatf("%0d-tone sounding", lengths[sounding]));
    end
    wait_drained(loaded_budget(40), "soundings back to back");
  endtask

  // Short and long feedback packets and long configuration packets
  task automatic test_malformed();
    nse_tone tone;
    int number = 0;
    int change;
    int length;

    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int sounding = 0; sounding < 4; sounding++) begin
      length = stimulus.range(8, 16);
      for (int index = 0; index < length; index++) begin
        tone = make_tone(number++, random_mask(), random_mask(), index == length - 1, 1'b1);
        case (stimulus.below(5))
          0: change = -stimulus.range(1, 16);
          1: change = stimulus.range(1, 5);
          default: change = 0;
        endcase
        if (stimulus.chance(20))
          push_packet(config_packet(random_threshold(tone), random_amplitudes(), stimulus.chance(30),
                                    stimulus.range(1, 4), 0));
        push_packet(tone_packet(tone, change, 10));
      end
    end

    // A header alone for a full tone, a long empty tone and a header alone with no vectors
    tone = make_tone(number++, 4'hf, 4'hf, 1'b0, 1'b0);
    push_packet(tone_packet(tone, -16, 0));
    tone = make_tone(number++, 4'h0, 4'h0, 1'b0, 1'b0);
    push_packet(tone_packet(tone, 3, 0));
    tone = make_tone(number++, 4'h0, 4'h0, 1'b1, 1'b0);
    push_packet(tone_packet(tone, 0, 0));
    wait_drained(loaded_budget(number), "malformed packets");
  endtask

  // Reset in mid-packet on the ingest, mid-tone in the solver and mid-packet on the output
  task automatic test_reset();
    nse_tone tone;
    packet_t packet;
    int number = 0;
    longint start;
    int resets_before = resets_seen;

    ready_mode = READY_HIGH;

    // Mid-packet on the ingest, after a configuration that the reset must undo
    push_packet(config_packet(40'd1 << 29, random_amplitudes(), 1'b0, 0, 0));
    for (int index = 0; index < 3; index++) begin
      tone = make_tone(number++, 4'hf, 4'hf, index == 2, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    start = edge_count;
    while (!(model.tones_received == 2 && in_packet_beats == 3)) begin
      @(negedge clk);
      if (edge_count - start > 5000)
        fail("the third tone's packet never started");
    end
    apply_reset(4);
    if (in_packet_beats == 0)
      fail("the reset did not cut the packet on the ingest");
    for (int index = 0; index < 3; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), index == 2, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(6), "after a reset on the ingest");

    // Mid-tone in the solver, with tones waiting in both banks
    for (int index = 0; index < 40; index++) begin
      tone = make_tone(number++, 4'hf, 4'hf, index == 39, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    start = edge_count;
    while (tones_out < 4) begin
      @(negedge clk);
      if (edge_count - start > loaded_budget(40))
        fail("no output before the reset in the solver");
    end
    wait_cycles(tone_budget / 2);
    apply_reset(7);
    for (int index = 0; index < 2; index++) begin
      tone = make_tone(number++, 4'hf, 4'hf, index == 1, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(4), "after a reset in the solver");

    // Mid-packet on the output, with solved tones waiting behind it
    for (int index = 0; index < 5; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), index == 4, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    ready_mode = READY_LOW;
    wait_cycles(loaded_budget(5));
    ready_mode = READY_HIGH;
    start = edge_count;
    while (out_beat != 4) begin
      @(negedge clk);
      if (edge_count - start > 1000)
        fail("no output packet started before the reset on the output");
    end
    ready_mode = READY_LOW;
    wait_cycles(3);
    if (out_beat == 0)
      fail("the output packet ended before the reset");
    apply_reset(20);
    ready_mode = READY_HIGH;
    for (int index = 0; index < 3; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), index == 2, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(6), "after a reset on the output");

    // Mid-packet on the ingest with only the last beat of a full tone outstanding
    push_packet(config_packet(40'd1 << 28, random_amplitudes(), 1'b0, 0, 0));
    tone = make_tone(number++, 4'hf, 4'hf, 1'b1, 1'b1);
    packet = tone_packet(tone, 0, 0);
    packet[16].delay = 1000;
    push_packet(packet);
    start = edge_count;
    while (in_packet_beats != 16) begin
      @(negedge clk);
      if (edge_count - start > 1000)
        fail("the full tone's packet never reached its last beat");
    end
    apply_reset(5);
    for (int index = 0; index < 3; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), index == 2, 1'b1);
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(4), "after a reset before the last beat");

    // Idle, with the minimum low time
    apply_reset(4);
    tone = make_tone(number++, 4'hf, 4'hf, 1'b1, 1'b0);
    push_packet(tone_packet(tone, 0, 0));
    wait_drained(loaded_budget(2), "after an idle reset");
    if (resets_seen - resets_before != 5)
      fail($sformatf("%0d resets seen in the test, not 5", resets_seen - resets_before));
  endtask

  // Sparse tones back to back at the full input rate, then in short soundings under back-pressure
  task automatic test_sparse();
    nse_tone tone;
    int number = 0;
    logic [3:0] foreign_mask;
    logic [3:0] own_mask;
    bit end_of_sounding;

    ready_mode = READY_HIGH;
    for (int index = 0; index < 160; index++) begin
      case (stimulus.below(8))
        0: begin
          foreign_mask = 4'h0;
          own_mask = 4'h0;
        end
        1: begin
          foreign_mask = 4'h1 << stimulus.below(4);
          own_mask = 4'h0;
        end
        2: begin
          foreign_mask = 4'h0;
          own_mask = 4'h1 << stimulus.below(4);
        end
        3: begin
          foreign_mask = 4'hf;
          own_mask = 4'hf;
        end
        default: begin
          foreign_mask = 4'h1 << stimulus.below(4);
          own_mask = 4'h1 << stimulus.below(4);
        end
      endcase
      if (index == 100) begin
        wait_drained(loaded_budget(100), "sparse tones");
        ready_mode = READY_BURSTS;
        ready_percent = 80;
      end
      end_of_sounding = index < 100 ? index == 49 || index == 99 : stimulus.chance(25) || index == 159;
      tone = make_tone(number++, foreign_mask, own_mask, end_of_sounding, 1'b0);
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(60), "sparse tones under back-pressure");
  endtask

  // Overflow cases, rounding corners of the reciprocal square root, then unit-norm tones for the geometry check
  task automatic test_overflow();
    nse_tone tone;
    nse_tone check;
    int number = 0;
    int kind;
    int geometry_before;

    ready_mode = READY_RANDOM;
    ready_percent = 90;

    // f0 = (0.6, 0.8) and s0 = (0.99, -0.99) in the I parts of elements 0 and 1, all else zero: f0 has unit
    // energy, s0 has energy 1.96, and s0 - <q0, s0> q0 = (1.109, -0.832) saturates in element 0.
    for (int placement = 0; placement < 3; placement++) begin
      tone = new();
      tone.number = number++;
      tone.foreign_mask = 4'h1;
      tone.own_mask = 4'h1;
      tone.end_of_sounding = placement == 2;
      tone.foreign[0] = '0;
      tone.own[0] = '0;
      case (placement)
        0: begin
          tone.foreign[0][15:0] = 16'sd19661;
          tone.foreign[0][47:32] = 16'sd26214;
          tone.own[0][15:0] = 16'sd32440;
          tone.own[0][47:32] = -16'sd32440;
        end
        1: begin
          tone.foreign[0][31:16] = 16'sd19661;
          tone.foreign[0][63:48] = 16'sd26214;
          tone.own[0][31:16] = 16'sd32440;
          tone.own[0][63:48] = -16'sd32440;
        end
        default: begin
          tone.foreign[0][207:192] = 16'sd19661;
          tone.foreign[0][239:224] = 16'sd26214;
          tone.own[0][207:192] = 16'sd32440;
          tone.own[0][239:224] = -16'sd32440;
        end
      endcase
      check = new();
      check.foreign = tone.foreign;
      check.own = tone.own;
      check.evaluate();
      if (!check.saturated || check.own_flag != 4'h1 || check.foreign_flag != 4'h0)
        fail($sformatf("the model does not flag the overflow case: status %h", check.status));
      push_packet(tone_packet(tone, 0, 0));
    end

    // Energies above 1.0, full-scale elements and the largest amplitude
    push_packet(config_packet('0, {4{16'hffff}}, 1'b0, 0, 0));
    for (int index = 0; index < 12; index++) begin
      tone = make_tone(number++, 4'hf, 4'hf, index == 11, 1'b0);
      for (int i = 0; i < 4; i++) begin
        kind = index < 4 ? VECTOR_HOT : index < 8 ? VECTOR_RAW : VECTOR_EXTREME;
        tone.foreign[i] = make_vector(kind, tone.foreign, i);
        tone.own[i] = make_vector(index < 6 ? VECTOR_UNIT : VECTOR_HOT, tone.foreign, 4);
      end
      push_packet(tone_packet(tone, 0, 0));
    end

    // Energies on a rounding tie of the mantissa X, on seed table boundaries and at the ends of the range, as the
    // first foreign vector or as the only own vector, where the drop test sees them unchanged
    push_packet(config_packet('0, {4{16'h8000}}, 1'b0, 0, 0));
    for (int index = 0; index < 28; index++) begin
      longint normalized;
      longint energy;
      int parity = index % 2;

      if (index < 16)
        normalized = (longint'(stimulus.range(1 << (17 - parity), (1 << (18 - parity)) - 1)) << (22 + parity))
                     | (64'sd1 << (21 + parity));
      else
        normalized = (64'sd1 << 39) | (longint'(stimulus.range(1, 31)) << 34);
      energy = normalized >> (10 - parity);
      if (index >= 20 && index < 24)
        energy = energy - 1;
      if (index == 24)
        energy = 1;
      if (index == 25)
        energy = 64'sd1 << 30;
      if (index == 26)
        energy = 4 * 64'sd32767 * 64'sd32767;
      tone = make_tone(number++, 4'h0, 4'h0, index == 27, 1'b0);
      if (index % 4 < 2) begin
        tone.foreign_mask = 4'h1;
        tone.own_mask = 4'hf;
        tone.foreign[0] = vector_with_energy(energy);
      end else begin
        tone.own_mask = 4'h1;
        tone.own[0] = vector_with_energy(energy);
      end
      push_packet(tone_packet(tone, 0, 0));
    end

    // Unit-norm tones under the reset configuration
    push_packet(config_packet('0, {4{16'h8000}}, 1'b0, 0, 0));
    for (int index = 0; index < 24; index++) begin
      tone = make_tone(number++, random_mask() | 4'h1, 4'hf, index == 23, 1'b0);
      push_packet(tone_packet(tone, 0, 0));
    end
    geometry_before = geometry_checked;
    wait_drained(loaded_budget(number), "overflow");
    if (geometry_checked - geometry_before < 24)
      fail($sformatf("only %0d outputs passed through the geometry check", geometry_checked - geometry_before));
  endtask

  // The last tone of a sounding must leave with the other bank empty, whenever the next sounding arrives
  task automatic test_drain(int step);
    nse_tone tone;
    int number = 0;
    int headers;
    int target;
    longint header_edge;
    longint first_done;
    longint interval;
    longint previous_interval = -1;
    longint largest_step = 0;
    int     step_delay = -1;

    ready_mode = READY_HIGH;
    for (int delay = 0; delay <= 400; delay += step) begin
      headers = headers_seen;
      target = tones_out + 1;
      tone = make_tone(number++, 4'hf, 4'hf, 1'b1, 1'b0);
      push_packet(tone_packet(tone, 0, 0));
      while (headers_seen == headers)
        @(negedge clk);
      header_edge = last_header_edge;

      while (edge_count < header_edge + delay) begin
        @(negedge clk);
        if (tones_out < target && edge_count > header_edge + 2 * tone_budget)
          fail($sformatf("the last tone of a sounding took over %0d cycles, delay %0d", 2 * tone_budget, delay));
      end
      tone = make_tone(number++, random_mask(), random_mask(), 1'b1, 1'b1);
      push_packet(tone_packet(tone, 0, 0));

      while (tones_out < target) begin
        @(negedge clk);
        if (edge_count > header_edge + 2 * tone_budget)
          fail($sformatf("the last tone of a sounding took over %0d cycles, delay %0d", 2 * tone_budget, delay));
      end
      first_done = tone_done_edge;
      wait_drained(loaded_budget(2), $sformatf("drain, delay %0d", delay));

      interval = tone_done_edge - first_done;
      if (previous_interval >= 0 && interval - previous_interval > largest_step) begin
        largest_step = interval - previous_interval;
        step_delay = delay;
      end
      previous_interval = interval;
    end

    // A next tone that is ready at the preload sample has its eight foreign words written during the current
    // tone's own sweep, and one that misses the sample by a cycle loads all sixteen words after the current tone
    // through the single write port, so some one-cycle step of the sweep must lengthen the interval by 8 or more.
    $display("INFO largest interval step %0d cycles, at delay %0d", largest_step, step_delay);
    if (step == 1 && largest_step < 8)
      fail($sformatf("no one-cycle step of the next tone lengthened its interval by 8 cycles (largest %0d)",
                     largest_step));
  endtask

  // Random traffic, back-pressure and resets at random points
  task automatic test_stress();
    nse_tone tone;
    int number = 0;
    int length;

    ready_mode = READY_BURSTS;
    ready_percent = 70;
    for (int round = 0; round < 6; round++) begin
      for (int sounding = 0; sounding < 3; sounding++) begin
        length = stimulus.range(1, 12);
        for (int index = 0; index < length; index++) begin
          tone = make_tone(number++, random_mask(), random_mask(), index == length - 1, 1'b1);
          if (stimulus.chance(15))
            push_packet(config_packet(random_threshold(tone), random_amplitudes(), stimulus.chance(20),
                                      stimulus.chance(20) ? 1 : 0, 0));
          push_packet(tone_packet(tone, stimulus.chance(10) ? stimulus.range(-3, 3) : 0, 10));
        end
      end
      if (round < 5) begin
        wait_cycles(stimulus.range(50, 4000));
        apply_reset(stimulus.range(4, 12));
      end
    end
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    wait_drained(loaded_budget(number), "stress");
  endtask

  // Soundings that leave the last bank partly filled (250 tones, 26 in the last bank), that end on tone 31 of a
  // bank, and of one tone, each followed by an idle input stream. The monitor fails a tone that waits past the
  // latency bound, so none may wait for the next sounding.
  task automatic test_idle();
    int lengths [3] = '{250, 64, 1};
    int idle_cycles [3] = '{20000, 20000, 2000};
    nse_tone tone;
    int number = 0;
    int checked_before = latency_checked;
    int out_before = tones_out;

    ready_mode = READY_HIGH;
    push_packet(config_packet(40'd1 << 20, random_amplitudes(), 1'b0, 0, 0));
    foreach (lengths[sounding]) begin
      for (int index = 0; index < lengths[sounding]; index++) begin
        tone = make_tone(number++, random_mask() | 4'h1, random_mask(), index == lengths[sounding] - 1, 1'b0);
        push_packet(tone_packet(tone, 0, 0));
      end
      wait_sent(loaded_budget(lengths[sounding]), $sformatf("%0d-tone sounding", lengths[sounding]));
      wait_drained(loaded_budget(64), $sformatf("%0d-tone sounding with the input idle", lengths[sounding]));
      wait_cycles(idle_cycles[sounding]);
    end
    check_all_latencies(checked_before, out_before);
  endtask

  // Configuration packets in mid-sounding, each closing a partly filled bank, with the rest of the sounding
  // following at once, after the solver has drained, or after slow tones
  task automatic test_reconfigure();
    nse_tone tone;
    packet_t packet;
    int number = 0;
    int checked_before = latency_checked;
    int out_before = tones_out;

    ready_mode = READY_HIGH;
    push_packet(config_packet(40'd1 << 22, random_amplitudes(), 1'b0, 0, 0));

    // At the full input rate: banks of 10, 7 and 12 tones closed by a packet, while a packet just after a full
    // bank and a no-op close nothing
    for (int index = 0; index < 71; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), 1'b0, 1'b1);
      case (index)
        10, 49, 61: push_packet(config_packet(random_threshold(tone), random_amplitudes(), 1'b0, 0, 0));
        42: push_packet(config_packet(40'd1 << 24, random_amplitudes(), 1'b0, 0, 0));
        55: push_packet(config_packet(40'd1 << 30, random_amplitudes(), 1'b1, 0, 0));
        default: ;
      endcase
      push_packet(tone_packet(tone, 0, 0));
    end

    // After the last beat, so that the closed bank's last tone finds the next bank empty
    wait_sent(loaded_budget(71), "tones before the pause");
    push_packet(config_packet(40'd1 << 21, random_amplitudes(), 1'b0, 0, 0));
    wait_drained(loaded_budget(71), "tones before the pause");
    for (int index = 0; index < 25; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), 1'b0, 1'b1);
      if (index == 5)
        push_packet(config_packet(random_threshold(tone), random_amplitudes(), 1'b0, 2, 0));
      push_packet(tone_packet(tone, 0, 0));
    end

    // Three slow tones and a no-op, which must leave the bank open while the solver waits, then a close on a
    // configuration packet and the rest of the sounding
    for (int index = 0; index < 37; index++) begin
      tone = make_tone(number++, random_mask(), random_mask(), index == 36, 1'b1);
      packet = tone_packet(tone, 0, 0);
      if (index < 3)
        packet[0].delay = 600;
      if (index == 3) begin
        push_packet(config_packet(40'd1 << 23, random_amplitudes(), 1'b1, 0, 600));
        push_packet(config_packet(random_threshold(tone), random_amplitudes(), 1'b0, 0, 2000));
      end
      push_packet(packet);
    end
    wait_drained(loaded_budget(62) + 5000, "reconfigure");
    check_all_latencies(checked_before, out_before);
  endtask

  // Feedback slower than the solver, 450 to 600 cycles a tone over three banks, so that tone 31 of each full bank
  // finds the next bank still open
  task automatic test_slow();
    nse_tone tone;
    packet_t packet;
    int checked_before = latency_checked;
    int out_before = tones_out;

    ready_mode = READY_HIGH;
    push_packet(config_packet(40'd1 << 20, random_amplitudes(), 1'b0, 0, 0));
    for (int number = 0; number < 80; number++) begin
      tone = make_tone(number, random_mask(), random_mask(), number == 79, 1'b0);
      packet = tone_packet(tone, 0, 0);
      packet[0].delay = stimulus.range(450, 600);
      push_packet(packet);
    end
    wait_drained(80 * 650 + 2000, "slow feedback");
    check_all_latencies(checked_before, out_before);
  endtask

  // Vector kinds of the drops test, each placed in an element of its own
  localparam int SLOT_ABSENT = 0;
  localparam int SLOT_KEPT = 1;     // energy 0.84
  localparam int SLOT_EQUAL = 2;    // energy 2^27, on the threshold, kept
  localparam int SLOT_BELOW = 3;    // energy 2^27 - 16383, dropped
  localparam int SLOT_ZERO = 4;     // present and zero, dropped

  function automatic vector_t element_vector(int element, int kind);
    vector_t value = '0;

    case (kind)
      SLOT_KEPT: value[32*element +: 32] = {16'sd18000, 16'sd24000};
      SLOT_EQUAL: value[32*element +: 32] = {16'sd8192, 16'sd8192};
      SLOT_BELOW: value[32*element +: 32] = {-16'sd8191, 16'sd8192};
      default: ;
    endcase
    return value;
  endfunction

  // Present vectors dropped for zero energy and for energy below the threshold in both sets, beside kept and
  // absent vectors. f_i sits in element i and s_k in element 4 + k, so every inner product between two vectors is
  // zero and each drop test sees the energy as sent.
  task automatic test_drops();
    localparam int TONES = 7;
    int foreign_kinds [TONES][4] = '{
      '{SLOT_ZERO, SLOT_KEPT, SLOT_BELOW, SLOT_KEPT},
      '{SLOT_ABSENT, SLOT_ZERO, SLOT_KEPT, SLOT_ABSENT},
      '{SLOT_KEPT, SLOT_EQUAL, SLOT_KEPT, SLOT_KEPT},
      '{SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT},
      '{SLOT_BELOW, SLOT_ZERO, SLOT_BELOW, SLOT_ZERO},
      '{SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT, SLOT_BELOW},
      '{SLOT_ZERO, SLOT_KEPT, SLOT_BELOW, SLOT_KEPT}
    };
    int own_kinds [TONES][4] = '{
      '{SLOT_KEPT, SLOT_BELOW, SLOT_EQUAL, SLOT_ZERO},
      '{SLOT_BELOW, SLOT_ABSENT, SLOT_ABSENT, SLOT_KEPT},
      '{SLOT_KEPT, SLOT_KEPT, SLOT_KEPT, SLOT_EQUAL},
      '{SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT, SLOT_ABSENT},
      '{SLOT_ZERO, SLOT_BELOW, SLOT_ZERO, SLOT_BELOW},
      '{SLOT_ABSENT, SLOT_ZERO, SLOT_ABSENT, SLOT_ABSENT},
      '{SLOT_KEPT, SLOT_BELOW, SLOT_EQUAL, SLOT_ZERO}
    };

    // The last tone runs under the reset threshold, which keeps the vectors below 2^27
    logic [3:0] foreign_dropped [TONES] = '{4'b0101, 4'b0010, 4'b0000, 4'b0000, 4'b1111, 4'b1000, 4'b0001};
    logic [3:0] own_dropped [TONES] = '{4'b1010, 4'b0001, 4'b0000, 4'b0000, 4'b1111, 4'b0010, 4'b1000};
    nse_tone tone;
    logic [127:0] status;
    int first = status_beats.size();

    ready_mode = READY_HIGH;
    push_packet(config_packet(40'd1 << 27, {4{16'h8000}}, 1'b0, 0, 0));
    for (int index = 0; index < TONES; index++) begin
      tone = new();
      tone.number = 12'(index);
      tone.end_of_sounding = index >= TONES - 2;
      for (int slot = 0; slot < 4; slot++) begin
        tone.foreign_mask[slot] = foreign_kinds[index][slot] != SLOT_ABSENT;
        tone.own_mask[slot] = own_kinds[index][slot] != SLOT_ABSENT;
        tone.foreign[slot] = element_vector(slot, foreign_kinds[index][slot]);
        tone.own[slot] = element_vector(4 + slot, own_kinds[index][slot]);
      end
      if (index == TONES - 1)
        push_packet(config_packet('0, {4{16'h8000}}, 1'b0, 0, 0));
      push_packet(tone_packet(tone, 0, 0));
    end
    wait_drained(loaded_budget(TONES), "drops");

    if (status_beats.size() - first != TONES)
      fail($sformatf("%0d status beats in the drops test, not %0d", status_beats.size() - first, TONES));
    for (int index = 0; index < TONES; index++) begin
      status = status_beats[first + index];
      if (status[47:44] !== foreign_dropped[index] || status[51:48] !== own_dropped[index]
          || status[31:28] !== (status[19:16] & ~foreign_dropped[index])
          || status[35:32] !== (status[23:20] & ~own_dropped[index]))
        fail($sformatf("drops tone %0d: dropped %b and %b, kept %b and %b, expected dropped %b and %b", index,
                       status[47:44], status[51:48], status[31:28], status[35:32], foreign_dropped[index],
                       own_dropped[index]));
    end
  endtask

  // MAIN
  task automatic run_test(string name);
    test_name = name;
    stimulus = new(64'(seed) * 64'd1000003 + 64'(name.len()) * 64'd7919 + 64'(name.getc(0)));
    case (name)
      "workload": begin
        cycle_limit = edge_count + 250 * tone_budget + 30000;
        test_workload();
      end
      "random": begin
        cycle_limit = edge_count + 200000;
        test_random(110, 10);
      end
      "backpressure": begin
        cycle_limit = edge_count + 200000;
        test_backpressure();
      end
      "config": begin
        cycle_limit = edge_count + 150000;
        test_config();
      end
      "soundings": begin
        cycle_limit = edge_count + 200000;
        test_soundings();
      end
      "malformed": begin
        cycle_limit = edge_count + 100000;
        test_malformed();
      end
      "reset": begin
        cycle_limit = edge_count + 60000;
        test_reset();
      end
      "sparse": begin
        cycle_limit = edge_count + 150000;
        test_sparse();
      end
      "overflow": begin
        cycle_limit = edge_count + 60000;
        test_overflow();
      end
      "drain": begin
        cycle_limit = edge_count + 1000000;
        test_drain(1);
      end
      "stress": begin
        cycle_limit = edge_count + 100000;
        test_stress();
      end
      "idle": begin
        cycle_limit = edge_count + 250000;
        test_idle();
      end
      "reconfigure": begin
        cycle_limit = edge_count + 100000;
        test_reconfigure();
      end
      "slow": begin
        cycle_limit = edge_count + 100000;
        test_slow();
      end
      "drops": begin
        cycle_limit = edge_count + 10000;
        test_drops();
      end
      default:
        fail($sformatf("unknown test '%s'", name));
    endcase
  endtask

  initial begin
    int failures;
    string names [$];
    int start = 0;

    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("seed=%d", seed));
    $display("INFO test %s seed %0d period %f ns", test_list, seed, period_ns);

    // Tests named in one run, separated by commas
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list.getc(index) == ",") begin
        names.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    end

    failures = nse_check::check_model(2000);
    if (failures != 0)
      fail($sformatf("the model failed %0d self-checks", failures));

    // Power-up reset
    wait_cycles(1);
    hold_new_packets = 1'b1;
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    while (reset_active || reset_low)
      @(negedge clk);
    check_sram_names();

    // A reset between tests, so that each starts from the reset configuration
    foreach (names[index]) begin
      if (index > 0) begin
        $display("INFO test %s", names[index]);
        apply_reset(6);
      end
      run_test(names[index]);
    end

    wait_cycles(20);
    if (ingest_queue.size() != 0 || model.busy() || out_beat != 0)
      fail("traffic left over at the end");
    if (m_axis_tvalid)
      fail("m_axis_tvalid is high with nothing outstanding");
    check_sram_accesses();
    if (access_checks == 0)
      fail("the SRAM access counts were never compared after a tone");
    $display("INFO %0d tones in, %0d out, %0d outputs checked for geometry (worst %f of the bound), %0d resets",
             model.tones_received, tones_out, geometry_checked, geometry_worst, resets_seen);
    $display("INFO energies equal to the threshold %0d, one below it %0d", threshold_equal, threshold_one_below);
    $display("INFO first beat after reset taken at edge B+4 after %0d of %0d resets", taken_after_reset, resets_seen);
    $display("INFO SRAM accesses matched at %0d quiet points, and since the last reset:", access_checks);
    for (int sram = 0; sram < nse_sram_access_pkg::SRAMS; sram++)
      $display("INFO   %-16s %6d writes %6d reads, %0d tones", nse_sram_access_pkg::NAMES[sram],
               nse_sram_access_pkg::writes[sram], nse_sram_access_pkg::reads[sram], sram_tones(sram));
    if (latency_checked != 0) begin
      $display("INFO worst latency %0d cycles against %0d, over %0d tones",
               latency_worst[0] > latency_worst[1] ? latency_worst[0] : latency_worst[1], latency_bound,
               latency_checked);
      if (latency_worst[0] >= 0)
        $display("INFO worst latency %0d cycles after a bank close, tone %0d", latency_worst[0], latency_worst_tone[0]);
      if (latency_worst[1] >= 0)
        $display("INFO worst latency %0d cycles after the tone before, tone %0d", latency_worst[1],
                 latency_worst_tone[1]);
      if (latency_worst[2] >= 0)
        $display("INFO worst latency %0d cycles of the last tone of a bank, tone %0d", latency_worst[2],
                 latency_worst_tone[2]);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
