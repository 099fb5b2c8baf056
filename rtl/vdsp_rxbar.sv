module vdsp_rxbar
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

  output logic [LANES-1:0]            lane_valid,
  output logic [LANES-1:0][31:0]      lane_data,
  input  logic [LANES-1:0]            lane_ready,

  output logic                        addsub_a_valid,
  output logic [31:0]                 addsub_a_data,
  input  logic                        addsub_a_ready,
  output logic                        addsub_b_valid,
  output logic [31:0]                 addsub_b_data,
  input  logic                        addsub_b_ready,

  output logic                        cordic_valid,
  output logic [31:0]                 cordic_data,
  input  logic                        cordic_ready,

  output logic                        codegen_valid,
  output logic [31:0]                 codegen_data,
  input  logic                        codegen_ready,

  output logic                        sout_even_valid,
  output logic [31:0]                 sout_even_data,
  input  logic                        sout_even_ready,
  output logic                        sout_odd_valid,
  output logic [31:0]                 sout_odd_data,
  input  logic                        sout_odd_ready,

  output logic [UNITS-1:0]            last_read,

  output logic [DATA_BANKS-1:0]       bank_ce,
  output logic [DATA_BANKS-1:0][7:0]  bank_addr,
  input  logic [DATA_BANKS-1:0][31:0] bank_rdata
);

  localparam int READERS = LANES + 6;
  localparam int ADDSUB_A = LANES;
  localparam int ADDSUB_B = LANES + 1;
  localparam int CORDIC = LANES + 2;
  localparam int CODEGEN = LANES + 3;
  localparam int SOUT_EVEN = LANES + 4;
  localparam int SOUT_ODD = LANES + 5;
  localparam int LANE_BITS = $clog2(LANES);
  localparam int BUFFER = 4;
  localparam int LANES_UNIT = int'(UNIT_LANES);
  localparam int ADDSUB_UNIT = int'(UNIT_ADDSUB);
  localparam int CORDIC_UNIT = int'(UNIT_CORDIC);
  localparam int CODEGEN_UNIT = int'(UNIT_CODEGEN);
  localparam int SIN_UNIT = int'(UNIT_SIN);
  localparam int SOUT_UNIT = int'(UNIT_SOUT);

  logic [READERS-1:0]                 read_valid;
  logic [READERS-1:0][31:0]           read_data;
  logic [READERS-1:0]                 read_ready;
  logic [READERS-1:0]                 request;
  logic [READERS-1:0][3:0]            request_bank;
  logic [READERS-1:0][7:0]            request_word;
  logic [READERS-1:0]                 reader_start;
  logic [READERS-1:0]                 finished_next;
  logic [DATA_BANKS-1:0][READERS-1:0] select;
  logic [DATA_BANKS-1:0]              bank_read_q;
  logic [DATA_BANKS-1:0][31:0]        bank_data_q;

  // unit streams
  assign lane_valid = read_valid[LANES-1:0];
  assign lane_data = read_data[LANES-1:0];
  assign addsub_a_valid = read_valid[ADDSUB_A];
  assign addsub_a_data = read_data[ADDSUB_A];
  assign addsub_b_valid = read_valid[ADDSUB_B];
  assign addsub_b_data = read_data[ADDSUB_B];
  assign cordic_valid = read_valid[CORDIC];
  assign cordic_data = read_data[CORDIC];
  assign codegen_valid = read_valid[CODEGEN];
  assign codegen_data = read_data[CODEGEN];
  assign sout_even_valid = read_valid[SOUT_EVEN];
  assign sout_even_data = read_data[SOUT_EVEN];
  assign sout_odd_valid = read_valid[SOUT_ODD];
  assign sout_odd_data = read_data[SOUT_ODD];
  assign read_ready = {sout_odd_ready, sout_even_ready, codegen_ready, cordic_ready, addsub_b_ready, addsub_a_ready, lane_ready};

  // readers
  for (genvar reader = 0; reader < READERS; reader++) begin : gen_reader
    localparam logic [3:0] UNIT = reader < LANES    ? UNIT_LANES :
                                  reader <= ADDSUB_B ? UNIT_ADDSUB :
                                  reader == CORDIC   ? UNIT_CORDIC :
                                  reader == CODEGEN  ? UNIT_CODEGEN : UNIT_SOUT;

    logic        head_start;
    logic        producer_start;
    cmd_t        command;
    logic        chained;
    logic        solo;
    logic [11:0] length;
    logic [11:0] lane_first;
    logic [11:0] lane_end;
    logic [11:0] count;
    logic [10:0] first;
    logic [3:0]  width;
    logic        want;
    logic        pop;

    logic                   request_q;
    logic [11:0]            left_q;
    logic [2:0]             outstanding_q;
    logic                   stage1_q;
    logic [3:0]             stage1_bank_q;
    logic                   stage2_q;
    logic [3:0]             stage2_bank_q;
    logic [BUFFER-1:0][31:0] buffer_q;
    logic [1:0]             write_pointer_q;
    logic [1:0]             read_pointer_q;
    logic [2:0]             fill_q;
    logic                   finished_q;

    // command decode
    assign head_start = issue_valid && issue_cmd.unit == UNIT;
    assign producer_start = UNIT != UNIT_SOUT && issue2_valid && issue2_cmd.unit == UNIT;
    assign reader_start[reader] = head_start || producer_start;
    assign command = producer_start ? issue2_cmd : issue_cmd;
    assign chained = !producer_start && command.chain;
    assign solo = chained || producer_start;
    assign length = command.length;
    assign lane_first = 12'((reader * length) >> LANE_BITS);
    assign lane_end = 12'(((reader + 1) * length) >> LANE_BITS);

    always_comb begin
      width = 4'd0;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        if (length[bit_index]) begin
          width = 4'(bit_index);
        end
      end
    end

    always_comb begin
      first = 11'd0;
      count = length;
      if (reader < LANES) begin
        if (solo) begin
          count = (reader == 0 && !chained) ? length : 12'd0;
        end else begin
          first = lane_first[10:0];
          count = lane_end - lane_first;
        end
      end else if (reader == ADDSUB_A || reader == CORDIC) begin
        count = chained ? 12'd0 : length;
      end else if (reader == CODEGEN) begin
        count = (command.op == 4'd1 && !chained) ? length : 12'd0;
      end else if (reader == SOUT_EVEN) begin
        count = chained ? 12'd0 : (length + 12'd1) >> 1;
      end else if (reader == SOUT_ODD) begin
        first = 11'd1;
        count = chained ? 12'd0 : length >> 1;
      end
    end

    vdsp_agen u_agen (
      .clk         (clk),
      .load        (reader_start[reader]),
      .bank_set    (reader == ADDSUB_B ? command.src_b : command.src_a),
      .pattern     (command.src_pattern),
      .shift       (command.src_shift),
      .width       (width),
      .first       (first),
      .double_step (reader >= SOUT_EVEN),
      .advance     (request_q),
      .bank        (request_bank[reader]),
      .word        (request_word[reader])
    );

    // issue only with room in the return buffer for every read in flight
    assign pop = read_valid[reader] && read_ready[reader];
    assign want = left_q != 12'd0 && outstanding_q - 3'(pop) < 3'(BUFFER);
    assign request[reader] = request_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        request_q <= 1'b0;
        left_q <= 12'd0;
      end else if (reader_start[reader]) begin
        request_q <= count != 12'd0;
        left_q <= count - 12'(count != 12'd0);
      end else begin
        request_q <= want;
        left_q <= left_q - 12'(want);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding_q <= 3'd0;
      end else begin
        outstanding_q <= outstanding_q + 3'(reader_start[reader] ? count != 12'd0 : want) - 3'(pop);
      end
    end

    // read pipeline: macro, bank-side register, port-side buffer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_q <= 1'b0;
        stage2_q <= 1'b0;
      end else begin
        stage1_q <= request_q;
        stage2_q <= stage1_q;
      end
    end

    always_ff @(posedge clk) begin
      stage1_bank_q <= request_bank[reader];
      stage2_bank_q <= stage1_bank_q;
    end

    always_ff @(posedge clk) begin
      if (stage2_q) begin
        buffer_q[write_pointer_q] <= bank_data_q[stage2_bank_q];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer_q <= 2'd0;
        read_pointer_q <= 2'd0;
        fill_q <= 3'd0;
      end else begin
        write_pointer_q <= write_pointer_q + 2'(stage2_q);
        read_pointer_q <= read_pointer_q + 2'(pop);
        fill_q <= fill_q + 3'(stage2_q) - 3'(pop);
      end
    end

    assign read_valid[reader] = fill_q != 3'd0;
    assign read_data[reader] = buffer_q[read_pointer_q];

    // last read issued
    assign finished_next[reader] = reader_start[reader] ? count == 12'd0 : finished_q || (request_q && left_q == 12'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finished_q <= 1'b1;
      end else begin
        finished_q <= finished_next[reader];
      end
    end

    a_buffer_room: assert property (@(posedge clk) disable iff (!rst_n) fill_q <= 3'(BUFFER));
  end

  // last read pulse per unit, when every reader of the unit has issued its last read
  logic [UNITS-1:0] unit_start;
  logic [UNITS-1:0] unit_finished;
  logic [UNITS-1:0] armed_q;

  assign unit_start[LANES_UNIT] = reader_start[0];
  assign unit_start[ADDSUB_UNIT] = reader_start[ADDSUB_A];
  assign unit_start[CORDIC_UNIT] = reader_start[CORDIC];
  assign unit_start[CODEGEN_UNIT] = reader_start[CODEGEN];
  assign unit_start[SIN_UNIT] = (issue_valid && issue_cmd.unit == UNIT_SIN) || (issue2_valid && issue2_cmd.unit == UNIT_SIN);
  assign unit_start[SOUT_UNIT] = reader_start[SOUT_EVEN];

  assign unit_finished[LANES_UNIT] = &finished_next[LANES-1:0];
  assign unit_finished[ADDSUB_UNIT] = finished_next[ADDSUB_A] && finished_next[ADDSUB_B];
  assign unit_finished[CORDIC_UNIT] = finished_next[CORDIC];
  assign unit_finished[CODEGEN_UNIT] = finished_next[CODEGEN];
  assign unit_finished[SIN_UNIT] = 1'b1;
  assign unit_finished[SOUT_UNIT] = finished_next[SOUT_EVEN] && finished_next[SOUT_ODD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= '0;
      last_read <= '0;
    end else begin
      armed_q <= (unit_start | armed_q) & ~unit_finished;
      last_read <= (unit_start | armed_q) & unit_finished;
    end
  end

  // bank address multiplexers
  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : gen_bank
    for (genvar reader = 0; reader < READERS; reader++) begin : gen_select
      assign select[bank][reader] = request[reader] && request_bank[reader] == 4'(bank);
    end

    assign bank_ce[bank] = |select[bank];

    always_comb begin
      bank_addr[bank] = 8'd0;
      for (int reader = 0; reader < READERS; reader++) begin
        bank_addr[bank] = bank_addr[bank] | (select[bank][reader] ? request_word[reader] : 8'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read_q[bank] <= 1'b0;
      end else begin
        bank_read_q[bank] <= bank_ce[bank];
      end
    end

    always_ff @(posedge clk) begin
      if (bank_read_q[bank]) begin
        bank_data_q[bank] <= bank_rdata[bank];
      end
    end

    a_bank_one_reader: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(select[bank]));
  end

endmodule
