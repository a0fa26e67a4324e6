// Solver core with the register file, multiply-accumulate lanes, reduction, normalization unit and sequencer.
module nse_solver #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // tone at the feedback read pointer
  input  logic         tone_valid,
  input  logic [11:0]  tone_number,
  input  logic [3:0]   tone_foreign_mask,
  input  logic [3:0]   tone_own_mask,
  input  logic         tone_end,
  input  logic         tone_length_error,
  input  logic [39:0]  tone_threshold,
  input  logic [63:0]  tone_amplitude,       // a_k in [16k+15:16k]
  output logic         tone_pop,
  output logic         feedback_read,
  output logic         feedback_read_own,    // 0 foreign SRAM, 1 own SRAM
  output logic [2:0]   feedback_read_word,   // vector v word h at 2v+h
  input  logic [127:0] feedback_read_data,

  // output buffer
  input  logic         result_ready,
  output logic         result_write,
  output logic [2:0]   result_word,          // w_k word h at 2k+h
  output logic [127:0] result_data,
  output logic         result_commit,
  output logic [43:0]  result_status
);

  localparam int ACCUMULATOR_WIDTH = 33 + $clog2(8 / LANES);
  localparam int REDUCTION_STAGES = $clog2(LANES);
  localparam int INNER_DELIVERY = 4 + REDUCTION_STAGES;   // last read to the coefficient or root input

  // SEQUENCER
  logic [39:0]          threshold;
  logic [63:0]          amplitude;
  logic [3:0]           read_address_a;
  logic [3:0]           read_address_b;
  logic                 read_half;
  logic                 write_enable;
  logic [3:0]           write_address;
  logic                 write_load;
  logic                 lane_active;
  logic                 lane_use_b;
  logic                 lane_add_b;
  logic                 lane_accumulate;
  logic                 lane_restart;
  logic                 lane_write;
  logic                 lane_saturated;
  logic                 inner_last_read;
  logic [4:0]           inner_tag;
  logic                 reduction_start;
  logic [4:0]           reduction_start_tag;
  logic                 broadcast_load;
  logic                 broadcast_axpy;
  logic                 broadcast_projection;
  logic                 broadcast_root;
  logic                 broadcast_store;
  logic [1:0]           broadcast_slot;
  logic [3:0]           projection_written;
  logic [3:1]           coefficient_written;
  logic                 root_written;
  logic                 energy_checked;
  logic [2:0]           energy_vector;
  logic                 energy_kept;
  logic                 energy_high;
  logic                 normalize_saturated;

  nse_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .tone_valid           (tone_valid),
    .tone_number          (tone_number),
    .tone_foreign_mask    (tone_foreign_mask),
    .tone_own_mask        (tone_own_mask),
    .tone_end             (tone_end),
    .tone_length_error    (tone_length_error),
    .tone_threshold       (tone_threshold),
    .tone_amplitude       (tone_amplitude),
    .tone_pop             (tone_pop),
    .feedback_read        (feedback_read),
    .feedback_read_own    (feedback_read_own),
    .feedback_read_word   (feedback_read_word),
    .result_ready         (result_ready),
    .result_write         (result_write),
    .result_word          (result_word),
    .result_commit        (result_commit),
    .result_status        (result_status),
    .threshold            (threshold),
    .amplitude            (amplitude),
    .read_address_a       (read_address_a),
    .read_address_b       (read_address_b),
    .read_half            (read_half),
    .write_enable         (write_enable),
    .write_address        (write_address),
    .write_load           (write_load),
    .lane_active          (lane_active),
    .lane_use_b           (lane_use_b),
    .lane_add_b           (lane_add_b),
    .lane_accumulate      (lane_accumulate),
    .lane_restart         (lane_restart),
    .lane_write           (lane_write),
    .lane_saturated       (lane_saturated),
    .inner_last_read      (inner_last_read),
    .inner_tag            (inner_tag),
    .reduction_start      (reduction_start),
    .reduction_tag        (reduction_start_tag),
    .broadcast_load       (broadcast_load),
    .broadcast_axpy       (broadcast_axpy),
    .broadcast_projection (broadcast_projection),
    .broadcast_root       (broadcast_root),
    .broadcast_store      (broadcast_store),
    .broadcast_slot       (broadcast_slot),
    .projection_written   (projection_written),
    .coefficient_written  (coefficient_written),
    .root_written         (root_written),
    .energy_checked       (energy_checked),
    .energy_vector        (energy_vector),
    .energy_kept          (energy_kept),
    .energy_high          (energy_high),
    .normalize_saturated  (normalize_saturated)
  );

  // REGISTER FILE
  logic [127:0] read_data_a;
  logic [127:0] read_data_b;
  logic [127:0] lane_data;

  nse_regfile u_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_address_a (read_address_a),
    .read_address_b (read_address_b),
    .read_data_a    (read_data_a),
    .read_data_b    (read_data_b),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_load     (write_load),
    .load_data      (feedback_read_data),
    .lane_data      (lane_data)
  );

  assign result_data = lane_data;

  // LANES
  logic signed [16:0]                          broadcast_u;
  logic signed [15:0]                          broadcast_v;
  logic [4:0]                                  broadcast_shift;
  logic [LANES-1:0][ACCUMULATOR_WIDTH-1:0]     accumulator_re;
  logic [LANES-1:0][ACCUMULATOR_WIDTH-1:0]     accumulator_im;
  logic [LANES-1:0]                            saturated;

  nse_lane #(
    .LANES (LANES)
  ) u_lane [LANES-1:0] (
    .clk             (clk),
    .scan_en         (scan_en),
    .active          (lane_active),
    .read_a          (read_data_a),
    .read_b          (read_data_b),
    .read_half       (read_half),
    .use_b           (lane_use_b),
    .add_b           (lane_add_b),
    .broadcast_u     (broadcast_u),
    .broadcast_v     (broadcast_v),
    .broadcast_shift (broadcast_shift),
    .accumulate      (lane_accumulate),
    .restart         (lane_restart),
    .accumulator_re  (accumulator_re),
    .accumulator_im  (accumulator_im),
    .result          (lane_data),
    .saturated       (saturated)
  );

  assign lane_saturated = |saturated;

  // REDUCTION
  logic                 reduction_valid;
  logic [4:0]           reduction_tag;
  logic signed [35:0]   total_re;
  logic signed [35:0]   total_im;
  logic [15:0]          projection_re;
  logic [15:0]          projection_im;
  logic                 projection_saturated;

  nse_reduction #(
    .LANES (LANES)
  ) u_reduction (
    .clk                  (clk),
    .rst                  (rst),
    .start                (reduction_start),
    .start_tag            (reduction_start_tag),
    .accumulator_re       (accumulator_re),
    .accumulator_im       (accumulator_im),
    .valid                (reduction_valid),
    .tag                  (reduction_tag),
    .total_re             (total_re),
    .total_im             (total_im),
    .projection_re        (projection_re),
    .projection_im        (projection_im),
    .projection_saturated (projection_saturated)
  );

  // NORMALIZATION
  nse_normalize u_normalize (
    .clk                  (clk),
    .rst                  (rst),
    .result_valid         (reduction_valid),
    .result_tag           (reduction_tag),
    .result_re            (total_re),
    .result_im            (total_im),
    .projection_re        (projection_re),
    .projection_im        (projection_im),
    .projection_saturated (projection_saturated),
    .threshold            (threshold),
    .amplitude            (amplitude),
    .broadcast_load       (broadcast_load),
    .broadcast_axpy       (broadcast_axpy),
    .broadcast_projection (broadcast_projection),
    .broadcast_root       (broadcast_root),
    .broadcast_store      (broadcast_store),
    .broadcast_slot       (broadcast_slot),
    .broadcast_u          (broadcast_u),
    .broadcast_v          (broadcast_v),
    .broadcast_shift      (broadcast_shift),
    .projection_written   (projection_written),
    .coefficient_written  (coefficient_written),
    .root_written         (root_written),
    .energy_checked       (energy_checked),
    .energy_vector        (energy_vector),
    .energy_kept          (energy_kept),
    .energy_high          (energy_high),
    .saturated            (normalize_saturated)
  );

  // CHECKS
  // A result enters its coefficient or root register INNER_DELIVERY cycles after the last read of its
  // inner product, and the dependent operation can read the register file in the next cycle.
  inner_product_in_time: assert property (@(posedge clk) disable iff (rst)
    reduction_valid |-> INNER_DELIVERY + 1 <= 9
                        && $past(inner_last_read, INNER_DELIVERY)
                        && $past(inner_tag, INNER_DELIVERY) == reduction_tag);

  // Load data returns three cycles after its request and must find the write port free.
  single_write: assert property (@(posedge clk) disable iff (rst)
    lane_write |-> !$past(feedback_read, 3));

endmodule
