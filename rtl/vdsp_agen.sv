module vdsp_agen
  import vdsp_pkg::*;
(
  input  logic        clk,

  input  logic        load,
  input  logic [5:0]  bank_set,
  input  logic [1:0]  pattern,
  input  logic [3:0]  shift,
  input  logic [3:0]  width,
  input  logic [10:0] first,
  input  logic        double_step,

  input  logic        advance,

  output logic [3:0]  bank,
  output logic [7:0]  word
);

  logic [5:0]  set_q;
  logic [1:0]  pattern_q;
  logic [3:0]  shift_q;
  logic [3:0]  width_q;
  logic        double_q;
  logic [10:0] index_q;

  logic [5:0]  set_now;
  logic [1:0]  pattern_now;
  logic [3:0]  shift_now;
  logic [3:0]  width_now;
  logic [10:0] index_next;
  logic [10:0] element;
  logic [2:0]  folded;
  logic [3:0]  bank_next;
  logic [7:0]  word_next;

  // rotate left within the low bits
  function automatic logic [10:0] rotate(input logic [10:0] index, input logic [3:0] amount, input logic [3:0] bits);
    logic [21:0] doubled;
    logic [10:0] mask;
    mask = 11'((12'd1 << bits) - 12'd1);
    doubled = {11'd0, index & mask} << amount;
    return (doubled[10:0] | 11'(doubled[21:0] >> bits)) & mask;
  endfunction

  function automatic logic [10:0] reverse(input logic [10:0] index, input logic [3:0] bits);
    logic [10:0] mirrored;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      mirrored[bit_index] = index[10 - bit_index];
    end
    return mirrored >> (4'd11 - bits);
  endfunction

  // configuration in use
  assign set_now = load ? bank_set : set_q;
  assign pattern_now = load ? pattern : pattern_q;
  assign shift_now = load ? shift : shift_q;
  assign width_now = load ? width : width_q;

  always_comb begin
    if (load) begin
      index_next = first;
    end else if (double_q) begin
      index_next = index_q + 11'd2;
    end else begin
      index_next = index_q + 11'd1;
    end
  end

  // sequence index to element
  always_comb begin
    case (pattern_now)
      PAT_STRIDED:  element = rotate(index_next, shift_now, width_now);
      PAT_BITREV:   element = reverse(index_next, width_now);
      PAT_CONSTGEO: element = rotate(index_next, width_now - shift_now, width_now);
      default:      element = index_next;
    endcase
  end

  // element to bank and word
  always_comb begin
    case (set_now[5:4])
      SET_2: begin
        folded = {2'd0, ^element};
        word_next = element[8:1];
      end
      SET_4: begin
        folded = {1'b0, element[1:0] ^ element[3:2] ^ element[5:4] ^ element[7:6] ^ element[9:8] ^ {1'b0, element[10]}};
        word_next = element[9:2];
      end
      default: begin
        folded = element[2:0] ^ element[5:3] ^ element[8:6] ^ {1'b0, element[10:9]};
        word_next = element[10:3];
      end
    endcase
    bank_next = set_now[3:0] | {1'b0, folded};
  end

  always_ff @(posedge clk) begin
    if (load) begin
      set_q <= bank_set;
      pattern_q <= pattern;
      shift_q <= shift;
      width_q <= width;
      double_q <= double_step;
    end
  end

  always_ff @(posedge clk) begin
    if (load || advance) begin
      index_q <= index_next;
      bank <= bank_next;
      word <= word_next;
    end
  end

endmodule
