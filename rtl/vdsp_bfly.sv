module vdsp_bfly (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [3:0][31:0] in_operands,
  input  logic [1:0]       in_output,
  input  logic             inverse,
  input  logic [1:0]       shift,

  output logic             out_valid,
  output logic [31:0]      out_data,
  output logic             out_saturated
);

  function automatic logic [16:0] saturate(input logic signed [18:0] value);
    logic [16:0] result;
    if (value > 19'sd32767) begin
      result = {1'b1, 16'h7FFF};
    end else if (value < -19'sd32768) begin
      result = {1'b1, 16'h8000};
    end else begin
      result = {1'b0, value[15:0]};
    end
    return result;
  endfunction

  // operands
  logic signed [15:0] operand_re [4];
  logic signed [15:0] operand_im [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      operand_re[index] = in_operands[index][31:16];
      operand_im[index] = in_operands[index][15:0];
    end
  end

  // first level: even and odd halves
  logic               odd;
  logic signed [16:0] near_re;
  logic signed [16:0] near_im;
  logic signed [16:0] far_re;
  logic signed [16:0] far_im;

  assign odd = in_output[0];

  always_comb begin
    if (odd) begin
      near_re = 17'(operand_re[0]) - 17'(operand_re[2]);
      near_im = 17'(operand_im[0]) - 17'(operand_im[2]);
      far_re = 17'(operand_re[1]) - 17'(operand_re[3]);
      far_im = 17'(operand_im[1]) - 17'(operand_im[3]);
    end else begin
      near_re = 17'(operand_re[0]) + 17'(operand_re[2]);
      near_im = 17'(operand_im[0]) + 17'(operand_im[2]);
      far_re = 17'(operand_re[1]) + 17'(operand_re[3]);
      far_im = 17'(operand_im[1]) + 17'(operand_im[3]);
    end
  end

  logic               level1_valid_q;
  logic [1:0]         level1_output_q;
  logic signed [16:0] near_re_q;
  logic signed [16:0] near_im_q;
  logic signed [16:0] far_re_q;
  logic signed [16:0] far_im_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_valid_q <= 1'b0;
    end else begin
      level1_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      level1_output_q <= in_output;
      near_re_q <= near_re;
      near_im_q <= near_im;
      far_re_q <= far_re;
      far_im_q <= far_im;
    end
  end

  // second level: far half turned by (-j)^k, or (+j)^k for the inverse
  logic               quarter;
  logic               minus_j;
  logic signed [16:0] turned_re;
  logic signed [16:0] turned_im;
  logic               subtract_re;
  logic               subtract_im;
  logic signed [17:0] full_re;
  logic signed [17:0] full_im;

  assign quarter = level1_output_q[0];
  assign minus_j = level1_output_q[1] ^ ~inverse;
  assign turned_re = quarter ? far_im_q : far_re_q;
  assign turned_im = quarter ? far_re_q : far_im_q;
  assign subtract_re = quarter ? ~minus_j : level1_output_q[1];
  assign subtract_im = quarter ? minus_j : level1_output_q[1];
  assign full_re = subtract_re ? 18'(near_re_q) - 18'(turned_re) : 18'(near_re_q) + 18'(turned_re);
  assign full_im = subtract_im ? 18'(near_im_q) - 18'(turned_im) : 18'(near_im_q) + 18'(turned_im);

  logic               level2_valid_q;
  logic signed [17:0] full_re_q;
  logic signed [17:0] full_im_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level2_valid_q <= 1'b0;
    end else begin
      level2_valid_q <= level1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (level1_valid_q) begin
      full_re_q <= full_re;
      full_im_q <= full_im;
    end
  end

  // block scaling, round half up, saturate
  logic signed [18:0] half_step;
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;
  logic [16:0]        limited_re;
  logic [16:0]        limited_im;

  always_comb begin
    case (shift)
      2'd1: half_step = 19'sd1;
      2'd2: half_step = 19'sd2;
      2'd3: half_step = 19'sd4;
      default: half_step = 19'sd0;
    endcase
  end

  assign scaled_re = (19'(full_re_q) + half_step) >>> shift;
  assign scaled_im = (19'(full_im_q) + half_step) >>> shift;
  assign limited_re = saturate(scaled_re);
  assign limited_im = saturate(scaled_im);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= level2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (level2_valid_q) begin
      out_data <= {limited_re[15:0], limited_im[15:0]};
      out_saturated <= limited_re[16] | limited_im[16];
    end
  end

endmodule
