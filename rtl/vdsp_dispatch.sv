module vdsp_dispatch
  import vdsp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            head_valid,
  input  cmd_t            head,
  input  logic            next_valid,
  input  cmd_t            next,
  output logic            pop,
  output logic            pop2,

  output logic            issue_valid,
  output cmd_t            issue_cmd,
  output logic            issue2_valid,
  output cmd_t            issue2_cmd,

  input  logic [5:0]      unit_done,
  input  logic [5:0]      unit_sat,
  input  logic [5:0]      unit_last_read,

  output logic [5:0]      unit_busy,
  output logic [15:0]     bank_owned,
  output logic            tw_owned,
  output logic [5:0][7:0] unit_tag,

  output logic            err_valid,
  output logic [3:0]      err_code,
  output logic [7:0]      err_tag
);

  // a command's needs as seen by the checks
  typedef struct packed {
    logic [3:0]  code;
    logic [15:0] source;
    logic [15:0] destination;
    logic        twiddle;
    logic [5:0]  unit;
    logic [11:0] results;
  } need_t;

  localparam logic [1:0] ROLE_ALONE    = 2'd0;
  localparam logic [1:0] ROLE_CONSUMER = 2'd1;
  localparam logic [1:0] ROLE_PRODUCER = 2'd2;

  function automatic logic [15:0] set_mask(input logic [5:0] set);
    logic [15:0] mask;
    case (set[5:4])
      SET_2:   mask = 16'h0003 << set[3:0];
      SET_4:   mask = 16'h000f << set[3:0];
      SET_8:   mask = 16'h00ff << set[3:0];
      default: mask = 16'h0000;
    endcase
    return mask;
  endfunction

  function automatic logic set_aligned(input logic [5:0] set);
    logic aligned;
    case (set[5:4])
      SET_2:   aligned = set[0] == 1'b0;
      SET_4:   aligned = set[1:0] == 2'b00;
      SET_8:   aligned = set[2:0] == 3'b000;
      default: aligned = 1'b0;
    endcase
    return aligned;
  endfunction

  function automatic logic set_holds(input logic [5:0] set, input logic [11:0] length);
    logic holds;
    case (set[5:4])
      SET_2:   holds = length <= 12'd512;
      SET_4:   holds = length <= 12'd1024;
      SET_8:   holds = length <= 12'd2048;
      default: holds = length <= 12'd256;
    endcase
    return holds;
  endfunction

  // a lane group needs a set of at least LANES banks
  function automatic logic set_wide(input logic [5:0] set);
    logic wide;
    case (set[5:4])
      SET_2:   wide = LANES <= 2;
      SET_4:   wide = LANES <= 4;
      default: wide = 1'b1;
    endcase
    return wide;
  endfunction

  function automatic logic [3:0] length_log2(input logic [11:0] length);
    logic [3:0] bits;
    bits = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (length[i]) begin
        bits = 4'(i);
      end
    end
    return bits;
  endfunction

  function automatic logic pattern_ok(input logic [1:0] pattern, input logic [3:0] shift, input logic [3:0] bits);
    logic ok;
    case (pattern)
      PAT_STRIDED:  ok = shift <= bits;
      PAT_CONSTGEO: ok = (shift == 4'd1 || shift == 4'd2) && shift <= bits;
      default:      ok = 1'b1;
    endcase
    return ok;
  endfunction

  function automatic logic [3:0] address_bit(input logic [1:0] pattern, input logic [3:0] shift, input logic [3:0] bits, input logic [3:0] index_bit);
    logic [4:0] position;
    case (pattern)
      PAT_BITREV:   position = {1'b0, bits} - 5'd1 - {1'b0, index_bit};
      PAT_STRIDED:  position = {1'b0, index_bit} + {1'b0, shift};
      PAT_CONSTGEO: position = {1'b0, index_bit} + {1'b0, bits} - {1'b0, shift};
      default:      position = {1'b0, index_bit};
    endcase
    if (pattern != PAT_BITREV && position >= {1'b0, bits}) begin
      position = position - {1'b0, bits};
    end
    return position[3:0];
  endfunction

  // four lanes: the two lane bits must reach different bank bits of the set
  function automatic logic lanes_spread(input logic [1:0] pattern, input logic [3:0] shift, input logic [3:0] bits, input logic [5:0] set);
    logic [3:0] upper;
    logic [3:0] lower;
    logic spread;
    upper = address_bit(pattern, shift, bits, bits - 4'd1);
    lower = address_bit(pattern, shift, bits, bits - 4'd2);
    case (set[5:4])
      SET_4:   spread = upper[0] != lower[0];
      SET_8:   spread = (upper % 4'd3) != (lower % 4'd3);
      default: spread = 1'b0;
    endcase
    return LANES <= 2 || spread;
  endfunction

  function automatic need_t check(input cmd_t c, input logic [1:0] role);
    need_t need;
    logic lanes;
    logic addsub;
    logic codegen;
    logic stream_in;
    logic stream_out;
    logic fft;
    logic reads_a;
    logic reads_b;
    logic writes;
    logic vector_out;
    logic op_ok;
    logic power_of_two;
    logic [3:0] bits;
    logic [15:0] mask_a;
    logic [15:0] mask_b;
    logic [15:0] mask_d;
    logic bad_set;
    logic bad_overlap;
    logic bad_length;

    lanes = c.unit == UNIT_LANES;
    addsub = c.unit == UNIT_ADDSUB;
    codegen = c.unit == UNIT_CODEGEN;
    stream_in = c.unit == UNIT_SIN;
    stream_out = c.unit == UNIT_SOUT;
    fft = lanes && c.op <= 4'd1;

    // sets in use
    reads_a = (lanes || addsub || c.unit == UNIT_CORDIC || stream_out || (codegen && c.op == 4'd1)) && role != ROLE_CONSUMER;
    reads_b = addsub;
    writes = !stream_out && role != ROLE_PRODUCER;
    vector_out = writes && !(lanes && c.op == 4'd3) && !(codegen && c.op == 4'd1);
    mask_a = reads_a ? set_mask(c.src_a) : 16'h0000;
    mask_b = reads_b ? set_mask(c.src_b) : 16'h0000;
    mask_d = writes ? set_mask(c.dst) : 16'h0000;

    // code 1
    case (c.unit)
      UNIT_LANES:   op_ok = c.op <= 4'd3;
      UNIT_ADDSUB:  op_ok = c.op <= 4'd3;
      UNIT_CORDIC:  op_ok = c.op <= 4'd2;
      UNIT_CODEGEN: op_ok = c.op <= 4'd1;
      UNIT_SIN:     op_ok = c.op == 4'd0;
      UNIT_SOUT:    op_ok = c.op == 4'd0;
      default:      op_ok = 1'b0;
    endcase
    if (c.chain && role != ROLE_PRODUCER && c.chain_unit > UNIT_SOUT) begin
      op_ok = 1'b0;
    end

    // code 2
    bad_set = 1'b0;
    if (reads_a && !(set_aligned(c.src_a) && set_holds(c.src_a, c.length))) begin
      bad_set = 1'b1;
    end
    if (reads_b && !(set_aligned(c.src_b) && set_holds(c.src_b, c.length))) begin
      bad_set = 1'b1;
    end
    if (writes && !(stream_in && c.dst[5:4] == SET_TW) && !set_aligned(c.dst)) begin
      bad_set = 1'b1;
    end
    if (vector_out && !set_holds(c.dst, c.length)) begin
      bad_set = 1'b1;
    end
    if (lanes && ((reads_a && !set_wide(c.src_a)) || (writes && !set_wide(c.dst)))) begin
      bad_set = 1'b1;
    end

    // code 3
    bad_overlap = |(mask_a & mask_d) || |(mask_b & mask_d) || |(mask_a & mask_b);

    // code 4
    power_of_two = (c.length & (c.length - 12'd1)) == 12'd0;
    bits = length_log2(c.length);
    bad_length = c.length == 12'd0 || c.length > 12'd2048;
    if ((reads_a || reads_b) && !pattern_ok(c.src_pattern, c.src_shift, bits)) begin
      bad_length = 1'b1;
    end
    if (vector_out && !pattern_ok(c.dst_pattern, c.dst_shift, bits)) begin
      bad_length = 1'b1;
    end
    if (!power_of_two && (lanes || ((reads_a || reads_b) && c.src_pattern != PAT_LINEAR) || (vector_out && c.dst_pattern != PAT_LINEAR))) begin
      bad_length = 1'b1;
    end
    if (lanes && c.length < 12'(LANES)) begin
      bad_length = 1'b1;
    end
    if (lanes && reads_a && !lanes_spread(c.src_pattern, c.src_shift, bits, c.src_a)) begin
      bad_length = 1'b1;
    end
    if (lanes && vector_out && !lanes_spread(c.dst_pattern, c.dst_shift, bits, c.dst)) begin
      bad_length = 1'b1;
    end
    if (fft && (c.length < 12'd16 || c.src_pattern != PAT_CONSTGEO || c.src_shift != c.op + 4'd1 || c.dst_pattern != PAT_LINEAR)) begin
      bad_length = 1'b1;
    end

    if (!op_ok) begin
      need.code = ERR_UNIT;
    end else if (bad_set) begin
      need.code = ERR_SET;
    end else if (bad_overlap) begin
      need.code = ERR_OVERLAP;
    end else if (bad_length) begin
      need.code = ERR_LENGTH;
    end else begin
      need.code = 4'd0;
    end
    need.source = mask_a | mask_b;
    need.destination = mask_d;
    need.twiddle = lanes || (stream_in && writes && c.dst[5:4] == SET_TW);
    need.unit = 6'd1 << c.unit[2:0];
    need.results = ((lanes && c.op == 4'd3) || (codegen && c.op == 4'd1)) ? 12'd1 : c.length;
    return need;
  endfunction

  need_t       head_need;
  need_t       next_need;
  logic [3:0]  pair_code;
  logic        unchainable;
  logic        issue_alone;
  logic        issue_pair;
  logic        reject;
  logic [3:0]  reject_code;
  logic [15:0] owned;

  logic [5:0]       busy_q;
  logic [15:0]      source_q [6];
  logic [15:0]      destination_q [6];
  logic             tw_read_q;
  logic             tw_write_q;
  logic [5:0][7:0]  tag_q;
  logic [5:0]       done_q;
  // kept although A0 reads it only in an assertion, so that the B1 source release is a rewire of spare gates
  (* keep *)
  logic [5:0]       last_read_q;
  logic [5:0]       source_release;
  logic             issue_valid_q;
  cmd_t             issue_cmd_q;
  logic             issue2_valid_q;
  cmd_t             issue2_cmd_q;
  logic             err_valid_q;
  logic [3:0]       err_code_q;
  logic [7:0]       err_tag_q;

  // ownership
  always_comb begin
    owned = 16'h0000;
    for (int u = 0; u < 6; u++) begin
      owned = owned | source_q[u] | destination_q[u];
    end
  end

  // checks
  assign head_need = check(head, head.chain ? ROLE_CONSUMER : ROLE_ALONE);
  assign next_need = check(next, ROLE_PRODUCER);

  always_comb begin
    unchainable = (head.unit == UNIT_LANES && head.op <= 4'd1) || head.unit == UNIT_SIN;
    unchainable = unchainable || (head.unit == UNIT_CODEGEN && head.op == 4'd0);
    unchainable = unchainable || (next.unit == UNIT_LANES && next.op <= 4'd1) || next.unit == UNIT_SOUT;
    unchainable = unchainable || next.chain || next.unit == head.unit;
    if (next.unit != head.chain_unit) begin
      pair_code = ERR_NOPROD;
    end else if (unchainable || next_need.code != 4'd0 || next_need.results != head.length) begin
      pair_code = ERR_CHAIN;
    end else if (|(next_need.source & (head_need.source | head_need.destination))) begin
      pair_code = ERR_CHAIN;
    end else begin
      pair_code = 4'd0;
    end
  end

  // issue-and-mark
  always_comb begin
    issue_alone = head_valid && !head.chain && head_need.code == 4'd0;
    issue_alone = issue_alone && !(|(head_need.unit & busy_q));
    issue_alone = issue_alone && !(|((head_need.source | head_need.destination) & owned));
    issue_alone = issue_alone && !(head_need.twiddle && (tw_read_q || tw_write_q));

    issue_pair = head_valid && head.chain && next_valid && head_need.code == 4'd0 && pair_code == 4'd0;
    issue_pair = issue_pair && !(|((head_need.unit | next_need.unit) & busy_q));
    issue_pair = issue_pair && !(|((head_need.source | head_need.destination | next_need.source) & owned));
    issue_pair = issue_pair && !((head_need.twiddle || next_need.twiddle) && (tw_read_q || tw_write_q));

    reject = head_valid && (head_need.code != 4'd0 || (head.chain && next_valid && pair_code != 4'd0));
    reject_code = (head_need.code != 4'd0) ? head_need.code : pair_code;
  end

  assign pop = issue_alone || issue_pair || reject;
  assign pop2 = issue_pair;

  // the B1 stepping takes the source release from last_read_q
  assign source_release = done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 6'd0;
      tw_read_q <= 1'b0;
      tw_write_q <= 1'b0;
      done_q <= 6'd0;
      last_read_q <= 6'd0;
      issue_valid_q <= 1'b0;
      issue2_valid_q <= 1'b0;
      err_valid_q <= 1'b0;
      for (int u = 0; u < 6; u++) begin
        source_q[u] <= 16'h0000;
        destination_q[u] <= 16'h0000;
      end
    end else begin
      done_q <= unit_done;
      last_read_q <= unit_last_read;

      // release
      for (int u = 0; u < 6; u++) begin
        if (source_release[u]) begin
          source_q[u] <= 16'h0000;
        end
        if (done_q[u]) begin
          destination_q[u] <= 16'h0000;
          busy_q[u] <= 1'b0;
        end
      end
      if (source_release[int'(UNIT_LANES)]) begin
        tw_read_q <= 1'b0;
      end
      if (done_q[int'(UNIT_SIN)]) begin
        tw_write_q <= 1'b0;
      end

      // mark
      for (int u = 0; u < 6; u++) begin
        if ((issue_alone || issue_pair) && head_need.unit[u]) begin
          busy_q[u] <= 1'b1;
          source_q[u] <= head_need.source;
          destination_q[u] <= head_need.destination;
        end
        if (issue_pair && next_need.unit[u]) begin
          busy_q[u] <= 1'b1;
          source_q[u] <= next_need.source;
          destination_q[u] <= next_need.destination;
        end
      end
      if ((issue_alone || issue_pair) && head_need.twiddle && head.unit == UNIT_LANES) begin
        tw_read_q <= 1'b1;
      end
      if (issue_pair && next_need.twiddle && next.unit == UNIT_LANES) begin
        tw_read_q <= 1'b1;
      end
      if (issue_alone && head_need.twiddle && head.unit == UNIT_SIN) begin
        tw_write_q <= 1'b1;
      end

      issue_valid_q <= issue_alone || issue_pair;
      issue2_valid_q <= issue_pair;
      err_valid_q <= reject;
    end
  end

  // broadcast and error registers
  always_ff @(posedge clk) begin
    if (issue_alone || issue_pair) begin
      issue_cmd_q <= head;
    end
    if (issue_pair) begin
      issue2_cmd_q <= next;
    end
    if (reject) begin
      err_code_q <= reject_code;
      err_tag_q <= head.tag;
    end
    for (int u = 0; u < 6; u++) begin
      if ((issue_alone || issue_pair) && head_need.unit[u]) begin
        tag_q[u] <= head.tag;
      end
      if (issue_pair && next_need.unit[u]) begin
        tag_q[u] <= next.tag;
      end
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_cmd = issue_cmd_q;
  assign issue2_valid = issue2_valid_q;
  assign issue2_cmd = issue2_cmd_q;
  assign unit_busy = busy_q;
  assign bank_owned = owned;
  assign tw_owned = tw_read_q || tw_write_q;
  assign unit_tag = tag_q;
  assign err_valid = err_valid_q;
  assign err_code = err_code_q;
  assign err_tag = err_tag_q;

  // ownership and completion
  for (genvar u = 0; u < 6; u++) begin : gen_check
    assert property (@(posedge clk) disable iff (!rst_n) unit_done[u] |-> busy_q[u]);
    assert property (@(posedge clk) disable iff (!rst_n) last_read_q[u] |-> busy_q[u]);
    assert property (@(posedge clk) disable iff (!rst_n) (source_q[u] & destination_q[u]) == 16'h0000);
    for (genvar v = u + 1; v < 6; v++) begin : gen_pair
      assert property (@(posedge clk) disable iff (!rst_n) ((source_q[u] | destination_q[u]) & (source_q[v] | destination_q[v])) == 16'h0000);
    end
  end
  assert property (@(posedge clk) disable iff (!rst_n) !(tw_read_q && tw_write_q));

endmodule
