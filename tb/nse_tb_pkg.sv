// Stimulus, packet and geometry functions for the Hawthorn-NSE testbench.
package nse_tb_pkg;

  import nse_ref_model_pkg::*;

  typedef class nse_check;

  // RANDOM SOURCE
  // The bench keeps its own generator so that its stimulus does not depend on how the simulator seeds $urandom.
  class nse_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      repeat (4)
        void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_f491_4f6c_dd1d;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function real uniform();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction

    function logic [127:0] word();
      return {next(), next()};
    endfunction

    // Random direction at the given norm, kept at or below an energy of 1.0 when the norm is 1 or less
    function vector_t vector(real norm);
      real values [16];
      real scaled [16];
      real sum = 0.0;
      real target = norm;
      vector_t result;

      for (int index = 0; index < 16; index++) begin
        values[index] = 2.0 * uniform() - 1.0;
        sum += values[index] * values[index];
      end
      for (int attempt = 0; attempt < 8; attempt++) begin
        for (int index = 0; index < 16; index++)
          scaled[index] = values[index] * target / $sqrt(sum);
        result = nse_check::quantize(scaled);
        if (norm > 1.0 || nse_check::energy_value(result) <= 1.0)
          return result;
        target = target * 0.9999;
      end
      return result;
    endfunction

    // Unit-norm columns, as a sounding delivers them
    function vector_t unit_vector();
      return vector(1.0 - uniform() * 0.001);
    endfunction

    // Random complex mix of the first count base vectors at the given norm, plus a residual of norm noise
    function vector_t mix_vector(vector_t base [4], int count, real norm, real noise);
      real values [16];
      real sum = 0.0;
      real c_re;
      real c_im;
      vector_t extra;

      for (int index = 0; index < 16; index++)
        values[index] = 0.0;
      for (int i = 0; i < count; i++) begin
        c_re = 2.0 * uniform() - 1.0;
        c_im = 2.0 * uniform() - 1.0;
        for (int k = 0; k < 8; k++) begin
          values[2*k] += c_re * nse_check::part_value(base[i], 2*k) - c_im * nse_check::part_value(base[i], 2*k+1);
          values[2*k+1] += c_re * nse_check::part_value(base[i], 2*k+1) + c_im * nse_check::part_value(base[i], 2*k);
        end
      end
      for (int index = 0; index < 16; index++)
        sum += values[index] * values[index];
      if (sum > 0.0) begin
        for (int index = 0; index < 16; index++)
          values[index] = values[index] * norm / $sqrt(sum);
      end
      if (noise > 0.0) begin
        extra = vector(noise);
        for (int index = 0; index < 16; index++)
          values[index] += nse_check::part_value(extra, index);
      end
      return nse_check::quantize(values);
    endfunction
  endclass

  // PACKETS
  typedef struct {
    logic [127:0] data;
    bit           user;
    bit           last;
    int           delay;   // idle cycles before the beat is offered
  } beat_t;

  typedef beat_t packet_t [$];

  function automatic logic [127:0] header_word(nse_random rng, int number, logic [3:0] foreign_mask,
                                               logic [3:0] own_mask, bit end_of_sounding, bit noise);
    logic [127:0] word = noise ? rng.word() : '0;
    word[11:0] = number[11:0];
    word[19:16] = foreign_mask;
    word[23:20] = own_mask;
    word[24] = end_of_sounding;
    return word;
  endfunction

  function automatic logic [127:0] config_word(nse_random rng, logic [39:0] threshold, logic [3:0][15:0] amplitude,
                                               bit noop, bit noise);
    logic [127:0] word = noise ? rng.word() : '0;
    word[39:0] = threshold;
    word[63] = noop;
    word[127:64] = amplitude;
    return word;
  endfunction

  // CHECKS
  class nse_check;
    static function real part_value(vector_t v, int index);
      return real'(part(v, index)) / 32768.0;
    endfunction

    static function real energy_value(vector_t v);
      longint re;
      longint im;
      inner(v, v, re, im);
      return real'(re) / 1073741824.0;
    endfunction

    static function vector_t quantize(real values [16]);
      vector_t result;
      longint rounded;

      for (int index = 0; index < 16; index++) begin
        rounded = longint'(values[index] * 32768.0);
        if (rounded > 32767)
          rounded = 32767;
        if (rounded < -32768)
          rounded = -32768;
        result[16*index +: 16] = rounded[15:0];
      end
      return result;
    endfunction

    // GEOMETRY
    static function real correlation(vector_t a, vector_t b);
      longint re;
      longint im;
      longint a_energy;
      longint b_energy;
      longint unused;

      inner(a, b, re, im);
      inner(a, a, a_energy, unused);
      inner(b, b, b_energy, unused);
      if (a_energy == 0 || b_energy == 0)
        return 0.0;
      return $sqrt((real'(re) * real'(re) + real'(im) * real'(im)) / (real'(a_energy) * real'(b_energy)));
    endfunction

    // The leak of an output into a kept foreign direction, against rounding error of GEOMETRY_LSB in Q1.15 scaled
    // up by the weakest kept foreign and own residuals (each normalization divides the error by a norm), plus the
    // error relative to the output's own norm.
    static const real GEOMETRY_LSB = 64.0;   // twice the 35 LSB that 13 rounded steps of 2.7 LSB can add

    static function real geometry_bound(nse_tone tone, int k);
      real foreign_norm = 1.0;
      real own_norm = 1.0;
      real output_norm = $sqrt(energy_value(tone.w[k]));

      for (int i = 0; i < 4; i++) begin
        if (tone.foreign_kept[i])
          foreign_norm = foreign_norm < $sqrt(real'(tone.foreign_energy[i]) / 1073741824.0)
                       ? foreign_norm : $sqrt(real'(tone.foreign_energy[i]) / 1073741824.0);
      end
      for (int j = 0; j <= k; j++) begin
        if (tone.own_kept[j])
          own_norm = own_norm < $sqrt(real'(tone.own_energy[j]) / 1073741824.0)
                   ? own_norm : $sqrt(real'(tone.own_energy[j]) / 1073741824.0);
      end
      return GEOMETRY_LSB / 32768.0 * (1.0 / (foreign_norm * own_norm) + 1.0 / output_norm);
    endfunction

    // MODEL SELF-CHECK
    // The seed table against its formula, and the reciprocal square root against 1/sqrt within 1e-4
    static function int check_model(int samples);
      int failures = 0;
      real centre;
      longint energy;
      longint mantissa;
      int exponent;
      real value;
      real exact;
      nse_random rng = new(64'd7);

      for (int parity = 0; parity < 2; parity++) begin
        for (int index = 0; index < 32; index++) begin
          centre = (0.5 + (real'(index) + 0.5) / 64.0) / (parity ? 2.0 : 1.0);
          if (SEED[parity][index] != int'(16384.0 / $sqrt(centre))) begin
            $display("MODEL seed table entry %0d/%0d is %0d", parity, index, SEED[parity][index]);
            failures++;
          end
        end
      end

      for (int sample = 0; sample < samples; sample++) begin
        energy = longint'(rng.next() >> (24 + rng.below(40)));
        if (energy == 0)
          energy = 1;
        energy = energy & ((64'sd1 <<< 40) - 1);
        rsqrt(energy, mantissa, exponent);
        value = real'(mantissa) * (2.0 ** (exponent - 14));
        exact = 1.0 / $sqrt(real'(energy) / 1073741824.0);
        if (value / exact - 1.0 > 1.0e-4 || value / exact - 1.0 < -1.0e-4) begin
          $display("MODEL rsqrt of %0d gives %0d * 2^%0d, off by %e", energy, mantissa, exponent, value / exact - 1.0);
          failures++;
        end
      end
      return failures;
    endfunction
  endclass

endpackage
