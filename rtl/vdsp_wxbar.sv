module vdsp_wxbar
  import vdsp_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        issue_valid,
  input  cmd_t                        issue_cmd,
  input  logic                        issue2_valid,
  input  cmd_t                        issue2_cmd,

  input  logic [LANES-1:0]            lane_valid,
  input  logic [LANES-1:0][31:0]      lane_data,
  input  logic                        addsub_valid,
  input  logic [31:0]                 addsub_data,
  input  logic                        cordic_valid,
  input  logic [31:0]                 cordic_data,
  input  logic                        codegen_valid,
  input  logic [31:0]                 codegen_data,
  input  logic                        sin_even_valid,
  input  logic [31:0]                 sin_even_data,
  input  logic                        sin_odd_valid,
  input  logic [31:0]                 sin_odd_data,

  output logic [DATA_BANKS-1:0]       bank_ce,
  output logic [DATA_BANKS-1:0][7:0]  bank_addr,
  output logic [DATA_BANKS-1:0][31:0] bank_wdata,

  output logic                        twiddle_we,
  output logic [7:0]                  twiddle_addr,
  output logic [31:0]                 twiddle_wdata
);

  localparam int WRITERS = LANES + 5;
  localparam int ADDSUB = LANES;
  localparam int CORDIC = LANES + 1;
  localparam int CODEGEN = LANES + 2;
  localparam int SIN_EVEN = LANES + 3;
  localparam int SIN_ODD = LANES + 4;
  localparam int LANE_BITS = $clog2(LANES);

  logic [WRITERS-1:0]                 result_valid;
  logic [WRITERS-1:0][31:0]           result_data;
  logic [WRITERS-1:0]                 write_q;
  logic [WRITERS-1:0][3:0]            write_bank_q;
  logic [WRITERS-1:0][7:0]            write_word_q;
  logic [WRITERS-1:0][31:0]           write_data_q;
  logic [DATA_BANKS-1:0][WRITERS-1:0] select;

  assign result_valid = {sin_odd_valid, sin_even_valid, codegen_valid, cordic_valid, addsub_valid, lane_valid};
  assign result_data = {sin_odd_data, sin_even_data, codegen_data, cordic_data, addsub_data, lane_data};

  // writers
  for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_writer
    localparam logic [3:0] UNIT = writer < LANES    ? UNIT_LANES :
                                  writer == ADDSUB  ? UNIT_ADDSUB :
                                  writer == CORDIC  ? UNIT_CORDIC :
                                  writer == CODEGEN ? UNIT_CODEGEN : UNIT_SIN;

    logic        head_start;
    logic        producer_start;
    logic        start;
    cmd_t        command;
    logic        solo;
    logic [11:0] length;
    logic [10:0] first;
    logic [1:0]  pattern;
    logic [3:0]  width;
    logic        write;
    logic [3:0]  bank;
    logic [7:0]  word;
    logic        active_q;

    assign head_start = issue_valid && issue_cmd.unit == UNIT;
    assign producer_start = issue2_valid && issue2_cmd.unit == UNIT;
    assign start = head_start || producer_start;
    assign command = producer_start ? issue2_cmd : issue_cmd;
    assign solo = producer_start || command.chain;
    assign length = command.length;

    always_comb begin
      width = 4'd0;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        if (length[bit_index]) begin
          width = 4'(bit_index);
        end
      end
    end

    // first element and pattern of the destination
    always_comb begin
      first = 11'd0;
      pattern = command.dst_pattern;
      if (writer < LANES) begin
        if (command.op == 4'd3) begin
          first = solo ? 11'd0 : 11'(writer);
          pattern = PAT_LINEAR;
        end else if (!solo) begin
          first = 11'((writer * length) >> LANE_BITS);
        end
      end else if (writer == CODEGEN && command.op == 4'd1) begin
        pattern = PAT_LINEAR;
      end else if (writer == SIN_ODD) begin
        first = 11'd1;
      end
    end

    vdsp_agen u_agen (
      .clk         (clk),
      .load        (start),
      .bank_set    (command.dst),
      .pattern     (pattern),
      .shift       (command.dst_shift),
      .width       (width),
      .first       (first),
      .double_step (writer >= SIN_EVEN),
      .advance     (write),
      .bank        (bank),
      .word        (word)
    );

    // a producer of a chained pair hands its results to the link instead
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        active_q <= 1'b0;
      end else if (start) begin
        active_q <= !producer_start && command.dst[5:4] != SET_TW;
      end
    end

    assign write = active_q && result_valid[writer];

    // write register, the macro writes on the next edge
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q[writer] <= 1'b0;
      end else begin
        write_q[writer] <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        write_bank_q[writer] <= bank;
        write_word_q[writer] <= word;
        write_data_q[writer] <= result_data[writer];
      end
    end
  end

  // twiddle load from stream in, one word a beat into every twiddle bank
  logic       twiddle_start;
  logic       twiddle_active_q;
  logic       twiddle_write;
  logic [7:0] twiddle_index_q;

  assign twiddle_start = issue_valid && issue_cmd.unit == UNIT_SIN;
  assign twiddle_write = twiddle_active_q && sin_even_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_active_q <= 1'b0;
    end else if (twiddle_start || (issue2_valid && issue2_cmd.unit == UNIT_SIN)) begin
      twiddle_active_q <= twiddle_start && issue_cmd.dst[5:4] == SET_TW;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_start) begin
      twiddle_index_q <= 8'd0;
    end else if (twiddle_write) begin
      twiddle_index_q <= twiddle_index_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      twiddle_we <= 1'b0;
    end else begin
      twiddle_we <= twiddle_write;
    end
  end

  always_ff @(posedge clk) begin
    if (twiddle_write) begin
      twiddle_addr <= twiddle_index_q;
      twiddle_wdata <= sin_even_data;
    end
  end

  // bank address and data multiplexers
  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : gen_bank
    for (genvar writer = 0; writer < WRITERS; writer++) begin : gen_select
      assign select[bank][writer] = write_q[writer] && write_bank_q[writer] == 4'(bank);
    end

    assign bank_ce[bank] = |select[bank];

    always_comb begin
      bank_addr[bank] = 8'd0;
      bank_wdata[bank] = 32'd0;
      for (int writer = 0; writer < WRITERS; writer++) begin
        bank_addr[bank] = bank_addr[bank] | (select[bank][writer] ? write_word_q[writer] : 8'd0);
        bank_wdata[bank] = bank_wdata[bank] | (select[bank][writer] ? write_data_q[writer] : 32'd0);
      end
    end

    a_bank_one_writer: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select[bank]));
  end

endmodule
