// Bit-exact reference model of the Hawthorn-NSE solve and of its packet streams.
package nse_ref_model_pkg;

  // NUMBER FORMATS
  typedef logic [255:0] vector_t;   // element k at bits [32k+31:32k], I low and Q high

  typedef struct packed {
    logic [3:0][15:0] amplitude;
    logic [39:0]      threshold;
  } config_t;

  localparam config_t CONFIG_RESET = '{amplitude: {4{16'h8000}}, threshold: 40'd0};
  localparam longint  ENERGY_ONE   = 64'sd1 <<< 30;

  // SEED TABLE
  localparam int SEED [2][32] = '{
    '{22992, 22646, 22315, 21999, 21695, 21404, 21124, 20855, 20596, 20346, 20106, 19873, 19649, 19431, 19221, 19018,
      18821, 18630, 18444, 18264, 18090, 17920, 17755, 17594, 17438, 17285, 17137, 16992, 16851, 16714, 16579, 16448},
    '{32515, 32026, 31558, 31111, 30682, 30270, 29874, 29494, 29127, 28774, 28434, 28105, 27787, 27480, 27183, 26895,
      26617, 26346, 26084, 25830, 25583, 25342, 25109, 24882, 24660, 24445, 24235, 24031, 23831, 23637, 23447, 23262}
  };

  // NARROWING
  function automatic longint round_shift(longint value, int shift);
    longint floor_value;
    longint remainder;
    longint half;

    if (shift == 0)
      return value;
    floor_value = value >>> shift;
    remainder = value - (floor_value <<< shift);
    half = 64'sd1 <<< (shift - 1);
    if (remainder > half || (remainder == half && floor_value[0]))
      floor_value = floor_value + 1;
    return floor_value;
  endfunction

  function automatic longint narrow(longint value, int shift, int width, inout bit saturated);
    longint rounded = round_shift(value, shift);
    longint top = (64'sd1 <<< (width - 1)) - 1;
    longint bottom = -(64'sd1 <<< (width - 1));

    if (rounded > top) begin
      saturated = 1'b1;
      return top;
    end
    if (rounded < bottom) begin
      saturated = 1'b1;
      return bottom;
    end
    return rounded;
  endfunction

  function automatic longint narrow_u(longint value, int shift, int width);
    longint rounded = round_shift(value, shift);
    longint top = (64'sd1 <<< width) - 1;

    if (rounded > top)
      return top;
    if (rounded < 0)
      return 0;
    return rounded;
  endfunction

  // ELEMENT ACCESS
  function automatic longint part(vector_t v, int index);
    logic signed [15:0] value = v[16*index +: 16];
    return value;
  endfunction

  // INNER PRODUCT
  function automatic void inner(vector_t a, vector_t b, output longint re, output longint im);
    re = 0;
    im = 0;
    for (int k = 0; k < 8; k++) begin
      re += part(a, 2*k) * part(b, 2*k) + part(a, 2*k+1) * part(b, 2*k+1);
      im += part(a, 2*k) * part(b, 2*k+1) - part(a, 2*k+1) * part(b, 2*k);
    end
  endfunction

  // RECIPROCAL SQUARE ROOT
  function automatic void rsqrt(longint energy, output longint mantissa, output int exponent);
    int shift = 0;
    int parity;
    longint normalized;
    longint x;
    longint square;
    longint product;
    longint difference;

    while (shift < 40 && !energy[39 - shift])
      shift++;
    normalized = (energy <<< shift) & ((64'sd1 <<< 40) - 1);
    parity = shift % 2;
    mantissa = SEED[parity][normalized[38:34]];
    x = narrow_u(normalized, 22 + parity, 18);

    repeat (2) begin
      square = narrow_u(mantissa * mantissa, 14, 18);
      product = narrow_u(x * square, 16, 18);
      difference = 3 * 65536 - product;
      mantissa = narrow_u(mantissa * difference, 17, 16);
    end

    exponent = (shift - 10 - parity) / 2;
  endfunction

  // ONE TONE
  class nse_tone;
    logic [11:0]  number;
    logic [3:0]   foreign_mask;
    logic [3:0]   own_mask;
    bit           end_of_sounding;
    bit           length_error;
    config_t      settings;
    vector_t      foreign [4];
    vector_t      own [4];

    vector_t      q [4];
    vector_t      w [4];
    longint       foreign_energy [4];   // at the drop test
    longint       own_energy [4];
    logic [3:0]   foreign_kept;
    logic [3:0]   own_kept;
    logic [3:0]   foreign_flag;
    logic [3:0]   own_flag;
    bit           saturated;
    logic [127:0] status;
    int           register [8][16];   // f_i then q_i at 0-3, s_k then u_k at 4-7

    function new();
      number = '0;
      foreign_mask = '0;
      own_mask = '0;
      end_of_sounding = 1'b0;
      length_error = 1'b0;
      settings = CONFIG_RESET;
      for (int i = 0; i < 4; i++) begin
        foreign[i] = '0;
        own[i] = '0;
      end
    endfunction

    function bit drop_test(longint energy);
      return energy == 0 || energy < longint'({24'd0, settings.threshold});
    endfunction

    function void inner_of(int a, int b, output longint re, output longint im);
      re = 0;
      im = 0;
      for (int k = 0; k < 8; k++) begin
        re += longint'(register[a][2*k]) * register[b][2*k] + longint'(register[a][2*k+1]) * register[b][2*k+1];
        im += longint'(register[a][2*k]) * register[b][2*k+1] - longint'(register[a][2*k+1]) * register[b][2*k];
      end
    endfunction

    function void scale_of(int index, longint mantissa, int exponent);
      for (int p = 0; p < 16; p++)
        register[index][p] = int'(narrow(register[index][p] * mantissa, 14 - exponent, 16, saturated));
    endfunction

    function void axpy_of(int b, longint c_re, longint c_im, int a);
      longint a_re;
      longint a_im;
      for (int k = 0; k < 8; k++) begin
        a_re = register[a][2*k];
        a_im = register[a][2*k+1];
        register[b][2*k] = int'(narrow((longint'(register[b][2*k]) <<< 15) - (c_re * a_re - c_im * a_im),
                                       15, 16, saturated));
        register[b][2*k+1] = int'(narrow((longint'(register[b][2*k+1]) <<< 15) - (c_re * a_im + c_im * a_re),
                                         15, 16, saturated));
      end
    endfunction

    function void coef(longint ip_re, longint ip_im, longint mantissa, int exponent,
                       output longint c_re, output longint c_im);
      c_re = narrow(ip_re * mantissa, 29 - exponent, 16, saturated);
      c_im = narrow(ip_im * mantissa, 29 - exponent, 16, saturated);
    endfunction

    function void proj(longint ip_re, longint ip_im, output longint c_re, output longint c_im);
      c_re = narrow(ip_re, 15, 16, saturated);
      c_im = narrow(ip_im, 15, 16, saturated);
    endfunction

    // Modified Gram-Schmidt over registers first to first + 3
    function void sweep(int first, output longint energy [4], output logic [3:0] kept, output logic [3:0] flag);
      longint ip_re [4];
      longint ip_im [4];
      longint unused;
      longint mantissa;
      int     exponent;
      longint c_re;
      longint c_im;

      for (int i = 0; i < 4; i++) begin
        inner_of(first + i, first + i, energy[i], unused);
        for (int j = i + 1; j < 4; j++)
          inner_of(first + i, first + j, ip_re[j], ip_im[j]);
        flag[i] = energy[i] > ENERGY_ONE;
        kept[i] = !drop_test(energy[i]);
        mantissa = 0;
        exponent = 0;
        if (kept[i])
          rsqrt(energy[i], mantissa, exponent);
        scale_of(first + i, mantissa, exponent);
        for (int j = i + 1; j < 4; j++) begin
          coef(ip_re[j], ip_im[j], mantissa, exponent, c_re, c_im);
          axpy_of(first + j, c_re, c_im, first + i);
        end
      end
    endfunction

    function void evaluate();
      longint ip_re;
      longint ip_im;
      longint c_re;
      longint c_im;

      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 16; p++) begin
          register[i][p] = int'(part(foreign[i], p));
          register[4 + i][p] = int'(part(own[i], p));
        end
      end
      saturated = 1'b0;

      // FOREIGN SWEEP
      sweep(0, foreign_energy, foreign_kept, foreign_flag);
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < 16; p++)
          q[i][16*p +: 16] = register[i][p][15:0];
      end

      // PROJECTION
      for (int k = 4; k < 8; k++) begin
        for (int i = 0; i < 4; i++) begin
          inner_of(i, k, ip_re, ip_im);
          proj(ip_re, ip_im, c_re, c_im);
          axpy_of(k, c_re, c_im, i);
        end
      end

      // OWN SWEEP
      sweep(4, own_energy, own_kept, own_flag);
      for (int k = 0; k < 4; k++) begin
        scale_of(4 + k, longint'(settings.amplitude[k]), -1);
        for (int p = 0; p < 16; p++)
          w[k][16*p +: 16] = register[4 + k][p][15:0];
      end

      // STATUS WORD
      status = '0;
      status[11:0] = number;
      status[19:16] = foreign_mask;
      status[23:20] = own_mask;
      status[24] = end_of_sounding;
      status[25] = length_error;
      status[26] = saturated;
      status[31:28] = foreign_kept;
      status[35:32] = own_kept;
      status[39:36] = foreign_flag;
      status[43:40] = own_flag;
      status[47:44] = foreign_mask & ~foreign_kept;
      status[51:48] = own_mask & ~own_kept;
    endfunction

    // Status, then w0 word 0 to w3 word 1
    function logic [127:0] beat_data(int index);
      if (index == 0)
        return status;
      return w[(index - 1) / 2][128*((index - 1) % 2) +: 128];
    endfunction

    function bit beat_user(int index);
      return index == 0;
    endfunction

    function bit beat_last(int index);
      return index == 8;
    endfunction
  endclass

  // INGEST AND SCOREBOARD
  class nse_ref_model;
    config_t current;
    bit      discarding;   // after reset, up to and including the first TLAST
    bit      in_packet;
    bit      feedback;
    int      beats;
    int      length;
    int      slot_order [8];   // present vectors in stream order, 0-3 foreign and 4-7 own
    nse_tone pending;
    nse_tone expected [$];
    int      tones_received;

    function new();
      reset();
      tones_received = 0;
    endfunction

    function void reset();
      current = CONFIG_RESET;
      discarding = 1'b1;
      in_packet = 1'b0;
      feedback = 1'b0;
      beats = 0;
      length = 0;
      pending = null;
      expected.delete();
    endfunction

    // Every beat that s_axis transfers, in order
    function void accept_beat(logic [127:0] data, bit user, bit last);
      if (discarding) begin
        if (last)
          discarding = 1'b0;
        return;
      end

      if (!in_packet) begin
        beats = 1;
        feedback = !user;
        if (user) begin
          if (!data[63])
            current = '{amplitude: data[127:64], threshold: data[39:0]};
        end else begin
          start_tone(data);
        end
        in_packet = !last;
        if (last && feedback)
          finish_tone();
        return;
      end

      beats++;
      if (feedback && beats <= length)
        store_word(beats - 2, data);
      if (last) begin
        in_packet = 1'b0;
        if (feedback)
          finish_tone();
      end
    endfunction

    function void start_tone(logic [127:0] header);
      int count = 0;

      pending = new();
      pending.number = header[11:0];
      pending.foreign_mask = header[19:16];
      pending.own_mask = header[23:20];
      pending.end_of_sounding = header[24];
      pending.settings = current;
      for (int slot = 0; slot < 8; slot++) begin
        if (header[16 + slot]) begin
          slot_order[count] = slot;
          count++;
        end
      end
      length = 1 + 2 * count;
    endfunction

    function void store_word(int index, logic [127:0] data);
      int slot = slot_order[index / 2];
      int half = index % 2;

      if (slot < 4)
        pending.foreign[slot][128*half +: 128] = data;
      else
        pending.own[slot - 4][128*half +: 128] = data;
    endfunction

    function void finish_tone();
      pending.length_error = beats != length;
      pending.evaluate();
      expected.push_back(pending);
      pending = null;
      tones_received++;
    endfunction

    function bit busy();
      return in_packet || expected.size() != 0;
    endfunction
  endclass

endpackage
