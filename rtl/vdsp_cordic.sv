module vdsp_cordic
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

  localparam int STAGES = 16;
  localparam int GUARD = 3;
  localparam logic [15:0] GAIN = 16'd39797;
  localparam logic signed [20:0] QUARTER = 21'sd524288;
  localparam logic signed [20:0] ATAN [STAGES] = '{
    21'sd262144, 21'sd154753, 21'sd81767, 21'sd41506,
    21'sd20834,  21'sd10427,  21'sd5215,  21'sd2608,
    21'sd1304,   21'sd652,    21'sd326,   21'sd163,
    21'sd81,     21'sd41,     21'sd20,    21'sd10
  };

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
  assign a_ready = in_more && advance;
  assign take = in_more && advance && a_valid;

  // no saturation is reported by this unit
  assign sat = 1'b0;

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

  // operand register
  logic        valid0;
  logic        last0;
  logic [31:0] a0;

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
      last0 <= in_last;
    end
  end

  // quadrant, root operand and divisor normalization
  logic signed [16:0] in_real;
  logic signed [16:0] in_imag;
  logic        [15:0] magnitude;
  logic        [4:0]  leading;
  logic        [15:0] divisor;
  logic signed [20:0] start_x;
  logic signed [20:0] start_y;
  logic signed [20:0] start_z;
  logic               start_flag;

  assign in_real = 17'(signed'(a0[31:16]));
  assign in_imag = 17'(signed'(a0[15:0]));
  assign magnitude = in_real[16] ? 16'(-in_real) : 16'(in_real);

  always_comb begin
    leading = 5'd16;
    for (int k = 0; k < 16; k++) begin
      if (magnitude[k]) begin
        leading = 5'(15 - k);
      end
    end
  end

  assign divisor = magnitude << leading;

  always_comb begin
    start_x = '0;
    start_y = '0;
    start_z = '0;
    start_flag = 1'b0;
    case (op)
      2'd0: begin
        start_flag = a0 == 32'd0;
        if (!in_real[16]) begin
          start_x = 21'(in_real) <<< GUARD;
          start_y = 21'(in_imag) <<< GUARD;
        end else if (!in_imag[16]) begin
          start_x = 21'(in_imag) <<< GUARD;
          start_y = 21'(-in_real) <<< GUARD;
          start_z = QUARTER;
        end else begin
          start_x = 21'(-in_imag) <<< GUARD;
          start_y = 21'(in_real) <<< GUARD;
          start_z = -QUARTER;
        end
      end
      2'd1: begin
        if (!in_real[16]) begin
          start_z = {5'd0, a0[30:16], 1'b0};
        end
      end
      default: begin
        start_flag = in_real[16];
        start_y = {6'd0, magnitude != 16'd0, 14'd0};
        start_z = {leading, divisor};
      end
    endcase
  end

  // prepared operand, without the bits that are always zero
  logic        [15:0] prepared_x;
  logic signed [16:0] prepared_y;
  logic        [19:0] prepared_z;

  always_ff @(posedge clk) begin
    if (advance && valid0) begin
      prepared_x <= start_x[18:3];
      prepared_y <= start_y[19:3];
      prepared_z <= start_z[20:1];
    end
  end

  // iteration registers
  logic signed [20:0] x_stage [1:STAGES];
  logic signed [20:0] y_stage [1:STAGES];
  logic signed [20:0] z_stage [1:STAGES];
  logic               flag_stage [STAGES + 1];
  logic               last_stage [STAGES + 1];
  logic               valid_stage [STAGES + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage[0] <= 1'b0;
    end else if (advance) begin
      valid_stage[0] <= valid0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid0) begin
      flag_stage[0] <= start_flag;
      last_stage[0] <= last0;
    end
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic signed [20:0] x;
    logic signed [20:0] y;
    logic signed [20:0] z;
    logic signed [20:0] next_x;
    logic signed [20:0] next_y;
    logic signed [20:0] next_z;
    logic        [19:0] root_remainder;
    logic        [17:0] root_trial;
    logic        [20:0] root_difference;
    logic        [17:0] quotient_remainder;
    logic        [18:0] quotient_difference;

    if (stage == 0) begin : gen_first
      assign x = {2'b00, prepared_x, 3'b000};
      assign y = {prepared_y[16], prepared_y, 3'b000};
      assign z = {prepared_z, 1'b0};
    end else begin : gen_next
      assign x = x_stage[stage];
      assign y = y_stage[stage];
      assign z = z_stage[stage];
    end

    assign root_remainder = {y[17:0], z[15:14]};
    assign root_trial = {x[15:0], 2'b01};
    assign root_difference = {1'b0, root_remainder} - {3'd0, root_trial};

    assign quotient_remainder = {y[16:0], 1'b0};
    assign quotient_difference = {1'b0, quotient_remainder} - {3'd0, z[15:0]};

    always_comb begin
      case (op)
        2'd0: begin
          if (y[20]) begin
            next_x = x - (y >>> stage);
            next_y = y + (x >>> stage);
            next_z = z - ATAN[stage];
          end else begin
            next_x = x + (y >>> stage);
            next_y = y - (x >>> stage);
            next_z = z + ATAN[stage];
          end
        end
        2'd1: begin
          if (stage == STAGES - 1) begin
            next_x = x;
            next_y = y;
            next_z = z;
          end else if (!root_difference[20]) begin
            next_x = {x[19:0], 1'b1};
            next_y = {1'b0, root_difference[19:0]};
            next_z = {5'd0, z[13:0], 2'b00};
          end else begin
            next_x = {x[19:0], 1'b0};
            next_y = {1'b0, root_remainder};
            next_z = {5'd0, z[13:0], 2'b00};
          end
        end
        default: begin
          next_z = z;
          if (!quotient_difference[18]) begin
            next_x = {x[19:0], 1'b1};
            next_y = {3'd0, quotient_difference[17:0]};
          end else begin
            next_x = {x[19:0], 1'b0};
            next_y = {3'd0, quotient_remainder};
          end
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_stage[stage + 1] <= 1'b0;
      end else if (advance) begin
        valid_stage[stage + 1] <= valid_stage[stage];
      end
    end

    always_ff @(posedge clk) begin
      if (advance && valid_stage[stage]) begin
        x_stage[stage + 1] <= next_x;
        y_stage[stage + 1] <= next_y;
        z_stage[stage + 1] <= next_z;
        flag_stage[stage + 1] <= flag_stage[stage];
        last_stage[stage + 1] <= last_stage[stage];
      end
    end
  end

  // gain compensation, phase rounding and the square root and reciprocal results
  logic signed [20:0] final_x;
  logic signed [20:0] final_z;
  logic               final_flag;
  logic signed [20:0] rounded_z;
  logic        [15:0] ratio;
  logic        [15:0] signed_ratio;
  logic        [35:0] packed_word;

  assign final_x = x_stage[STAGES];
  assign final_z = z_stage[STAGES];
  assign final_flag = flag_stage[STAGES];
  assign rounded_z = final_z + 21'sd16;
  assign ratio = final_x[15] ? 16'h7fff : final_x[15:0];
  assign signed_ratio = final_flag ? -ratio : ratio;

  always_comb begin
    case (op)
      2'd0: packed_word = 36'(final_x[19:0]) * 36'(GAIN);
      2'd1: packed_word = {4'd0, final_x[15:0], 16'd0};
      default: packed_word = {4'd0, signed_ratio, 11'd0, final_z[20:16]};
    endcase
  end

  logic        valid_post;
  logic        last_post;
  logic [35:0] post_word;
  logic [15:0] post_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_post <= 1'b0;
    end else if (advance) begin
      valid_post <= valid_stage[STAGES];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && valid_stage[STAGES]) begin
      last_post <= last_stage[STAGES];
      post_word <= packed_word;
      post_phase <= final_flag ? 16'd0 : rounded_z[20:5];
    end
  end

  // magnitude rounding and saturation
  logic [16:0] size;
  logic [31:0] result;

  assign size = 17'((post_word + 36'd262144) >> 19);
  assign result = (op != 2'd0) ? post_word[31:0] : {post_phase, (size > 17'd32767) ? 16'h7fff : size[15:0]};

  // output register and skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !y_ready;
    end else if (y_valid && !y_ready) begin
      skid_valid <= valid_post;
    end else begin
      y_valid <= valid_post;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      y_last <= 1'b0;
    end else if (skid_valid && y_ready) begin
      y_last <= skid_last;
    end else if (!skid_valid && (!y_valid || y_ready) && valid_post) begin
      y_last <= last_post;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid && y_ready) begin
      y_data <= skid_data;
    end else if (!skid_valid && (!y_valid || y_ready) && valid_post) begin
      y_data <= result;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid && y_valid && !y_ready && valid_post) begin
      skid_data <= result;
      skid_last <= last_post;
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
