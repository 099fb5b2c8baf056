module tb_lane;

  parameter int LANE = 0;
  parameter int LANES = 2;
  parameter string VECTORS = "vectors.hex";
  parameter int SEED = 1;

  localparam int WORDS = 1 << 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                  start;
  vdsp_pkg::cmd_t        cmd;
  logic                  solo;
  logic                  a_valid;
  logic [31:0]           a_data;
  logic                  a_ready;
  logic                  y_valid;
  logic [31:0]           y_data;
  logic                  y_last;
  logic                  y_ready;
  logic                  done;
  logic                  sat;
  logic                  last_read;
  logic [1:0]            tw_ce;
  logic [1:0][7:0]       tw_addr;
  logic [1:0][31:0]      tw_rdata;

  vdsp_lane #(.LANE(LANE), .LANES(LANES)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .cmd       (cmd),
    .solo      (solo),
    .a_valid   (a_valid),
    .a_data    (a_data),
    .a_ready   (a_ready),
    .y_valid   (y_valid),
    .y_data    (y_data),
    .y_last    (y_last),
    .y_ready   (y_ready),
    .done      (done),
    .sat       (sat),
    .last_read (last_read),
    .tw_ce     (tw_ce),
    .tw_addr   (tw_addr),
    .tw_rdata  (tw_rdata)
  );

  // twiddle banks: read data only after an edge with ce high, garbage otherwise
  logic [31:0] table_words [2][256];
  int unsigned random_state = SEED;

  function automatic logic [31:0] garbage();
    random_state = random_state * 1103515245 + 12345;
    return random_state;
  endfunction

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      tw_rdata[bank] <= tw_ce[bank] ? table_words[bank][tw_addr[bank]] : garbage();
    end
  end

  logic [31:0] vectors [WORDS];
  int pointer;
  int errors;
  int commands;
  int results_checked;

  function automatic logic [31:0] next_word();
    pointer++;
    return vectors[pointer - 1];
  endfunction

  initial begin
    logic [31:0] op;
    logic [31:0] length;
    logic [31:0] param0;
    logic [31:0] flags;
    int          operand_count;
    int          result_count;
    logic        sat_expected;
    logic [31:0] operands [$];
    logic [31:0] expected [$];
    int          taken;
    int          given;
    int          cycle;
    int          first_taken_cycle;
    int          first_valid_cycle;
    int          last_given_cycle;
    int          done_cycle;
    int          done_count;
    int          last_read_cycle;
    int          last_read_count;
    int          last_taken_cycle;

    $readmemh(VECTORS, vectors);
    pointer = 0;
    errors = 0;
    commands = 0;
    results_checked = 0;
    start = 1'b0;
    cmd = '0;
    solo = 1'b0;
    a_valid = 1'b0;
    a_data = '0;
    y_ready = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      op = next_word();
      if (op == 32'hFFFF_FFFF) break;
      length = next_word();
      param0 = next_word();
      solo = next_word() != 0;
      flags = next_word();
      operand_count = next_word();
      result_count = next_word();
      sat_expected = next_word() != 0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int word = 0; word < 256; word++) begin
          table_words[bank][word] = next_word();
        end
      end
      operands.delete();
      expected.delete();
      for (int index = 0; index < operand_count; index++) operands.push_back(next_word());
      for (int index = 0; index < result_count; index++) expected.push_back(next_word());

      cmd = '0;
      cmd.unit = 4'd0;
      cmd.op = op[3:0];
      cmd.length = length[11:0];
      cmd.param0 = param0[15:0];
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cmd = '0;

      taken = 0;
      given = 0;
      cycle = 0;
      first_taken_cycle = -1;
      first_valid_cycle = -1;
      last_given_cycle = -1;
      last_taken_cycle = -1;
      done_cycle = -1;
      done_count = 0;
      last_read_cycle = -1;
      last_read_count = 0;

      while (done_count == 0 || cycle < done_cycle + 4) begin
        // inputs change mid-cycle and are sampled just ahead of the edge
        a_valid = taken < operand_count && !(flags[0] && garbage() % 100 < 30);
        a_data = taken < operand_count ? operands[taken] : 32'hx;
        y_ready = !(flags[1] && garbage() % 100 < 40);
        #4;
        cycle++;
        if (a_valid && a_ready) begin
          if (first_taken_cycle < 0) first_taken_cycle = cycle;
          last_taken_cycle = cycle;
          taken++;
        end
        if (y_valid && first_valid_cycle < 0) first_valid_cycle = cycle;
        if (y_valid && y_ready) begin
          if (given >= result_count) begin
            $error("command %0d: result %0d beyond the %0d expected", commands, given, result_count);
            errors++;
          end else if (y_data !== expected[given]) begin
            if (errors < 20) $error("command %0d op %0d: result %0d is %08x, expected %08x", commands, op, given, y_data, expected[given]);
            errors++;
          end
          if (y_last !== (given == result_count - 1)) begin
            $error("command %0d: y_last %0b on result %0d of %0d", commands, y_last, given, result_count);
            errors++;
          end
          results_checked++;
          given++;
          last_given_cycle = cycle;
        end
        if (done) begin
          done_count++;
          done_cycle = cycle;
          if (sat !== sat_expected) begin
            $error("command %0d: sat %0b, expected %0b", commands, sat, sat_expected);
            errors++;
          end
        end
        if (last_read) begin
          last_read_count++;
          last_read_cycle = cycle;
        end
        if (cycle > 40000) begin
          $error("command %0d: no completion", commands);
          errors++;
          break;
        end
        @(negedge clk);
      end
      a_valid = 1'b0;
      y_ready = 1'b0;

      if (taken != operand_count || given != result_count) begin
        $error("command %0d: %0d of %0d operands taken, %0d of %0d results", commands, taken, operand_count, given, result_count);
        errors++;
      end
      if (done_count != 1 || last_read_count != 1) begin
        $error("command %0d: %0d done and %0d last_read pulses", commands, done_count, last_read_count);
        errors++;
      end
      if (result_count > 0 && done_cycle != last_given_cycle + 1) begin
        $error("command %0d: done in cycle %0d, last result in %0d", commands, done_cycle, last_given_cycle);
        errors++;
      end
      if (operand_count > 0 && last_read_cycle != last_taken_cycle + 1) begin
        $error("command %0d: last_read in cycle %0d, last operand in %0d", commands, last_read_cycle, last_taken_cycle);
        errors++;
      end
      if (operand_count > 0 && result_count > 0 && flags == 0) begin
        $display("command %0d op %0d length %0d: first result %0d cycles after the first operand handshake",
                 commands, op, length, first_valid_cycle - first_taken_cycle);
      end
      commands++;
    end

    if (errors == 0) begin
      $display("PASS lane %0d of %0d: %0d commands, %0d results checked", LANE, LANES, commands, results_checked);
    end else begin
      $display("FAIL lane %0d of %0d: %0d errors", LANE, LANES, errors);
    end
    $finish;
  end

endmodule
