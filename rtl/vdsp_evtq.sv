module vdsp_evtq
  import vdsp_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            err_valid,
  input  logic [3:0]      err_code,
  input  logic [7:0]      err_tag,
  input  logic [5:0]      unit_done,
  input  logic [5:0]      unit_sat,
  input  logic [5:0][7:0] unit_tag,
  input  logic            tlast_error,

  input  logic [15:0]     clear_mask,
  input  logic            clear_pulse,

  output logic            evt_valid,
  output logic [15:0]     evt_data,

  output logic [15:0]     error_bits,
  output logic [31:0]     evt_count
);

  localparam int DEPTH = 16;
  localparam int SOURCES = 7;

  // bits of ERROR that exist in A0
  localparam logic [15:0] ERROR_USED = 16'h017e;

  logic [15:0] entry_q [DEPTH];
  logic [3:0]  read_q;
  logic [3:0]  write_q;
  logic [4:0]  fill_q;
  logic        out_valid_q;
  logic [15:0] out_data_q;
  logic [31:0] count_q;
  logic [15:0] error_q;
  logic        clear_seen_q;

  logic [SOURCES-1:0] arrive;
  logic [15:0]        word [SOURCES];
  logic [3:0]         slot [SOURCES];
  logic [3:0]         arrivals;
  logic               send;
  logic [15:0]        error_set;
  logic [15:0]        error_clear;

  // error first, then completions by unit code
  always_comb begin
    arrive[0] = err_valid;
    word[0] = {1'b1, 3'b000, err_code, err_tag};
    for (int u = 0; u < 6; u++) begin
      arrive[u + 1] = unit_done[u];
      word[u + 1] = {1'b0, unit_sat[u], 2'b00, 4'(u), unit_tag[u]};
    end
  end

  // queue position of each arriving event
  always_comb begin
    arrivals = 4'd0;
    for (int j = 0; j < SOURCES; j++) begin
      slot[j] = write_q + arrivals;
      arrivals = arrivals + 4'(arrive[j]);
    end
  end

  assign send = fill_q != 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 4'd0;
      write_q <= 4'd0;
      fill_q <= 5'd0;
      out_valid_q <= 1'b0;
      count_q <= 32'd0;
    end else begin
      write_q <= write_q + arrivals;
      fill_q <= fill_q + 5'(arrivals) - 5'(send);
      out_valid_q <= send;
      if (send) begin
        read_q <= read_q + 4'd1;
      end
      if (evt_valid) begin
        count_q <= count_q + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SOURCES; j++) begin
      if (arrive[j]) begin
        entry_q[slot[j]] <= word[j];
      end
    end
    if (send) begin
      out_data_q <= entry_q[read_q];
    end
  end

  // ERROR: a set wins over a clear in the same cycle
  always_comb begin
    error_set = 16'h0000;
    if (err_valid) begin
      error_set[err_code] = 1'b1;
    end
    error_set[8] = tlast_error;
    error_set = error_set & ERROR_USED;
    error_clear = (clear_pulse && !clear_seen_q) ? clear_mask : 16'h0000;
  end

  // the clear stays high for two core cycles and acts in the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= 16'h0000;
      clear_seen_q <= 1'b0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
      clear_seen_q <= clear_pulse;
    end
  end

  assign evt_valid = out_valid_q & rst_n;
  assign evt_data = out_data_q;
  assign error_bits = error_q;
  assign evt_count = count_q;

  assert property (@(posedge clk) disable iff (!rst_n) 5'(fill_q) + 5'(arrivals) <= 5'(DEPTH) + 5'(send));

endmodule
