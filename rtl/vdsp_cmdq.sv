module vdsp_cmdq
  import vdsp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  output logic         head_valid,
  output cmd_t         head,
  output logic         next_valid,
  output cmd_t         next,
  input  logic         pop,
  input  logic         pop2,

  output logic [3:0]   level,
  output logic [31:0]  cmd_count
);

  localparam int DEPTH = 6;

  logic        ready_q;
  logic        take;
  logic        port_valid_q;
  cmd_t        port_q;
  logic        head_valid_q;
  cmd_t        head_q;
  logic        next_valid_q;
  cmd_t        next_q;
  cmd_t        fifo_q [DEPTH];
  logic [2:0]  read_q;
  logic [2:0]  write_q;
  logic [2:0]  fill_q;
  logic [31:0] count_q;

  logic [1:0]  kept;
  logic [1:0]  wanted;
  logic [1:0]  from_fifo;
  logic        port_used;
  logic        push;
  logic [2:0]  read_next;
  logic        head_valid_d;
  cmd_t        head_d;
  logic        next_valid_d;
  cmd_t        next_d;
  logic [3:0]  held_after;

  function automatic logic [2:0] wrap(input logic [2:0] pointer, input logic [1:0] step);
    logic [3:0] sum;
    sum = {1'b0, pointer} + {2'b00, step};
    if (sum >= 4'(DEPTH)) begin
      sum = sum - 4'(DEPTH);
    end
    return sum[2:0];
  endfunction

  // pointers never pass 5, so the last arm only keeps 6 and 7 defined
  function automatic cmd_t entry(input logic [2:0] pointer);
    cmd_t word;
    case (pointer)
      3'd1:    word = fifo_q[1];
      3'd2:    word = fifo_q[2];
      3'd3:    word = fifo_q[3];
      3'd4:    word = fifo_q[4];
      3'd5:    word = fifo_q[5];
      default: word = fifo_q[0];
    endcase
    return word;
  endfunction

  // port register
  assign cmd_ready = ready_q & rst_n;
  assign take = cmd_valid & cmd_ready;

  // entries that stay in head and next after the pops
  always_comb begin
    if (pop2) begin
      kept = 2'd0;
    end else if (pop) begin
      kept = {1'b0, next_valid_q};
    end else begin
      kept = {1'b0, head_valid_q} + {1'b0, next_valid_q};
    end
  end

  // refill from the fifo first, then from the port register
  always_comb begin
    wanted = 2'd2 - kept;
    if (fill_q >= 3'(wanted)) begin
      from_fifo = wanted;
    end else begin
      from_fifo = fill_q[1:0];
    end
    port_used = port_valid_q & (wanted > from_fifo);
    push = port_valid_q & ~port_used;
    read_next = wrap(read_q, 2'd1);
  end

  always_comb begin
    head_valid_d = head_valid_q;
    head_d = head_q;
    next_valid_d = next_valid_q;
    next_d = next_q;
    if (kept == 2'd0) begin
      head_valid_d = (fill_q != 3'd0) | port_valid_q;
      head_d = (fill_q != 3'd0) ? entry(read_q) : port_q;
      next_valid_d = (fill_q >= 3'd2) | ((fill_q == 3'd1) & port_valid_q);
      next_d = (fill_q >= 3'd2) ? entry(read_next) : port_q;
    end else if (kept == 2'd1) begin
      head_valid_d = 1'b1;
      head_d = pop ? next_q : head_q;
      next_valid_d = (fill_q != 3'd0) | port_valid_q;
      next_d = (fill_q != 3'd0) ? entry(read_q) : port_q;
    end
  end

  // ready only while a further command still fits, pops not counted
  assign level = 4'(port_valid_q) + 4'(head_valid_q) + 4'(next_valid_q) + 4'(fill_q);
  assign held_after = level + 4'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      port_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
      read_q <= 3'd0;
      write_q <= 3'd0;
      fill_q <= 3'd0;
      count_q <= 32'd0;
    end else begin
      ready_q <= held_after < 4'd8;
      port_valid_q <= take;
      head_valid_q <= head_valid_d;
      next_valid_q <= next_valid_d;
      read_q <= wrap(read_q, from_fifo);
      fill_q <= fill_q - 3'(from_fifo) + 3'(push);
      if (push) begin
        write_q <= wrap(write_q, 2'd1);
      end
      if (take) begin
        count_q <= count_q + 32'd1;
      end
    end
  end

  // data registers have no reset
  always_ff @(posedge clk) begin
    if (take) begin
      port_q <= cmd_t'(cmd_data);
    end
    // an empty slot keeps its old word, so that the queue's clocks stop at idle
    if (head_valid_d) begin
      head_q <= head_d;
    end
    if (next_valid_d) begin
      next_q <= next_d;
    end
    if (push) begin
      fifo_q[write_q] <= port_q;
    end
  end

  assign head_valid = head_valid_q;
  assign head = head_q;
  assign next_valid = next_valid_q;
  assign next = next_q;
  assign cmd_count = count_q;

  // the fifo is only used behind a full head and next
  assert property (@(posedge clk) disable iff (!rst_n) (fill_q != 3'd0) |-> (head_valid_q & next_valid_q));
  assert property (@(posedge clk) disable iff (!rst_n) level <= 4'd8);
  assert property (@(posedge clk) disable iff (!rst_n) pop2 |-> (pop & next_valid_q));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid_q);

endmodule
