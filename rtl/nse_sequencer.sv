// In-order issue of the fixed solve program, with its scoreboard, control pipeline and tone status.
module nse_sequencer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  // tone at the feedback read pointer
  input  logic                 tone_valid,
  input  logic [11:0]          tone_number,
  input  logic [3:0]           tone_foreign_mask,
  input  logic [3:0]           tone_own_mask,
  input  logic                 tone_end,
  input  logic                 tone_length_error,
  input  logic [39:0]          tone_threshold,
  input  logic [63:0]          tone_amplitude,
  output logic                 tone_pop,
  output logic                 feedback_read,
  output logic                 feedback_read_own,
  output logic [2:0]           feedback_read_word,

  // output buffer
  input  logic                 result_ready,
  output logic                 result_write,
  output logic [2:0]           result_word,
  output logic                 result_commit,
  output logic [43:0]          result_status,

  // configuration of the tone in work
  output logic [39:0]          threshold,
  output logic [63:0]          amplitude,

  // register file
  output logic [3:0]           read_address_a,
  output logic [3:0]           read_address_b,
  output logic                 read_half,
  output logic                 write_enable,
  output logic [3:0]           write_address,
  output logic                 write_load,

  // lanes
  output logic                 lane_active,
  output logic                 lane_use_b,
  output logic                 lane_add_b,
  output logic                 lane_accumulate,
  output logic                 lane_restart,
  output logic                 lane_write,            // lane results on the write port
  input  logic                 lane_saturated,

  // reduction
  output logic                 inner_last_read,       // last beat of an inner product in issue
  output logic [4:0]           inner_tag,
  output logic                 reduction_start,
  output logic [4:0]           reduction_tag,

  // normalization unit
  output logic                 broadcast_load,
  output logic                 broadcast_axpy,
  output logic                 broadcast_projection,
  output logic                 broadcast_root,
  output logic                 broadcast_store,
  output logic [1:0]           broadcast_slot,
  input  logic [3:0]           projection_written,
  input  logic [3:1]           coefficient_written,
  input  logic                 root_written,
  input  logic                 energy_checked,
  input  logic [2:0]           energy_vector,
  input  logic                 energy_kept,
  input  logic                 energy_high,
  input  logic                 normalize_saturated
);

  // PROGRAM
  typedef enum logic [2:0] {
    LOAD,        // vector of the tone at the read pointer, once it is valid
    PRELOAD,     // vector of the next tone, if it was found ready
    ENERGY,
    INNER,       // <a, b>
    SCALE,       // a by its reciprocal square root
    AXPY,        // b - c a
    STORE,       // a by its amplitude, to the output buffer
    COMMIT
  } opcode_t;

  typedef struct packed {
    opcode_t    opcode;
    logic [2:0] a;
    logic [2:0] b;
    logic       sample;   // decide here whether the next tone is preloaded
    logic       pop;      // pop the tone with the last beat
  } instruction_t;

  localparam logic [2:0] F0 = 3'd0;
  localparam logic [2:0] F1 = 3'd1;
  localparam logic [2:0] F2 = 3'd2;
  localparam logic [2:0] F3 = 3'd3;
  localparam logic [2:0] S0 = 3'd4;
  localparam logic [2:0] S1 = 3'd5;
  localparam logic [2:0] S2 = 3'd6;
  localparam logic [2:0] S3 = 3'd7;

  localparam logic [6:0] SOLVE_START = 7'd8;
  localparam logic [6:0] PROGRAM_END = 7'd92;

  function automatic instruction_t step(opcode_t opcode, logic [2:0] a, logic [2:0] b);
    return '{opcode: opcode, a: a, b: b, sample: 1'b0, pop: 1'b0};
  endfunction

  function automatic instruction_t load(opcode_t opcode, logic [2:0] vector, logic sample, logic pop);
    return '{opcode: opcode, a: vector, b: vector, sample: sample, pop: pop};
  endfunction

  // The order lets every energy, root, scale and axpy of a sweep follow as soon as its operands are
  // written, and fills the wait for each root with inner products, projections and preloads.
  function automatic instruction_t program_step(logic [6:0] address);
    case (address)
      // tone that was not preloaded
      7'd0:  program_step = load(LOAD, F0, 1'b0, 1'b0);
      7'd1:  program_step = load(LOAD, F1, 1'b0, 1'b0);
      7'd2:  program_step = load(LOAD, F2, 1'b0, 1'b0);
      7'd3:  program_step = load(LOAD, F3, 1'b0, 1'b0);
      7'd4:  program_step = load(LOAD, S0, 1'b0, 1'b0);
      7'd5:  program_step = load(LOAD, S1, 1'b0, 1'b0);
      7'd6:  program_step = load(LOAD, S2, 1'b0, 1'b0);
      7'd7:  program_step = load(LOAD, S3, 1'b0, 1'b1);

      // foreign sweep with the projections interleaved
      7'd8:  program_step = step(ENERGY, F0, F0);
      7'd9:  program_step = step(INNER, F0, F1);
      7'd10: program_step = step(INNER, F0, F2);
      7'd11: program_step = step(INNER, F0, F3);
      7'd12: program_step = step(SCALE, F0, F0);
      7'd13: program_step = step(AXPY, F0, F1);
      7'd14: program_step = step(AXPY, F0, F2);
      7'd15: program_step = step(ENERGY, F1, F1);
      7'd16: program_step = step(AXPY, F0, F3);
      7'd17: program_step = step(INNER, F1, F2);
      7'd18: program_step = step(INNER, F1, F3);
      7'd19: program_step = step(INNER, F0, S0);
      7'd20: program_step = step(INNER, F0, S1);
      7'd21: program_step = step(INNER, F0, S2);
      7'd22: program_step = step(INNER, F0, S3);
      7'd23: program_step = step(AXPY, F0, S0);
      7'd24: program_step = step(AXPY, F0, S1);
      7'd25: program_step = step(SCALE, F1, F1);
      7'd26: program_step = step(AXPY, F0, S2);
      7'd27: program_step = step(AXPY, F1, F2);
      7'd28: program_step = step(AXPY, F1, F3);
      7'd29: program_step = step(ENERGY, F2, F2);
      7'd30: program_step = step(INNER, F2, F3);
      7'd31: program_step = step(INNER, F1, S0);
      7'd32: program_step = step(AXPY, F0, S3);
      7'd33: program_step = step(INNER, F1, S1);
      7'd34: program_step = step(INNER, F1, S2);
      7'd35: program_step = step(AXPY, F1, S0);
      7'd36: program_step = step(INNER, F1, S3);
      7'd37: program_step = step(AXPY, F1, S1);
      7'd38: program_step = step(AXPY, F1, S2);
      7'd39: program_step = step(SCALE, F2, F2);
      7'd40: program_step = step(AXPY, F1, S3);
      7'd41: program_step = step(AXPY, F2, F3);
      7'd42: program_step = step(INNER, F2, S0);
      7'd43: program_step = step(ENERGY, F3, F3);
      7'd44: program_step = step(INNER, F2, S1);
      7'd45: program_step = step(INNER, F2, S2);
      7'd46: program_step = step(AXPY, F2, S0);
      7'd47: program_step = step(INNER, F2, S3);
      7'd48: program_step = step(AXPY, F2, S1);
      7'd49: program_step = step(AXPY, F2, S2);
      7'd50: program_step = step(AXPY, F2, S3);
      7'd51: program_step = step(SCALE, F3, F3);
      7'd52: program_step = step(INNER, F3, S0);
      7'd53: program_step = step(INNER, F3, S1);
      7'd54: program_step = step(INNER, F3, S2);
      7'd55: program_step = step(INNER, F3, S3);
      7'd56: program_step = step(AXPY, F3, S0);
      7'd57: program_step = step(AXPY, F3, S1);

      // own sweep, with the foreign words of the next tone loaded once the foreign set is dead
      7'd58: program_step = step(ENERGY, S0, S0);
      7'd59: program_step = step(AXPY, F3, S2);
      7'd60: program_step = step(AXPY, F3, S3);
      7'd61: program_step = step(INNER, S0, S1);
      7'd62: program_step = step(INNER, S0, S2);
      7'd63: program_step = step(INNER, S0, S3);
      7'd64: program_step = load(PRELOAD, F0, 1'b1, 1'b0);
      7'd65: program_step = load(PRELOAD, F1, 1'b0, 1'b0);
      7'd66: program_step = load(PRELOAD, F2, 1'b0, 1'b0);
      7'd67: program_step = load(PRELOAD, F3, 1'b0, 1'b0);
      7'd68: program_step = step(SCALE, S0, S0);
      7'd69: program_step = step(AXPY, S0, S1);
      7'd70: program_step = step(AXPY, S0, S2);
      7'd71: program_step = step(ENERGY, S1, S1);
      7'd72: program_step = step(AXPY, S0, S3);
      7'd73: program_step = step(INNER, S1, S2);
      7'd74: program_step = step(INNER, S1, S3);
      7'd75: program_step = step(STORE, S0, S0);
      7'd76: program_step = step(SCALE, S1, S1);
      7'd77: program_step = step(AXPY, S1, S2);
      7'd78: program_step = step(AXPY, S1, S3);
      7'd79: program_step = step(ENERGY, S2, S2);
      7'd80: program_step = step(INNER, S2, S3);
      7'd81: program_step = step(STORE, S1, S1);
      7'd82: program_step = step(SCALE, S2, S2);
      7'd83: program_step = step(AXPY, S2, S3);
      7'd84: program_step = step(STORE, S2, S2);
      7'd85: program_step = step(ENERGY, S3, S3);
      7'd86: program_step = step(SCALE, S3, S3);
      7'd87: program_step = step(STORE, S3, S3);

      // own words of the next tone, after the last store
      7'd88: program_step = load(PRELOAD, S0, 1'b0, 1'b0);
      7'd89: program_step = load(PRELOAD, S1, 1'b0, 1'b0);
      7'd90: program_step = load(PRELOAD, S2, 1'b0, 1'b0);
      7'd91: program_step = step(COMMIT, F0, F0);
      7'd92: program_step = load(PRELOAD, S3, 1'b0, 1'b1);
      default: program_step = step(COMMIT, F0, F0);
    endcase
  endfunction

  // CONTROL PIPELINE
  // The issue register drives the register-file read. Stages 1 and 2 multiply and sum, stage 3
  // accumulates or narrows and stage 4 writes. A load requests its word at stage 1, so the word returns
  // at stage 4 like the result of every other writer.
  logic       issue_lane;
  logic       issue_load;
  logic [3:0] issue_read_a;
  logic [3:0] issue_read_b;
  logic       issue_use_b;
  logic       issue_add_b;
  logic       issue_accumulate;
  logic       issue_last;
  logic       issue_update;
  logic       issue_write;
  logic       issue_store;
  logic [3:0] issue_word;
  logic [1:0] issue_kind;               // projection and sweep bits, an energy when neither is set
  logic       issue_pop;
  logic       issue_broadcast;
  logic       issue_projection;
  logic       issue_root;
  logic       issue_amplitude;

  logic       stage1_lane;
  logic       stage1_load;
  logic       stage1_accumulate;
  logic       stage1_last;
  logic       stage1_update;
  logic       stage1_write;
  logic       stage1_store;
  logic [3:0] stage1_word;
  logic [4:0] stage1_tag;
  logic       stage1_pop;

  logic       stage2_lane;
  logic       stage2_load;
  logic       stage2_accumulate;
  logic       stage2_last;
  logic       stage2_update;
  logic       stage2_write;
  logic       stage2_store;
  logic [3:0] stage2_word;
  logic [4:0] stage2_tag;

  logic       stage3_lane;
  logic       stage3_load;
  logic       stage3_accumulate;
  logic       stage3_last;
  logic       stage3_update;
  logic       stage3_write;
  logic       stage3_store;
  logic [3:0] stage3_word;
  logic [4:0] stage3_tag;

  logic       stage4_load;
  logic       stage4_accumulate;
  logic       stage4_last;
  logic       stage4_update;
  logic       stage4_write;
  logic       stage4_store;
  logic [3:0] stage4_word;
  logic [4:0] stage4_tag;

  // DECISION
  localparam int BEAT_WIDTH = LANES == 4 ? 1 : 2;

  logic [6:0]            pc;
  instruction_t          instruction;
  logic [BEAT_WIDTH-1:0] beat;
  logic         next_ready;               // the next tone is preloaded
  logic         result_granted;           // the output buffer took this tone
  logic [15:0]  word_pending;             // issued writes that have not passed stage 3
  logic [3:0]   projection_pending;
  logic [3:1]   coefficient_pending;
  logic         root_pending;

  opcode_t      opcode;
  logic [2:0]   vector_a;
  logic [2:0]   vector_b;
  logic         vector_op;
  logic         load_op;
  logic         first_beat;
  logic         last_beat;
  logic         word_index;
  logic [3:0]   word_a;
  logic [3:0]   word_b;
  logic         cross_sets;               // a foreign and an own vector, so a projection
  logic         hazard;
  logic         coefficient_ready;
  logic         preload_go;
  logic         store_in_flight;
  logic         ready;
  logic         skip;
  logic         issue;
  logic         advance;
  logic [6:0]   pc_next;
  logic         write_beat;

  assign opcode = instruction.opcode;
  assign vector_a = instruction.a;
  assign vector_b = instruction.b;
  assign vector_op = opcode inside {ENERGY, INNER, SCALE, AXPY, STORE};
  assign load_op = opcode inside {LOAD, PRELOAD};
  assign first_beat = beat == '0;

  // At four lanes an operation has two beats, so the first beat of an inner product is the one that is
  // not its last.
  if (LANES == 4) begin : gen_four_lanes
    assign last_beat = beat[0];
    assign word_index = beat[0];
    assign write_beat = 1'b1;
    assign read_half = 1'b0;
    assign lane_restart = !stage3_last;
  end else begin : gen_two_lanes
    logic issue_half;
    logic issue_restart;
    logic stage1_restart;
    logic stage2_restart;
    logic stage3_restart;

    always_ff @(posedge clk) begin
      issue_half <= beat[0];
      issue_restart <= first_beat;
      stage1_restart <= issue_restart;
      stage2_restart <= stage1_restart;
      stage3_restart <= stage2_restart;
    end

    assign read_half = issue_half;
    assign lane_restart = stage3_restart;

    assign last_beat = load_op ? beat[0] : &beat;
    assign word_index = load_op ? beat[0] : beat[BEAT_WIDTH-1];
    assign write_beat = load_op || beat[0];
  end

  assign word_a = {vector_a, word_index};
  assign word_b = {vector_b, word_index};
  assign cross_sets = vector_a[2] != vector_b[2];

  assign hazard = word_pending[word_a] || word_pending[word_b];

  always_comb begin
    case (vector_b[1:0])
      2'd1:    coefficient_ready = !coefficient_pending[1] || coefficient_written[1];
      2'd2:    coefficient_ready = !coefficient_pending[2] || coefficient_written[2];
      default: coefficient_ready = !coefficient_pending[3] || coefficient_written[3];
    endcase
    if (cross_sets)
      coefficient_ready = !projection_pending[vector_b[1:0]] || projection_written[vector_b[1:0]];
  end

  assign preload_go = (instruction.sample && first_beat) ? tone_valid : next_ready;

  assign store_in_flight = issue_store || stage1_store || stage2_store || stage3_store || stage4_store;

  always_comb begin
    ready = 1'b0;
    skip = 1'b0;
    case (opcode)
      LOAD:    ready = !hazard && (!first_beat || tone_valid);
      PRELOAD: begin
        ready = !hazard && preload_go;
        skip = !preload_go;
      end
      ENERGY:  ready = !hazard && (!first_beat || (!root_pending && coefficient_pending == '0));
      INNER:   ready = !hazard;
      SCALE:   ready = !hazard && (!first_beat || !root_pending || root_written);
      AXPY:    ready = !hazard && (!first_beat || coefficient_ready);
      STORE:   ready = !hazard && (!first_beat || result_granted || result_ready);
      COMMIT:  skip = !store_in_flight;
    endcase
  end

  assign issue = ready;
  assign advance = skip || (ready && last_beat);
  assign pc_next = pc == PROGRAM_END ? (next_ready ? SOLVE_START : '0) : pc + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      pc <= '0;
      instruction <= program_step('0);
      beat <= '0;
    end else if (advance) begin
      pc <= pc_next;
      instruction <= program_step(pc_next);
      beat <= '0;
    end else if (issue) begin
      beat <= beat + 1'b1;
    end
  end

  // SCOREBOARD
  logic [15:0] pending_set;
  logic [15:0] pending_clear;
  logic        writes_word;
  logic [3:0]  target_word;

  assign writes_word = issue && write_beat && (load_op || opcode inside {SCALE, AXPY});
  assign target_word = opcode == AXPY ? word_b : word_a;
  assign pending_set = writes_word ? 16'(1) << target_word : '0;
  assign pending_clear = stage3_write ? 16'(1) << stage3_word : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_pending <= '0;
      projection_pending <= '0;
      coefficient_pending <= '0;
      root_pending <= 1'b0;
      next_ready <= 1'b0;
      result_granted <= 1'b0;
    end else begin
      word_pending <= (word_pending & ~pending_clear) | pending_set;

      for (int slot = 0; slot < 4; slot++) begin
        if (issue && first_beat && opcode == INNER && cross_sets && vector_b[1:0] == 2'(slot))
          projection_pending[slot] <= 1'b1;
        else if (projection_written[slot])
          projection_pending[slot] <= 1'b0;
      end

      for (int slot = 1; slot < 4; slot++) begin
        if (issue && first_beat && opcode == INNER && !cross_sets && vector_b[1:0] == 2'(slot))
          coefficient_pending[slot] <= 1'b1;
        else if (coefficient_written[slot])
          coefficient_pending[slot] <= 1'b0;
      end

      if (issue && first_beat && opcode == ENERGY)
        root_pending <= 1'b1;
      else if (root_written)
        root_pending <= 1'b0;

      if (opcode == PRELOAD && instruction.sample && first_beat)
        next_ready <= tone_valid;

      if (issue && first_beat && opcode == STORE)
        result_granted <= 1'b1;
      else if (opcode == COMMIT && skip)
        result_granted <= 1'b0;
    end
  end

  // ISSUE
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_lane <= 1'b0;
      issue_load <= 1'b0;
      issue_accumulate <= 1'b0;
      issue_update <= 1'b0;
      issue_write <= 1'b0;
      issue_store <= 1'b0;
      issue_pop <= 1'b0;
      issue_broadcast <= 1'b0;
    end else begin
      issue_lane <= issue && vector_op;
      issue_load <= issue && load_op;
      issue_accumulate <= issue && opcode inside {ENERGY, INNER};
      issue_update <= issue && opcode inside {SCALE, AXPY, STORE};
      issue_write <= writes_word;
      issue_store <= issue && write_beat && opcode == STORE;
      issue_pop <= issue && last_beat && instruction.pop;
      issue_broadcast <= issue && first_beat && vector_op;
    end
  end

  always_ff @(posedge clk) begin
    issue_read_a <= word_a;
    issue_read_b <= word_b;
    issue_use_b <= opcode inside {ENERGY, INNER};
    issue_add_b <= opcode == AXPY;
    issue_last <= last_beat;
    issue_word <= target_word;
    issue_kind <= {opcode == INNER && cross_sets, opcode == INNER && !cross_sets};
    issue_projection <= cross_sets;
    issue_root <= opcode == SCALE;
    issue_amplitude <= opcode == STORE;
  end

  // STAGES 1 TO 4
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_lane <= 1'b0;
      stage1_load <= 1'b0;
      stage1_accumulate <= 1'b0;
      stage1_update <= 1'b0;
      stage1_write <= 1'b0;
      stage1_store <= 1'b0;
      stage1_pop <= 1'b0;
      stage2_lane <= 1'b0;
      stage2_load <= 1'b0;
      stage2_accumulate <= 1'b0;
      stage2_update <= 1'b0;
      stage2_write <= 1'b0;
      stage2_store <= 1'b0;
      stage3_lane <= 1'b0;
      stage3_load <= 1'b0;
      stage3_accumulate <= 1'b0;
      stage3_update <= 1'b0;
      stage3_write <= 1'b0;
      stage3_store <= 1'b0;
      stage4_load <= 1'b0;
      stage4_accumulate <= 1'b0;
      stage4_update <= 1'b0;
      stage4_write <= 1'b0;
      stage4_store <= 1'b0;
    end else begin
      stage1_lane <= issue_lane;
      stage1_load <= issue_load;
      stage1_accumulate <= issue_accumulate;
      stage1_update <= issue_update;
      stage1_write <= issue_write;
      stage1_store <= issue_store;
      stage1_pop <= issue_pop;
      stage2_lane <= stage1_lane;
      stage2_load <= stage1_load;
      stage2_accumulate <= stage1_accumulate;
      stage2_update <= stage1_update;
      stage2_write <= stage1_write;
      stage2_store <= stage1_store;
      stage3_lane <= stage2_lane;
      stage3_load <= stage2_load;
      stage3_accumulate <= stage2_accumulate;
      stage3_update <= stage2_update;
      stage3_write <= stage2_write;
      stage3_store <= stage2_store;
      stage4_load <= stage3_load;
      stage4_accumulate <= stage3_accumulate;
      stage4_update <= stage3_update;
      stage4_write <= stage3_write;
      stage4_store <= stage3_store;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= issue_last;
    stage1_word <= issue_word;
    stage1_tag <= inner_tag;
    stage2_last <= stage1_last;
    stage2_word <= stage1_word;
    stage2_tag <= stage1_tag;
    stage3_last <= stage2_last;
    stage3_word <= stage2_word;
    stage3_tag <= stage2_tag;
    stage4_last <= stage3_last;
    stage4_word <= stage3_word;
    stage4_tag <= stage3_tag;
  end

  // OUTPUTS TO THE DATAPATH
  assign read_address_a = issue_read_a;
  assign read_address_b = issue_read_b;
  assign lane_active = issue_lane || stage1_lane || stage2_lane || stage3_lane;
  assign lane_use_b = issue_use_b;
  assign lane_add_b = issue_add_b;
  assign lane_accumulate = stage3_accumulate;

  assign write_enable = stage4_write;
  assign write_address = stage4_word;
  assign write_load = stage4_load;
  assign lane_write = stage4_write && !stage4_load;

  assign inner_last_read = issue_accumulate && issue_last;
  assign inner_tag = {issue_kind, issue_read_b[3:1]};
  assign reduction_start = stage4_accumulate && stage4_last;
  assign reduction_tag = stage4_tag;

  assign broadcast_load = issue_broadcast;
  assign broadcast_axpy = issue_add_b;
  assign broadcast_projection = issue_projection;
  assign broadcast_root = issue_root;
  assign broadcast_store = issue_amplitude;
  assign broadcast_slot = issue_read_b[2:1];

  assign feedback_read = stage1_load;
  assign feedback_read_own = stage1_word[3];
  assign feedback_read_word = stage1_word[2:0];
  assign tone_pop = stage1_pop;

  assign result_write = stage4_store;
  assign result_word = stage4_word[2:0];

  // TONE INFORMATION
  // Latched in the cycle of the pop, while the read pointer still names the tone.
  logic [11:0] tone_number_held;
  logic [3:0]  foreign_mask_held;
  logic [3:0]  own_mask_held;
  logic        end_held;
  logic        length_error_held;

  always_ff @(posedge clk) begin
    if (stage1_pop) begin
      tone_number_held <= tone_number;
      foreign_mask_held <= tone_foreign_mask;
      own_mask_held <= tone_own_mask;
      end_held <= tone_end;
      length_error_held <= tone_length_error;
      threshold <= tone_threshold;
      amplitude <= tone_amplitude;
    end
  end

  // STATUS
  logic [7:0] kept;
  logic [7:0] high_energy;
  logic       saturated;

  always_ff @(posedge clk) begin
    if (rst || result_commit) begin
      kept <= '0;
      high_energy <= '0;
      saturated <= 1'b0;
    end else begin
      if (energy_checked) begin
        kept[energy_vector] <= energy_kept;
        high_energy[energy_vector] <= energy_high;
      end
      if ((stage4_update && lane_saturated) || normalize_saturated)
        saturated <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      result_commit <= 1'b0;
    else
      result_commit <= opcode == COMMIT && skip;
  end

  assign result_status = {high_energy, kept, 1'b0, saturated, length_error_held, end_held,
                          own_mask_held, foreign_mask_held, 4'd0, tone_number_held};

endmodule
