module vdsp_cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               accumulate,

  input  logic               in_valid,
  input  logic               in_last,
  input  logic [31:0]        in_data,
  input  logic signed [16:0] in_factor_re,
  input  logic signed [16:0] in_factor_im,
  input  logic               in_negate_re,
  input  logic               in_negate_im,

  output logic               out_valid,
  output logic               out_last,
  output logic [31:0]        out_data,
  output logic               out_saturated
);

  localparam int SUM_BITS = 34;
  localparam int ACCUMULATOR_BITS = 44;

  function automatic logic [16:0] saturate(input logic signed [28:0] value);
    logic [16:0] result;
    if (value > 29'sd32767) begin
      result = {1'b1, 16'h7FFF};
    end else if (value < -29'sd32768) begin
      result = {1'b1, 16'h8000};
    end else begin
      result = {1'b0, value[15:0]};
    end
    return result;
  endfunction

  // partial products
  logic signed [15:0] data_re;
  logic signed [15:0] data_im;

  assign data_re = in_data[31:16];
  assign data_im = in_data[15:0];

  logic                        product_valid_q;
  logic                        product_last_q;
  logic                        product_negate_re_q;
  logic                        product_negate_im_q;
  logic signed [32:0]          real_by_real_q;
  logic signed [32:0]          imag_by_imag_q;
  logic signed [32:0]          real_by_imag_q;
  logic signed [32:0]          imag_by_real_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_last_q <= 1'b0;
    end else begin
      product_valid_q <= in_valid;
      product_last_q <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_negate_re_q <= in_negate_re;
      product_negate_im_q <= in_negate_im;
      real_by_real_q <= 33'(data_re) * 33'(in_factor_re);
      imag_by_imag_q <= 33'(data_im) * 33'(in_factor_im);
      real_by_imag_q <= 33'(data_re) * 33'(in_factor_im);
      imag_by_real_q <= 33'(data_im) * 33'(in_factor_re);
    end
  end

  // signed sums, with the rounding constant unless accumulating
  logic signed [SUM_BITS-1:0] bias;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;
  logic signed [SUM_BITS-1:0] term_rr;
  logic signed [SUM_BITS-1:0] term_ii;
  logic signed [SUM_BITS-1:0] term_ri;
  logic signed [SUM_BITS-1:0] term_ir;

  assign bias = accumulate ? '0 : SUM_BITS'(1 << 14);
  assign term_rr = product_negate_re_q ? -SUM_BITS'(real_by_real_q) : SUM_BITS'(real_by_real_q);
  assign term_ii = product_negate_im_q ? SUM_BITS'(imag_by_imag_q) : -SUM_BITS'(imag_by_imag_q);
  assign term_ri = product_negate_im_q ? -SUM_BITS'(real_by_imag_q) : SUM_BITS'(real_by_imag_q);
  assign term_ir = product_negate_re_q ? -SUM_BITS'(imag_by_real_q) : SUM_BITS'(imag_by_real_q);
  assign sum_re = term_rr + term_ii + bias;
  assign sum_im = term_ri + term_ir + bias;

  logic                       sum_valid_q;
  logic                       sum_last_q;
  logic signed [SUM_BITS-1:0] sum_re_q;
  logic signed [SUM_BITS-1:0] sum_im_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
      sum_last_q <= 1'b0;
    end else begin
      sum_valid_q <= product_valid_q;
      sum_last_q <= product_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      sum_re_q <= sum_re;
      sum_im_q <= sum_im;
    end
  end

  // dot product accumulators start at the rounding constant
  logic signed [ACCUMULATOR_BITS-1:0] total_re_q;
  logic signed [ACCUMULATOR_BITS-1:0] total_im_q;
  logic                               total_ready_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      total_re_q <= ACCUMULATOR_BITS'(1 << 14);
      total_im_q <= ACCUMULATOR_BITS'(1 << 14);
    end else if (sum_valid_q) begin
      total_re_q <= total_re_q + ACCUMULATOR_BITS'(sum_re_q);
      total_im_q <= total_im_q + ACCUMULATOR_BITS'(sum_im_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_ready_q <= 1'b0;
    end else begin
      total_ready_q <= accumulate & sum_last_q;
    end
  end

  // shift and saturate
  logic signed [SUM_BITS-16:0]         shifted_re;
  logic signed [SUM_BITS-16:0]         shifted_im;
  logic signed [ACCUMULATOR_BITS-16:0] rounded_re;
  logic signed [ACCUMULATOR_BITS-16:0] rounded_im;
  logic [16:0]                         limited_re;
  logic [16:0]                         limited_im;

  assign shifted_re = sum_re_q[SUM_BITS-1:15];
  assign shifted_im = sum_im_q[SUM_BITS-1:15];
  assign rounded_re = accumulate ? total_re_q[ACCUMULATOR_BITS-1:15] : (ACCUMULATOR_BITS-15)'(shifted_re);
  assign rounded_im = accumulate ? total_im_q[ACCUMULATOR_BITS-1:15] : (ACCUMULATOR_BITS-15)'(shifted_im);
  assign limited_re = saturate(rounded_re);
  assign limited_im = saturate(rounded_im);

  assign out_valid = accumulate ? total_ready_q : sum_valid_q;
  assign out_last = accumulate | sum_last_q;
  assign out_data = {limited_re[15:0], limited_im[15:0]};
  assign out_saturated = limited_re[16] | limited_im[16];

endmodule
