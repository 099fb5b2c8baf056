module vdsp_sout
  import vdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  cmd_t        cmd,

  input  logic        a0_valid,
  input  logic [31:0] a0_data,
  output logic        a0_ready,
  input  logic        a1_valid,
  input  logic [31:0] a1_data,
  output logic        a1_ready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        done
);

  logic        chained_q;
  logic        odd_q;
  logic [11:0] beats_q;
  logic [11:0] formed_q;
  logic        lower_valid_q;
  logic [31:0] lower_q;
  logic        out_valid_q;
  logic        spare_valid_q;
  logic [63:0] spare_data_q;
  logic        spare_last_q;

  logic        last_beat;
  logic        single_beat;
  logic        room;
  logic        push;
  logic [63:0] beat;
  logic        hold_lower;
  logic        transfer;
  logic        out_load;

  // command
  always_ff @(posedge clk) begin
    if (start) begin
      chained_q <= cmd.chain;
      odd_q <= cmd.length[0];
      beats_q <= (cmd.length + 12'd1) >> 1;
    end
  end

  // beat assembly, from the two readers or two link samples in turn
  assign last_beat = formed_q == beats_q - 12'd1;
  assign single_beat = last_beat && odd_q;
  assign room = !spare_valid_q;

  always_comb begin
    push = 1'b0;
    hold_lower = 1'b0;
    a0_ready = 1'b0;
    a1_ready = 1'b0;
    beat = {a1_data, a0_data};
    if (chained_q) begin
      if (single_beat) begin
        a0_ready = room;
        push = room && a0_valid;
        beat = {32'd0, a0_data};
      end else if (!lower_valid_q) begin
        a0_ready = 1'b1;
        hold_lower = a0_valid;
      end else begin
        a0_ready = room;
        push = room && a0_valid;
        beat = {a0_data, lower_q};
      end
    end else if (single_beat) begin
      a0_ready = room;
      push = room && a0_valid;
      beat = {32'd0, a0_data};
    end else begin
      a0_ready = room && a1_valid;
      a1_ready = room && a0_valid;
      push = room && a0_valid && a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      formed_q <= 12'd0;
      lower_valid_q <= 1'b0;
    end else if (start) begin
      formed_q <= 12'd0;
      lower_valid_q <= 1'b0;
    end else begin
      formed_q <= formed_q + 12'(push);
      lower_valid_q <= (lower_valid_q || hold_lower) && !push;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_lower) begin
      lower_q <= a0_data;
    end
  end

  // output register with a spare behind it, so the readers see a registered ready
  assign m_axis_tvalid = out_valid_q && rst_n;
  assign transfer = m_axis_tvalid && m_axis_tready;
  assign out_load = transfer || !out_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= spare_valid_q || push;
      spare_valid_q <= 1'b0;
    end else if (push) begin
      spare_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && spare_valid_q) begin
      m_axis_tdata <= spare_data_q;
    end else if (out_load && push) begin
      m_axis_tdata <= beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (out_load && spare_valid_q) begin
      m_axis_tlast <= spare_last_q;
    end else if (out_load && push) begin
      m_axis_tlast <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && push) begin
      spare_data_q <= beat;
      spare_last_q <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= transfer && m_axis_tlast;
    end
  end

endmodule
