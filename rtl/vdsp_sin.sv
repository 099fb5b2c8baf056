module vdsp_sin
  import vdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,

  input  logic        start,
  input  cmd_t        cmd,
  input  logic        linked,

  output logic        y0_valid,
  output logic [31:0] y0_data,
  input  logic        y0_ready,
  output logic        y1_valid,
  output logic [31:0] y1_data,
  input  logic        y1_ready,

  output logic        done,
  output logic        tlast_error
);

  logic        twiddle_q;
  logic        linked_q;
  logic        odd_q;
  logic [11:0] beats_q;
  logic [11:0] taken_q;
  logic        active_q;
  logic        ready_q;
  logic        main_valid_q;
  logic [63:0] main_data_q;
  logic        main_last_q;
  logic        main_single_q;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        spare_last_q;
  logic        spare_single_q;
  logic        upper_q;

  logic        accept;
  logic        last_beat;
  logic        single_beat;
  logic [11:0] taken_next;
  logic [11:0] beats_start;
  logic        active_next;
  logic        spare_next;
  logic        consume;
  logic        main_load;
  logic        twiddle_load;

  // command; a producer's destination is unused, so it never loads the twiddle banks
  assign twiddle_load = cmd.dst[5:4] == SET_TW && !linked;
  assign beats_start = twiddle_load ? cmd.length : (cmd.length + 12'd1) >> 1;

  always_ff @(posedge clk) begin
    if (start) begin
      twiddle_q <= twiddle_load;
      linked_q <= linked;
      odd_q <= cmd.length[0];
      beats_q <= beats_start;
    end
  end

  // port handshake
  assign s_axis_tready = ready_q && rst_n;
  assign accept = s_axis_tvalid && s_axis_tready;
  assign last_beat = taken_q == beats_q - 12'd1;
  assign single_beat = last_beat && odd_q && !twiddle_q;
  assign taken_next = start ? 12'd0 : taken_q + 12'(accept);
  assign active_next = start || (active_q && taken_next != beats_q);
  assign spare_next = !main_load && (spare_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 12'd0;
      active_q <= 1'b0;
      ready_q <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      taken_q <= taken_next;
      active_q <= active_next;
      ready_q <= active_next && !spare_next;
      tlast_error <= accept && s_axis_tlast != last_beat;
    end
  end

  // results: both halves of a beat in one cycle, or one sample a cycle over the link
  assign y0_valid = main_valid_q;
  assign y0_data = upper_q ? main_data_q[63:32] : main_data_q[31:0];
  assign y1_valid = main_valid_q && !main_single_q && !twiddle_q && !linked_q;
  assign y1_data = main_data_q[63:32];

  always_comb begin
    if (linked_q) begin
      consume = main_valid_q && y0_ready && (upper_q || main_single_q);
    end else begin
      consume = main_valid_q && y0_ready && (y1_ready || !y1_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_q <= 1'b0;
    end else if (consume) begin
      upper_q <= 1'b0;
    end else if (linked_q && main_valid_q && y0_ready) begin
      upper_q <= 1'b1;
    end
  end

  // skid buffer: the spare register takes a beat that arrives while the main one waits
  assign main_load = consume || !main_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (main_load) begin
      main_valid_q <= spare_valid_q || accept;
      spare_valid_q <= 1'b0;
    end else if (accept) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && spare_valid_q) begin
      main_data_q <= spare_data_q;
      main_last_q <= spare_last_q;
      main_single_q <= spare_single_q;
    end else if (main_load && accept) begin
      main_data_q <= s_axis_tdata;
      main_last_q <= last_beat;
      main_single_q <= single_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_load && accept) begin
      spare_data_q <= s_axis_tdata;
      spare_last_q <= last_beat;
      spare_single_q <= single_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= consume && main_last_q;
    end
  end

endmodule
