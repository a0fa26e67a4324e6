// Complex multiply-accumulate lane for one element of every register-file word.
module nse_lane #(
  parameter int LANES = 2,
  localparam int SLICE = 128 / LANES,                  // register-file bits owned by the lane
  localparam int ACCUMULATOR_WIDTH = 33 + $clog2(8 / LANES)
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                active,         // a lane beat is in issue or stages 1 to 3

  // register-file read at issue
  input  logic [SLICE-1:0]                    read_a,
  input  logic [SLICE-1:0]                    read_b,
  input  logic                                read_half,      // element 2L+1 at two lanes
  input  logic                                use_b,          // port B is the second factor (inner product)
  input  logic                                add_b,          // port B is added, scaled by 2^15 (axpy)

  // broadcast of the operation, in stage 1
  input  logic signed [16:0]                  broadcast_u,
  input  logic signed [15:0]                  broadcast_v,
  input  logic [4:0]                          broadcast_shift,

  // accumulate or narrow, in stage 3
  input  logic                                accumulate,
  input  logic                                restart,        // first beat of an inner product

  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_re,
  output logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_im,  // negated imaginary part
  output logic [SLICE-1:0]                    result,
  output logic                                saturated
);

  logic lane_clk;

  nse_clock_gate u_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // READ
  // Port B is masked here into the second factor of an inner product or the addend of an axpy, and the
  // broadcast is zero during an inner product, so stage 1 multiplies straight from registers.
  logic [31:0] element_a;
  logic [31:0] element_b;

  assign element_a = (LANES == 2 && read_half) ? read_a[SLICE-1 -: 32] : read_a[31:0];
  assign element_b = (LANES == 2 && read_half) ? read_b[SLICE-1 -: 32] : read_b[31:0];

  logic [31:0] operand_a;
  logic [31:0] factor_b;
  logic [31:0] addend_b;
  logic        stage1_scale;

  always_ff @(posedge lane_clk) begin
    operand_a <= element_a;
    factor_b <= use_b ? element_b : '0;
    addend_b <= add_b ? element_b : '0;
    stage1_scale <= !use_b && !add_b;
  end

  // MULTIPLY
  // The second factors are U = b.I and V = b.Q for an inner product, U = -c.I and V = c.Q for an
  // axpy, and U = Y and V = 0 for a scale, so the sum stage below is the same for every operation.
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [16:0] factor_u;
  logic signed [15:0] factor_v;
  logic signed [15:0] addend_i;
  logic signed [15:0] addend_q;
  logic signed [31:0] product_re_next;
  logic signed [31:0] product_im_next;
  logic signed [31:0] cross_re_next;
  logic signed [31:0] cross_im_next;

  assign a_i = operand_a[15:0];
  assign a_q = operand_a[31:16];
  assign factor_u = 17'(signed'(factor_b[15:0])) | broadcast_u;
  assign factor_v = factor_b[31:16] | broadcast_v;
  assign addend_i = addend_b[15:0];
  assign addend_q = addend_b[31:16];

  assign product_re_next = a_i * factor_u + (32'(addend_i) <<< 15);
  assign product_im_next = a_q * factor_u + (32'(addend_q) <<< 15);
  assign cross_re_next = a_q * factor_v;
  assign cross_im_next = a_i * factor_v;

  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [31:0] cross_re;
  logic signed [31:0] cross_im;
  logic               stage2_scale;
  logic [4:0]         stage2_shift;

  always_ff @(posedge lane_clk) begin
    product_re <= product_re_next;
    product_im <= product_im_next;
    cross_re <= cross_re_next;
    cross_im <= cross_im_next;
    stage2_scale <= stage1_scale;
    stage2_shift <= broadcast_shift;
  end

  // SUM
  // A scale has no second product, so its product is shifted here and only rounded in stage 3.
  function automatic logic [34:0] shift_product(logic signed [31:0] value, logic [4:0] amount);
    logic signed [33:0] moved;
    logic [31:0]        below_round;

    moved = {value[31], value, 1'b0};
    moved = moved >>> amount;
    below_round = ~({32{1'b1}} << amount) >> 1;
    return {moved[33:1], moved[0], |(value & below_round)};
  endfunction

  logic [34:0]        shifted_re;
  logic [34:0]        shifted_im;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  logic               round_re;
  logic               round_im;
  logic               sticky_re;
  logic               sticky_im;
  logic               stage3_scale;

  assign shifted_re = shift_product(product_re, stage2_shift);
  assign shifted_im = shift_product(product_im, stage2_shift);

  always_ff @(posedge lane_clk) begin
    if (stage2_scale) begin
      sum_re <= shifted_re[34:2];
      sum_im <= shifted_im[34:2];
    end else begin
      sum_re <= 33'(product_re) + 33'(cross_re);
      sum_im <= 33'(product_im) - 33'(cross_im);
    end
    round_re <= shifted_re[1];
    round_im <= shifted_im[1];
    sticky_re <= shifted_re[0];
    sticky_im <= shifted_im[0];
    stage3_scale <= stage2_scale;
  end

  // ACCUMULATE
  always_ff @(posedge lane_clk) begin
    if (accumulate) begin
      if (restart) begin
        accumulator_re <= ACCUMULATOR_WIDTH'(sum_re);
        accumulator_im <= ACCUMULATOR_WIDTH'(sum_im);
      end else begin
        accumulator_re <= accumulator_re + ACCUMULATOR_WIDTH'(sum_re);
        accumulator_im <= accumulator_im + ACCUMULATOR_WIDTH'(sum_im);
      end
    end
  end

  // NARROW
  // Round to nearest even and saturate to Q1.15. An axpy is shifted by 15 here, a scale comes shifted.
  function automatic logic [16:0] narrow_part(logic signed [32:0] value, logic round, logic sticky,
                                              logic scaled);
    logic signed [32:0] quotient;
    logic               increment;
    logic               over;
    logic               under;

    if (scaled) begin
      quotient = value;
      increment = round & (sticky | quotient[0]);
    end else begin
      quotient = value >>> 15;
      increment = value[14] & ((|value[13:0]) | quotient[0]);
    end
    over = (quotient > 33'sd32767) || (quotient == 33'sd32767 && increment);
    under = quotient < -33'sd32769 || (quotient == -33'sd32769 && !increment);
    if (over)
      return {1'b1, 16'h7fff};
    if (under)
      return {1'b1, 16'h8000};
    return {1'b0, quotient[15:0] + 16'(increment)};
  endfunction

  logic [16:0] narrowed_i;
  logic [16:0] narrowed_q;

  assign narrowed_i = narrow_part(sum_re, round_re, sticky_re, stage3_scale);
  assign narrowed_q = narrow_part(sum_im, round_im, sticky_im, stage3_scale);

  logic [31:0] element;

  always_ff @(posedge lane_clk) begin
    element <= {narrowed_q[15:0], narrowed_i[15:0]};
    saturated <= narrowed_i[16] | narrowed_q[16];
  end

  // GATHER
  // At two lanes the element of the even beat is held one cycle, so the word leaves whole.
  if (LANES == 4) begin : gen_single
    assign result = element;
  end else begin : gen_gather
    logic [31:0] held;

    always_ff @(posedge lane_clk) begin
      held <= element;
    end

    assign result = {element, held};
  end

endmodule
