// Cross-lane sum of the accumulators and the narrowing of projection coefficients.
module nse_reduction #(
  parameter int LANES = 2,
  localparam int ACCUMULATOR_WIDTH = 33 + $clog2(8 / LANES)
) (
  input  logic                                    clk,
  input  logic                                    rst,

  input  logic                                    start,           // accumulators hold an inner product
  input  logic [4:0]                              start_tag,
  input  logic [LANES-1:0][ACCUMULATOR_WIDTH-1:0] accumulator_re,
  input  logic [LANES-1:0][ACCUMULATOR_WIDTH-1:0] accumulator_im,

  output logic                                    valid,
  output logic [4:0]                              tag,
  output logic signed [35:0]                      total_re,
  output logic signed [35:0]                      total_im,
  output logic [15:0]                             projection_re,
  output logic [15:0]                             projection_im,
  output logic                                    projection_saturated
);

  // LANE SUM
  // The lanes accumulate the negated imaginary part, which is turned back here.
  if (LANES == 4) begin : gen_two_stages
    logic               pair_valid;
    logic [4:0]         pair_tag;
    logic signed [34:0] pair_re [2];
    logic signed [34:0] pair_im [2];

    always_ff @(posedge clk) begin
      if (rst) begin
        pair_valid <= 1'b0;
        valid <= 1'b0;
      end else begin
        pair_valid <= start;
        valid <= pair_valid;
      end
    end

    always_ff @(posedge clk) begin
      pair_tag <= start_tag;
      tag <= pair_tag;
      for (int pair = 0; pair < 2; pair++) begin
        pair_re[pair] <= 35'(signed'(accumulator_re[2*pair])) + 35'(signed'(accumulator_re[2*pair+1]));
        pair_im[pair] <= 35'(signed'(accumulator_im[2*pair])) + 35'(signed'(accumulator_im[2*pair+1]));
      end
      total_re <= 36'(pair_re[0]) + 36'(pair_re[1]);
      total_im <= 36'(~pair_im[0]) + 36'(~pair_im[1]) + 36'sd2;
    end
  end else begin : gen_one_stage
    always_ff @(posedge clk) begin
      if (rst)
        valid <= 1'b0;
      else
        valid <= start;
    end

    always_ff @(posedge clk) begin
      tag <= start_tag;
      total_re <= 36'(signed'(accumulator_re[0])) + 36'(signed'(accumulator_re[1]));
      total_im <= 36'(~signed'(accumulator_im[0])) + 36'(~signed'(accumulator_im[1])) + 36'sd2;
    end
  end

  // PROJECTION NARROWING
  function automatic logic [16:0] narrow_projection(logic signed [35:0] value);
    logic signed [20:0] quotient;
    logic               increment;

    quotient = value[35:15];
    increment = value[14] & ((|value[13:0]) | quotient[0]);
    if (quotient > 21'sd32767 || (quotient == 21'sd32767 && increment))
      return {1'b1, 16'h7fff};
    if (quotient < -21'sd32769 || (quotient == -21'sd32769 && !increment))
      return {1'b1, 16'h8000};
    return {1'b0, quotient[15:0] + 16'(increment)};
  endfunction

  logic [16:0] narrowed_re;
  logic [16:0] narrowed_im;

  assign narrowed_re = narrow_projection(total_re);
  assign narrowed_im = narrow_projection(total_im);
  assign projection_re = narrowed_re[15:0];
  assign projection_im = narrowed_im[15:0];
  assign projection_saturated = narrowed_re[16] | narrowed_im[16];

endmodule
