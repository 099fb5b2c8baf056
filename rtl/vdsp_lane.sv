module vdsp_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  vdsp_pkg::cmd_t  cmd,
  input  logic            solo,

  input  logic            a_valid,
  input  logic [31:0]     a_data,
  output logic            a_ready,

  output logic            y_valid,
  output logic [31:0]     y_data,
  output logic            y_last,
  input  logic            y_ready,

  output logic            done,
  output logic            sat,
  output logic            last_read,

  output logic [1:0]      tw_ce,
  output logic [1:0][7:0] tw_addr,
  input  logic [1:0][31:0] tw_rdata
);

  // LANES is 1, 2 or 4
  localparam int LANE_BITS = (LANES > 2) ? 2 : ((LANES > 1) ? 1 : 0);

  // results taken as operands but not yet handed over, enough for the whole pipeline
  localparam int DEPTH = 11;

  // cycles from the handshake that completes a butterfly to its first result. With
  // operands back to back a radix-4 stage gives 10 from its first operand.
  localparam int LATENCY = 7;

  function automatic logic [2:0] angle_shift_of(input logic [11:0] length);
    logic [2:0] result;
    result = 3'd0;
    for (int position = 4; position < 12; position++) begin
      if (length[position]) begin
        result = 3'(11 - position);
      end
    end
    return result;
  endfunction

  // command fields
  logic [13:0] first_product;
  logic [13:0] end_product;
  logic [11:0] range_first;
  logic [11:0] range_end;
  logic        command_dot;
  logic        command_transform;

  assign first_product = 14'(LANE * cmd.length);
  assign end_product = 14'((LANE + 1) * cmd.length);
  assign range_first = solo ? 12'd0 : 12'(first_product >> LANE_BITS);
  assign range_end = solo ? ((LANE == 0) ? cmd.length : 12'd0) : 12'(end_product >> LANE_BITS);
  assign command_dot = cmd.op == 4'd3;
  assign command_transform = cmd.op[3:1] == 3'd0;

  logic        running_q;
  logic        opening_q;
  logic        transform_q;
  logic        radix4_q;
  logic        dot_q;
  logic        inverse_q;
  logic [1:0]  shift_q;
  logic [10:0] earlier_mask_q;
  logic [2:0]  angle_shift_q;
  logic [11:0] index_q;
  logic [11:0] end_q;
  logic        silent_q;
  logic        done_now;

  always_ff @(posedge clk) begin
    if (start) begin
      transform_q <= command_transform;
      radix4_q <= cmd.op[0];
      dot_q <= command_dot;
      inverse_q <= cmd.param0[2];
      shift_q <= command_transform ? cmd.param0[1:0] : 2'd0;
      earlier_mask_q <= 11'h7FF << cmd.param0[11:8];
      angle_shift_q <= angle_shift_of(cmd.length);
      end_q <= range_end;
      silent_q <= command_dot ? (solo && LANE != 0) : (range_first == range_end);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      opening_q <= 1'b0;
    end else begin
      running_q <= start | (running_q & ~done_now);
      opening_q <= start;
    end
  end

  // operand intake
  logic [1:0]  group_mask;
  logic [1:0]  position;
  logic        completes;
  logic        last_slot;
  logic        hold_free;
  logic [3:0]  pending_q;
  logic        room;
  logic        a_fire;
  logic        y_fire;
  logic [11:0] index_next;
  logic        hold_valid_q;
  logic [1:0]  slot_q;

  assign group_mask = transform_q ? (radix4_q ? 2'd3 : 2'd1) : 2'd0;
  assign position = index_q[1:0] & group_mask;
  assign completes = position == group_mask;
  assign last_slot = slot_q == group_mask;
  assign hold_free = ~hold_valid_q | last_slot;
  assign room = dot_q | (pending_q < 4'(DEPTH));
  assign a_ready = running_q & (index_q != end_q) & room & (~completes | hold_free);
  assign a_fire = a_valid & a_ready;
  assign y_fire = y_valid & y_ready;
  assign index_next = index_q + 12'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      index_q <= range_first;
    end else if (a_fire) begin
      index_q <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 4'd0;
    end else if (!dot_q) begin
      pending_q <= pending_q + 4'(a_fire) - 4'(y_fire);
    end
  end

  logic [2:0][31:0] capture_q;

  always_ff @(posedge clk) begin
    if (a_fire && !completes) begin
      capture_q[position] <= a_data;
    end
  end

  // butterfly operands held while their outputs issue, one a cycle
  logic [10:0]      butterfly_index;
  logic [10:0]      angle_base;
  logic [3:0][31:0] group;
  logic [3:0][31:0] hold_q;
  logic [10:0]      hold_angle_q;
  logic [7:0]       hold_word_q;
  logic             hold_last_q;

  assign butterfly_index = radix4_q ? 11'(index_q >> 2) : 11'(index_q >> 1);
  assign angle_base = (butterfly_index & earlier_mask_q) << angle_shift_q;

  always_comb begin
    if (!transform_q) begin
      group = {32'd0, 32'd0, 32'd0, a_data};
    end else if (radix4_q) begin
      group = {a_data, capture_q[2], capture_q[1], capture_q[0]};
    end else begin
      group = {32'd0, 32'd0, a_data, capture_q[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      slot_q <= 2'd0;
    end else if (a_fire && completes) begin
      hold_valid_q <= 1'b1;
      slot_q <= 2'd0;
    end else if (hold_valid_q && last_slot) begin
      hold_valid_q <= 1'b0;
      slot_q <= 2'd0;
    end else if (hold_valid_q) begin
      slot_q <= slot_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (a_fire && completes) begin
      hold_q <= group;
      hold_angle_q <= angle_base;
      hold_word_q <= index_q[7:0];
      hold_last_q <= index_next == end_q;
    end
  end

  // output k of each slot, bit-reversed for radix 4
  logic [1:0] butterfly_output;
  logic [1:0] twiddle_output;
  logic       issue_last;
  logic       empty_dot;

  assign butterfly_output = {slot_q[0], slot_q[1]};
  assign twiddle_output = radix4_q ? butterfly_output : slot_q;
  assign empty_dot = opening_q & dot_q & ~silent_q & (index_q == end_q);
  assign issue_last = (hold_valid_q & hold_last_q & last_slot) | empty_dot;

  logic        scaled_valid;
  logic [31:0] scaled_data;
  logic        scaled_saturated;

  vdsp_bfly u_bfly (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (hold_valid_q),
    .in_operands   (hold_q),
    .in_output     (butterfly_output),
    .inverse       (inverse_q),
    .shift         (shift_q),
    .out_valid     (scaled_valid),
    .out_data      (scaled_data),
    .out_saturated (scaled_saturated)
  );

  // twiddle request
  logic [10:0] exponent;
  logic [8:0]  remainder;
  logic [1:0]  quadrant;
  logic        decoded;
  logic [9:0]  sine_index;

  always_comb begin
    case (twiddle_output)
      2'd1: exponent = hold_angle_q;
      2'd2: exponent = hold_angle_q << 1;
      2'd3: exponent = hold_angle_q + (hold_angle_q << 1);
      default: exponent = 11'd0;
    endcase
  end

  assign remainder = exponent[8:0];
  assign quadrant = exponent[10:9];
  assign decoded = remainder == 9'd0;
  assign sine_index = 10'd512 - 10'(remainder);

  logic       request_valid_q;
  logic       request_last_q;
  logic       request_half_q;
  logic       request_swap_q;
  logic       request_negate_re_q;
  logic       request_negate_im_q;
  logic       request_decoded_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_ce <= 2'b00;
      request_valid_q <= 1'b0;
      request_last_q <= 1'b0;
    end else begin
      tw_ce[0] <= hold_valid_q & ~(transform_q & decoded);
      tw_ce[1] <= hold_valid_q & transform_q & ~decoded;
      request_valid_q <= hold_valid_q;
      request_last_q <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_valid_q) begin
      tw_addr[0] <= transform_q ? remainder[8:1] : hold_word_q;
      tw_addr[1] <= sine_index[8:1];
      request_half_q <= remainder[0];
      request_swap_q <= quadrant[0];
      request_negate_re_q <= quadrant[1] ^ quadrant[0];
      request_negate_im_q <= quadrant[1] ^ ~inverse_q;
      request_decoded_q <= decoded;
    end
  end

  // macro read
  logic       fetch_valid_q;
  logic       fetch_last_q;
  logic       fetch_half_q;
  logic       fetch_swap_q;
  logic       fetch_negate_re_q;
  logic       fetch_negate_im_q;
  logic       fetch_decoded_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      fetch_valid_q <= request_valid_q;
      fetch_last_q <= request_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid_q) begin
      fetch_half_q <= request_half_q;
      fetch_swap_q <= request_swap_q;
      fetch_negate_re_q <= request_negate_re_q;
      fetch_negate_im_q <= request_negate_im_q;
      fetch_decoded_q <= request_decoded_q;
    end
  end

  // twiddle factor or coefficient. A decoded angle takes 1.0 as 32768, which the
  // rounding turns back into the operand exactly, as the swap and negation would.
  logic signed [15:0] cosine_entry;
  logic signed [15:0] sine_entry;
  logic signed [16:0] cosine_value;
  logic signed [16:0] sine_value;
  logic signed [15:0] coefficient_re;
  logic signed [15:0] coefficient_im;

  assign cosine_entry = fetch_half_q ? tw_rdata[0][31:16] : tw_rdata[0][15:0];
  assign sine_entry = fetch_half_q ? tw_rdata[1][31:16] : tw_rdata[1][15:0];
  assign cosine_value = fetch_decoded_q ? 17'sd32768 : 17'(cosine_entry);
  assign sine_value = fetch_decoded_q ? 17'sd0 : 17'(sine_entry);
  assign coefficient_re = tw_rdata[0][31:16];
  assign coefficient_im = tw_rdata[0][15:0];

  logic               factor_last_q;
  logic signed [16:0] factor_re_q;
  logic signed [16:0] factor_im_q;
  logic               factor_negate_re_q;
  logic               factor_negate_im_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      factor_last_q <= 1'b0;
    end else begin
      factor_last_q <= fetch_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid_q) begin
      if (!transform_q) begin
        factor_re_q <= 17'(coefficient_re);
        factor_im_q <= 17'(coefficient_im);
        factor_negate_re_q <= 1'b0;
        factor_negate_im_q <= 1'b0;
      end else begin
        factor_re_q <= fetch_swap_q ? sine_value : cosine_value;
        factor_im_q <= fetch_swap_q ? cosine_value : sine_value;
        factor_negate_re_q <= fetch_negate_re_q;
        factor_negate_im_q <= fetch_negate_im_q;
      end
    end
  end

  // multiply, accumulate, round
  logic        result_valid;
  logic        result_last;
  logic [31:0] result_data;
  logic        result_saturated;

  vdsp_cmac u_cmac (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (start),
    .accumulate    (dot_q),
    .in_valid      (scaled_valid),
    .in_last       (factor_last_q),
    .in_data       (scaled_data),
    .in_factor_re  (factor_re_q),
    .in_factor_im  (factor_im_q),
    .in_negate_re  (factor_negate_re_q),
    .in_negate_im  (factor_negate_im_q),
    .out_valid     (result_valid),
    .out_last      (result_last),
    .out_data      (result_data),
    .out_saturated (result_saturated)
  );

  // result queue with its head in entry 0. y_ready only selects between loads
  // prepared from registers, because it arrives late from a chained consumer.
  logic [DEPTH-1:0][31:0] queue_data_q;
  logic [DEPTH-1:0]       queue_last_q;
  logic [3:0]             queue_count_q;
  logic [DEPTH-1:0][31:0] following_data;
  logic [DEPTH-1:0]       following_last;
  logic [DEPTH-1:0]       load_in_place;
  logic [DEPTH-1:0]       load_after_pop;

  assign following_data = {32'd0, queue_data_q[DEPTH-1:1]};
  assign following_last = {1'b0, queue_last_q[DEPTH-1:1]};

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      load_in_place[entry] = result_valid & (queue_count_q == 4'(entry));
      load_after_pop[entry] = result_valid & (queue_count_q == 4'(entry + 1));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (y_fire) begin
        queue_data_q[entry] <= load_after_pop[entry] ? result_data : following_data[entry];
      end else if (load_in_place[entry]) begin
        queue_data_q[entry] <= result_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_last_q <= '0;
      queue_count_q <= 4'd0;
    end else begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (y_fire) begin
          queue_last_q[entry] <= load_after_pop[entry] ? result_last : following_last[entry];
        end else if (load_in_place[entry]) begin
          queue_last_q[entry] <= result_last;
        end
      end
      queue_count_q <= queue_count_q + 4'(result_valid) - 4'(y_fire);
    end
  end

  assign y_valid = queue_count_q != 4'd0;
  assign y_data = queue_data_q[0];
  assign y_last = queue_last_q[0];

  // completion
  logic sat_q;
  logic done_q;
  logic last_read_q;

  assign done_now = running_q & (silent_q | (y_fire & y_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sat_q <= 1'b0;
      done_q <= 1'b0;
      last_read_q <= 1'b0;
    end else begin
      sat_q <= ~start & (sat_q | (scaled_valid & scaled_saturated) | (result_valid & result_saturated));
      done_q <= done_now;
      last_read_q <= running_q & ((a_fire & (index_next == end_q)) | (opening_q & (index_q == end_q)));
    end
  end

  assign done = done_q;
  assign sat = sat_q;
  assign last_read = last_read_q;

  // checks
  logic first_group_q;
  logic first_given_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_group_q <= 1'b0;
      first_given_q <= 1'b0;
    end else if (start) begin
      first_group_q <= 1'b0;
      first_given_q <= 1'b0;
    end else begin
      first_group_q <= first_group_q | (a_fire & completes);
      first_given_q <= first_given_q | y_fire;
    end
  end

  // first reads of the last LATENCY cycles, cleared by reset so that no check outlives it
  logic [LATENCY-1:0] first_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_read_q <= '0;
    end else begin
      first_read_q <= {first_read_q[LATENCY-2:0], a_fire && completes && !first_group_q && !dot_q};
    end
  end

  first_result_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    first_read_q[LATENCY-1] |-> y_valid || first_given_q
  );

  queue_never_overflows: assert property (
    @(posedge clk) disable iff (!rst_n)
    result_valid |-> (queue_count_q < 4'(DEPTH)) || y_fire
  );

endmodule
