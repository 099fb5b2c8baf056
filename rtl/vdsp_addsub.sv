module vdsp_addsub
  import vdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  cmd_t        cmd,

  input  logic        a_valid,
  input  logic [31:0] a_data,
  output logic        a_ready,

  input  logic        b_valid,
  input  logic [31:0] b_data,
  output logic        b_ready,

  output logic        y_valid,
  output logic [31:0] y_data,
  output logic        y_last,
  input  logic        y_ready,

  output logic        done,
  output logic        sat,
  output logic        last_read
);

  logic [1:0]  op;
  logic [11:0] in_left;
  logic        in_more;
  logic        in_last;
  logic        take;
  logic        advance;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  // the pipeline stalls only on its own skid register, so y_ready reaches no enable
  assign advance = !skid_valid;
  assign in_last = in_left == 12'd1;
  assign a_ready = in_more && advance && b_valid;
  assign b_ready = in_more && advance && a_valid;
  assign take = in_more && advance && a_valid && b_valid;

  // command
  always_ff @(posedge clk) begin
    if (start) begin
      op <= cmd.op[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_more <= 1'b0;
    end else if (start) begin
      in_more <= 1'b1;
    end else if (take && in_last) begin
      in_more <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      in_left <= cmd.length;
    end else if (take) begin
      in_left <= in_left - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 1'b0;
    end else begin
      last_read <= take && in_last;
    end
  end

  // operand registers
  logic        valid0;
  logic        last0;
  logic [31:0] a0;
  logic [31:0] b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else if (advance) begin
      valid0 <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      a0 <= a_data;
      b0 <= b_data;
      last0 <= in_last;
    end
  end

  // sums, differences and saturation
  logic signed [16:0] a_real;
  logic signed [16:0] a_imag;
  logic signed [16:0] b_real;
  logic signed [16:0] b_imag;
  logic signed [16:0] sum_real;
  logic signed [16:0] sum_imag;
  logic signed [16:0] diff_real;
  logic signed [16:0] diff_imag;
  logic signed [16:0] pick_real;
  logic signed [16:0] pick_imag;
  logic               sat_real;
  logic               sat_imag;
  logic        [15:0] limit_real;
  logic        [15:0] limit_imag;

  assign a_real = 17'(signed'(a0[31:16]));
  assign a_imag = 17'(signed'(a0[15:0]));
  assign b_real = 17'(signed'(b0[31:16]));
  assign b_imag = 17'(signed'(b0[15:0]));

  assign sum_real = a_real + b_real;
  assign sum_imag = a_imag + b_imag;

  // smaller magnitude compares |b|^2 - |a|^2, so both compares pick b on a negative sign
  assign diff_real = (op == 2'd3) ? b_real - a_real : a_real - b_real;
  assign diff_imag = (op == 2'd3) ? b_imag - a_imag : a_imag - b_imag;

  assign pick_real = op[0] ? diff_real : sum_real;
  assign pick_imag = op[0] ? diff_imag : sum_imag;
  assign sat_real = pick_real[16] != pick_real[15];
  assign sat_imag = pick_imag[16] != pick_imag[15];
  assign limit_real = sat_real ? {pick_real[16], {15{!pick_real[16]}}} : pick_real[15:0];
  assign limit_imag = sat_imag ? {pick_imag[16], {15{!pick_imag[16]}}} : pick_imag[15:0];

  logic               valid1;
  logic               last1;
  logic        [31:0] first1;
  logic        [31:0] second1;
  logic signed [16:0] sum_real1;
  logic signed [16:0] sum_imag1;
  logic signed [16:0] diff_real1;
  logic signed [16:0] diff_imag1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else if (advance) begin
      valid1 <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid0) begin
      last1 <= last0;
      first1 <= op[1] ? a0 : {limit_real, limit_imag};
      second1 <= b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid0 && op[1]) begin
      sum_real1 <= sum_real;
      sum_imag1 <= sum_imag;
      diff_real1 <= diff_real;
      diff_imag1 <= diff_imag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat <= 1'b0;
    end else if (start) begin
      sat <= 1'b0;
    end else if (advance && valid0 && !op[1] && (sat_real || sat_imag)) begin
      sat <= 1'b1;
    end
  end

  // partial products of |a|^2 - |b|^2 = sum_real * diff_real + sum_imag * diff_imag
  logic               valid2;
  logic               last2;
  logic        [31:0] first2;
  logic        [31:0] second2;
  logic signed [25:0] low_real2;
  logic signed [25:0] low_imag2;
  logic signed [25:0] high_real2;
  logic signed [25:0] high_imag2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else if (advance) begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid1) begin
      last2 <= last1;
      first2 <= first1;
      second2 <= second1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid1 && op[1]) begin
      low_real2 <= sum_real1 * signed'({1'b0, diff_real1[7:0]});
      low_imag2 <= sum_imag1 * signed'({1'b0, diff_imag1[7:0]});
      high_real2 <= sum_real1 * signed'(diff_real1[16:8]);
      high_imag2 <= sum_imag1 * signed'(diff_imag1[16:8]);
    end
  end

  // compare and select
  logic signed [35:0] difference;
  logic [31:0]        result;

  assign difference = (36'(high_real2) <<< 8) + 36'(low_real2) + (36'(high_imag2) <<< 8) + 36'(low_imag2);
  assign result = (op[1] && difference[35]) ? second2 : first2;

  // output register and skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !y_ready;
    end else if (y_valid && !y_ready) begin
      skid_valid <= valid2;
    end else begin
      y_valid <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_last <= 1'b0;
    end else if (skid_valid && y_ready) begin
      y_last <= skid_last;
    end else if (!skid_valid && (!y_valid || y_ready) && valid2) begin
      y_last <= last2;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && y_ready) begin
      y_data <= skid_data;
    end else if (!skid_valid && (!y_valid || y_ready) && valid2) begin
      y_data <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && y_valid && !y_ready && valid2) begin
      skid_data <= result;
      skid_last <= last2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= y_valid && y_ready && y_last;
    end
  end

endmodule
