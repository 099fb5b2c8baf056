module vdsp_codegen
  import vdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  cmd_t        cmd,

  input  logic        a_valid,
  input  logic [31:0] a_data,
  output logic        a_ready,

  output logic        y_valid,
  output logic [31:0] y_data,
  output logic        y_last,
  input  logic        y_ready,

  output logic        done,
  output logic        sat,
  output logic        last_read
);

  logic        correlate;
  logic [11:0] in_left;
  logic        in_more;
  logic        in_last;
  logic        take;
  logic        generate_sample;
  logic        advance;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  // the pipeline stalls only on its own skid register, so y_ready reaches no enable
  assign advance = !skid_valid;
  assign in_last = in_left == 12'd1;
  assign a_ready = in_more && advance && correlate;
  assign take = in_more && advance && correlate && a_valid;
  assign generate_sample = in_more && advance && !correlate;

  // no saturation is reported by this unit
  assign sat = 1'b0;

  // command
  logic [3:0]  shift;
  logic [15:0] amplitude;
  logic [15:0] negated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correlate <= 1'b0;
    end else if (start) begin
      correlate <= cmd.op[0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      shift <= cmd.param1[3:0];
      amplitude <= cmd.param0;
      negated <= (cmd.param0 == 16'h8000) ? 16'h7fff : -cmd.param0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_more <= 1'b0;
    end else if (start) begin
      in_more <= 1'b1;
    end else if ((take || generate_sample) && in_last) begin
      in_more <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      in_left <= cmd.length;
    end else if (take || generate_sample) begin
      in_left <= in_left - 12'd1;
    end
  end

  // generation reads no operand, so its read side ends in the cycle after start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read <= 1'b0;
    end else begin
      last_read <= (take && in_last) || (start && !cmd.op[0]);
    end
  end

  // gold sequence, two chips a step
  logic [30:0] first_state;
  logic [30:0] second_state;
  logic        chip_real;
  logic        chip_imag;

  assign chip_real = first_state[0] ^ second_state[0];
  assign chip_imag = first_state[1] ^ second_state[1];

  always_ff @(posedge clk) begin
    if (start) begin
      first_state <= 31'd1;
      second_state <= cmd.param2[30:0];
    end else if (take || generate_sample) begin
      first_state <= {first_state[4] ^ first_state[1], first_state[3] ^ first_state[0], first_state[30:2]};
      second_state <= {second_state[4] ^ second_state[3] ^ second_state[2] ^ second_state[1], second_state[3] ^ second_state[2] ^ second_state[1] ^ second_state[0], second_state[30:2]};
    end
  end

  // qpsk mapping
  logic [31:0] sample;

  assign sample = {chip_real ? negated : amplitude, chip_imag ? negated : amplitude};

  // correlator operand register
  logic        valid0;
  logic        last0;
  logic [31:0] x0;
  logic        chip_real0;
  logic        chip_imag0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else if (advance) begin
      valid0 <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      x0 <= a_data;
      last0 <= in_last;
      chip_real0 <= chip_real;
      chip_imag0 <= chip_imag;
    end
  end

  // x * conj(d), with d = (1 - 2 chip_real) + j (1 - 2 chip_imag)
  logic signed [16:0] x_real;
  logic signed [16:0] x_imag;
  logic signed [16:0] real_by_real;
  logic signed [16:0] imag_by_real;
  logic signed [16:0] real_by_imag;
  logic signed [16:0] imag_by_imag;

  assign x_real = 17'(signed'(x0[31:16]));
  assign x_imag = 17'(signed'(x0[15:0]));
  assign real_by_real = chip_real0 ? -x_real : x_real;
  assign imag_by_real = chip_real0 ? -x_imag : x_imag;
  assign real_by_imag = chip_imag0 ? -x_real : x_real;
  assign imag_by_imag = chip_imag0 ? -x_imag : x_imag;

  logic               valid1;
  logic               last1;
  logic signed [17:0] term_real1;
  logic signed [17:0] term_imag1;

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
      term_real1 <= 18'(real_by_real) + 18'(imag_by_imag);
      term_imag1 <= 18'(imag_by_real) - 18'(real_by_imag);
    end
  end

  // accumulation, exact for 2,048 full-scale terms
  logic signed [29:0] acc_real;
  logic signed [29:0] acc_imag;
  logic               acc_final;

  always_ff @(posedge clk) begin
    if (start) begin
      acc_real <= '0;
      acc_imag <= '0;
    end else if (advance && valid1) begin
      acc_real <= acc_real + 30'(term_real1);
      acc_imag <= acc_imag + 30'(term_imag1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_final <= 1'b0;
    end else if (advance) begin
      acc_final <= valid1 && last1;
    end
  end

  // scaling and saturation
  logic signed [29:0] scaled_real;
  logic signed [29:0] scaled_imag;
  logic        [15:0] limit_real;
  logic        [15:0] limit_imag;

  assign scaled_real = acc_real >>> shift;
  assign scaled_imag = acc_imag >>> shift;
  assign limit_real = (scaled_real > 30'sd32767) ? 16'h7fff : (scaled_real < -30'sd32768) ? 16'h8000 : scaled_real[15:0];
  assign limit_imag = (scaled_imag > 30'sd32767) ? 16'h7fff : (scaled_imag < -30'sd32768) ? 16'h8000 : scaled_imag[15:0];

  // result source
  logic        result_valid;
  logic        result_last;
  logic [31:0] result;

  assign result_valid = correlate ? acc_final : in_more;
  assign result_last = correlate || in_last;
  assign result = correlate ? {limit_real, limit_imag} : sample;

  // output register and skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !y_ready;
    end else if (y_valid && !y_ready) begin
      skid_valid <= result_valid;
    end else begin
      y_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_last <= 1'b0;
    end else if (skid_valid && y_ready) begin
      y_last <= skid_last;
    end else if (!skid_valid && (!y_valid || y_ready) && result_valid) begin
      y_last <= result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && y_ready) begin
      y_data <= skid_data;
    end else if (!skid_valid && (!y_valid || y_ready) && result_valid) begin
      y_data <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && y_valid && !y_ready && result_valid) begin
      skid_data <= result;
      skid_last <= result_last;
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
